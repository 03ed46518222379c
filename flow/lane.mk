# =============================================================================
# lane.mk : lane build from RTL to detailed placement
# =============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

LANE          := build/vac_lane
LANE_REPORTS  := $(LANE)/reports
LANE_LOGS     := $(LANE)/logs
LANE_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vac_lane.json"))["files"]))')
LANE_MACROS   := fakeram_256x128 fakeram7_256x32

# The layout stages time the flow mode, with the test controls free.
LANE_SDC      := constraints/vac_lane.flow.sdc constraints/vac_lane.drivers.sdc
LANE_CONSTRAINTS := $(wildcard constraints/vac_lane.*.sdc)
LANE_SCRIPTS  := flow/kit.tcl flow/load.tcl

LANE_STAGE_ENV = DESIGN=vac_lane MACROS="$(LANE_MACROS)" SDC="$(LANE_SDC)" \
                 REPORTS=$(LANE_REPORTS) SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

.PHONY: lane-synth lane-floorplan lane-place lane-spares lane-stitch lane-placed lane-equiv lane-equiv-global \
        lane-early lane-kit-delays

lane-synth:     $(LANE)/synth/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-place:     $(LANE)/global.odb $(LANE)/global.def
lane-spares:    $(LANE)/spared.odb
lane-stitch:    $(LANE)/stitched.odb
lane-placed:    $(LANE)/placed.odb $(LANE_REPORTS)/timing_summary.txt $(LANE)/placed.png

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(LANE)/synth/synth.v: $(LANE_RTL) $(LANE_CONSTRAINTS) tools/synth.tcl flow/kit.tcl designs/vac_lane.json
	@mkdir -p $(LANE)/synth
	SYNTH_TOP=vac_lane SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC="$(LANE_SDC)" SYNTH_MACROS="$(LANE_MACROS)" \
	  SYNTH_OUT=$(LANE)/synth $(SYNTHESIZE) > $(LANE)/synth/synth.log 2>&1

# -----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid, scan flops
# -----------------------------------------------------------------------------
$(LANE)/floorplan.odb: $(LANE)/synth/synth.v $(LANE_SCRIPTS) $(LANE_CONSTRAINTS) \
                       flow/lane_floorplan.tcl flow/lane_macros.tcl flow/lane_pins.tcl \
                       flow/lane_grid.tcl flow/scan_swap.tcl
	@mkdir -p $(LANE_LOGS)
	$(LANE_STAGE_ENV) NETLIST=$< OUT_DB=$@ LANE_WIDTH=68.0 \
	  $(LAYOUT) flow/lane_floorplan.tcl > $(LANE_LOGS)/floorplan.log 2>&1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
$(LANE)/global.odb: $(LANE)/floorplan.odb flow/place_global.tcl flow/check_stage.tcl $(LANE_SCRIPTS)
	$(LANE_STAGE_ENV) IN_DB=$< OUT_DB=$@ PLACE_DENSITY=0.62 \
	  $(LAYOUT) flow/place_global.tcl > $(LANE_LOGS)/global.log 2>&1
	$(STAGE_LOG_CHECK) $(LANE_LOGS)/global.log || { rm -f $@; exit 1; }

$(LANE)/global.def $(LANE)/global.v: $(LANE)/global.odb

# Every register of the lane lies within about 15 um of a spare group. The
# grid reach is smaller, because a group's cells spread over a few um once
# legalized.
$(LANE)/spared.odb: $(LANE)/global.odb flow/spare_cells.tcl $(LANE_SCRIPTS)
	$(LANE_STAGE_ENV) IN_DB=$< OUT_DB=$@ SPARE_REACH_UM=14.5 \
	  $(LAYOUT) flow/spare_cells.tcl > $(LANE_LOGS)/spares.log 2>&1

$(LANE)/stitched.odb: $(LANE)/spared.odb flow/scan_stitch.tcl $(LANE_SCRIPTS)
	$(LANE_STAGE_ENV) IN_DB=$< OUT_DB=$@ \
	  SCAN_CHAINS="scan_in[0] scan_out[0] scan_in[1] scan_out[1]" SCAN_NOT_LAST="u_reset.*" \
	  $(LAYOUT) flow/scan_stitch.tcl > $(LANE_LOGS)/stitch.log 2>&1

$(LANE)/placed.odb: $(LANE)/stitched.odb flow/place_detail.tcl $(LANE_SCRIPTS)
	$(LANE_STAGE_ENV) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/place_detail.tcl > $(LANE_LOGS)/detail.log 2>&1

$(LANE)/placed.def $(LANE)/placed.v: $(LANE)/placed.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
$(LANE_REPORTS)/timing_summary.txt: $(LANE)/placed.odb flow/report_placed.tcl $(LANE_CONSTRAINTS)
	$(LANE_STAGE_ENV) SDC="constraints/vac_lane.func.sdc constraints/vac_lane.drivers.sdc" IN_DB=$< \
	  $(LAYOUT) flow/report_placed.tcl > $(LANE_LOGS)/report.log 2>&1

$(LANE)/placed.png: $(LANE)/placed.def flow/save_image.tcl
	DEF=$< IMAGE=$@ MACROS="$(LANE_MACROS)" $(PICTURE) flow/save_image.tcl > $(LANE_LOGS)/image.log 2>&1

lane-kit-delays:
	WORK=build/kit_delays $(TIMER) flow/kit_delays.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
lane-equiv: $(LANE)/placed.v
	$(EQUIVALENCE) vac_lane "$(LANE_RTL)" $< $(LANE)/equiv "scan_en" "scan_out" \
	  > $(LANE_LOGS)/equiv.log 2>&1

lane-equiv-global: $(LANE)/global.v
	$(EQUIVALENCE) vac_lane "$(LANE_RTL)" $< $(LANE)/equiv_global "scan_en" "scan_out" \
	  > $(LANE_LOGS)/equiv_global.log 2>&1

lane-early: $(LANE)/placed.def
	signoff run signoff/vac_lane.toml --early $< --out build/vac_lane/early
