# ==============================================================================
# top.mk : top build from RTL to detailed placement
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

TOP          := build/vac_top
TOP_REPORTS  := $(TOP)/reports
TOP_LOGS     := $(TOP)/logs
TOP_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_MACROS   := fakeram7_64x256
PYTHON       ?= python3

# LANE_VIEWS holds the lane's abstract, Liberty and GDS from the routed lane.
# LANE_VIEWS=$(TOP)/lane_placed places the top against an abstract of the
# placed lane instead, with no Liberty, so that paths to the lanes go untimed.
LANE_VIEWS   ?= build/vac_lane/views
LANE_LEF      = $(LANE_VIEWS)/vac_lane.lef
LANE_SLOW_LIB = $(wildcard $(LANE_VIEWS)/vac_lane_SS.lib)

# The layout stages time the flow mode, with the test controls free.
TOP_SDC         := constraints/vac_top.flow.sdc constraints/vac_top.drivers.sdc
TOP_REPORT_SDC  := constraints/vac_top.func.sdc constraints/vac_top.drivers.sdc
TOP_CONSTRAINTS := $(wildcard constraints/vac_top.*.sdc)
# TOP_REPAIR_OPTIONS names a script in tools/ with the repair settings of the
# layout tool.
TOP_REPAIR_OPTIONS ?= $(wildcard tools/top_repair.tcl)
TOP_SCRIPTS     := flow/kit.tcl flow/load.tcl $(TOP_REPAIR_OPTIONS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TOP_OUTLINE_UM             = 316.44
export TOP_CORE_MARGIN_UM         = 1.08
export TOP_LANE_CHANNEL_UM        = 10.368
export TOP_MACRO_HALO_UM          = 1.08
export TOP_BANK_GAP_UM            = 32.4
export TOP_BANK_SOUTH_UM          = 11.88
export TOP_BANK_EAST_UM           = 5.4
export TOP_BANK_PIN_CLEARANCE_UM  = 3.24
export TOP_PIN_PLACES             = flow/vac_top_pin_places.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
TOP_STAGE_ENV = DESIGN=vac_top MACROS="$(TOP_MACROS)" SDC="$(TOP_SDC)" \
                BLOCK_LEFS=$(LANE_LEF) BLOCK_LIBS=$(LANE_SLOW_LIB) REPAIR_OPTIONS=$(TOP_REPAIR_OPTIONS) \
                REPORTS=$(TOP_REPORTS) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7

# The top's own chains are 8 and 9. The lanes' chains reach their ports in the RTL.
TOP_SCAN_CHAINS = scan_in[8] scan_out[8] scan_in[9] scan_out[9]

.PHONY: top-synth top-floorplan top-place top-spares top-stitch top-placed top-bumps top-check top-early

top-synth:     $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place:     $(TOP)/global.odb
top-spares:    $(TOP)/spared.odb
top-stitch:    $(TOP)/stitched.odb
top-placed:    $(TOP)/placed.odb $(TOP_REPORTS)/timing_summary.txt $(TOP)/placed.png
top-bumps:     doc/bump_map.csv

# ------------------------------------------------------------------------------
# Synthesis, with the lane as a black box
# ------------------------------------------------------------------------------
$(TOP)/synth/synth.v: $(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl flow/kit.tcl design.json $(LANE_SLOW_LIB)
	@mkdir -p $(TOP)/synth
	SYNTH_TOP=vac_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_MACROS="$(TOP_MACROS)" \
	  SYNTH_BLACKBOX=vac_lane SYNTH_BLOCK_LIBS=$(LANE_SLOW_LIB) \
	  SYNTH_OUT=$(TOP)/synth $(SYNTHESIZE) > $(TOP)/synth/synth.log 2>&1

# Timing views of the placed lane, with estimated wires and an ideal clock,
# for the early sign-off of a top placed before the lane is routed
$(TOP)/lane_placed/vac_lane_%.lib: build/vac_lane/placed.odb flow/views.tcl constraints/vac_lane.func.sdc
	@mkdir -p $(TOP)/lane_placed $(TOP_LOGS)
	DESIGN=vac_lane MACROS="fakeram_256x128 fakeram7_256x32" SDC=constraints/vac_lane.func.sdc \
	  IN_DB=$< SPEF= VIEWS=$(TOP)/lane_placed VIEW_CORNER=$* WRITE_ABSTRACT=0 \
	  $(LAYOUT) flow/views.tcl > $(TOP_LOGS)/lane_placed_views_$*.log 2>&1

$(TOP)/lane_placed/vac_lane.lef: build/vac_lane/placed.odb flow/top_lane_abstract.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_LOGS)
	MACROS="fakeram_256x128 fakeram7_256x32" IN_DB=$< OUT_LEF=$@ \
	  $(LAYOUT) flow/top_lane_abstract.tcl > $(TOP_LOGS)/lane_abstract.log 2>&1

# ------------------------------------------------------------------------------
# Floorplan: outline, lanes, banks, pins, taps, grid, scan flops
# ------------------------------------------------------------------------------
$(TOP)/floorplan.odb: $(TOP)/synth/synth.v $(LANE_LEF) $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
                      flow/top_floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl \
                      flow/top_grid.tcl flow/scan_swap.tcl flow/top.mk $(TOP_PIN_PLACES)
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE_ENV) NETLIST=$< OUT_DB=$@ \
	  $(LAYOUT) flow/top_floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1

$(TOP)/floorplan.def: $(TOP)/floorplan.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The registers of in_ready and of the BIST results are held at their west
# pins, because their outputs reach the port in about 240 ps at 1 GHz.
TOP_PORT_ANCHORS = in_ready mbist_done mbist_fail*

$(TOP)/global.odb: $(TOP)/floorplan.odb flow/place_global.tcl flow/check_stage.tcl $(TOP_SCRIPTS)
	$(TOP_STAGE_ENV) IN_DB=$< OUT_DB=$@ PLACE_DENSITY=0.60 PORT_ANCHORS="$(TOP_PORT_ANCHORS)" \
	  $(LAYOUT) flow/place_global.tcl > $(TOP_LOGS)/global.log 2>&1
	$(STAGE_LOG_CHECK) $(TOP_LOGS)/global.log || { rm -f $@; exit 1; }

# Every register of the top lies within about 25 um of a spare group.
$(TOP)/spared.odb: $(TOP)/global.odb flow/spare_cells.tcl $(TOP_SCRIPTS)
	$(TOP_STAGE_ENV) IN_DB=$< OUT_DB=$@ SPARE_REACH_UM=22 \
	  $(LAYOUT) flow/spare_cells.tcl > $(TOP_LOGS)/spares.log 2>&1

$(TOP)/stitched.odb: $(TOP)/spared.odb flow/scan_stitch.tcl $(TOP_SCRIPTS)
	$(TOP_STAGE_ENV) IN_DB=$< OUT_DB=$@ \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_NOT_LAST="u_reset.*" \
	  $(LAYOUT) flow/scan_stitch.tcl > $(TOP_LOGS)/stitch.log 2>&1

$(TOP)/placed.odb: $(TOP)/stitched.odb flow/place_detail.tcl $(TOP_SCRIPTS)
	$(TOP_STAGE_ENV) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/place_detail.tcl > $(TOP_LOGS)/detail.log 2>&1

$(TOP)/placed.def $(TOP)/placed.v: $(TOP)/placed.odb

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------
$(TOP_REPORTS)/timing_summary.txt: $(TOP)/placed.odb flow/report_placed.tcl $(TOP_CONSTRAINTS)
	$(TOP_STAGE_ENV) SDC="$(TOP_REPORT_SDC)" IN_DB=$< \
	  $(LAYOUT) flow/report_placed.tcl > $(TOP_LOGS)/report.log 2>&1

$(TOP)/placed.png: $(TOP)/placed.def flow/top_image.tcl
	TOP_CELL_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	TOP_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(LANE_LEF))" \
	TOP_IMAGE_DEF=$(abspath $<) TOP_IMAGE_PNG=$(abspath $@) TOP_IMAGE_RESOLUTION=0.2 \
	  $(PICTURE) flow/top_image.tcl > $(TOP_LOGS)/image.log 2>&1

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# The feed points follow the M9 straps, so signoff/vac_top.toml takes its
# [power] sources from the fragment written here whenever the outline moves.
doc/bump_map.csv: $(TOP)/floorplan.def scripts/bump_map.py
	$(PYTHON) scripts/bump_map.py $< \
	  --csv $(TOP)/bump_map.csv --csv $@ \
	  --sources $(TOP)/power_sources.toml

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
top-check: $(TOP)/placed.def
	$(PYTHON) scripts/check_floorplan.py top $< --settings flow/top.mk \
	  $(foreach lef,$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_LEF),--lef $(lef))

top-early: $(TOP)/placed.def
	signoff run -j $(THREADS) signoff/vac_top.toml --early $< -D lane_views=$(LANE_VIEWS) \
	  --out $(TOP)/early
