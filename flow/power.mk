# ==============================================================================
# power.mk : bump map, drop maps and grid tables
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON ?= python3

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# POWER_RUN names the run of runs/ that the figures come from. It has no
# default, because build/ does not know which run it holds.
POWER_RUN     ?=
POWER_LANE    ?= build/vac_lane
POWER_TOP     ?= build/vac_top
POWER_SIGNOFF ?= build/signoff
POWER_LANE_REPORT ?= $(POWER_SIGNOFF)/vac_lane/report.json
POWER_TOP_REPORT  ?= $(POWER_SIGNOFF)/vac_top/report.json
POWER_BUMP_DEF    ?= $(POWER_TOP)/floorplan.def

POWER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
             $(POWER_LANE)/views/vac_lane.lef

POWER_IMAGES ?= doc/images
POWER_RST    ?= doc/floorplan_power.rst

.PHONY: power-maps power-test

# ------------------------------------------------------------------------------
# Bump map, drop maps and the generated tables of the floorplan document
# ------------------------------------------------------------------------------
# The bump map also fails when the feed points in the top's sign-off
# configuration are not those of this floorplan.
power-maps:
	$(if $(POWER_RUN),,$(error POWER_RUN must name the run, as in make power-maps POWER_RUN=06))
	$(PYTHON) scripts/bump_map.py $(POWER_BUMP_DEF) --csv doc/bump_map.csv \
	  --picture $(POWER_IMAGES)/bump_map.png --against signoff/vac_top.toml
	$(PYTHON) scripts/power_report.py --run $(POWER_RUN) \
	  --lane-report $(POWER_LANE_REPORT) --lane-def $(POWER_LANE)/final.def \
	  --top-report $(POWER_TOP_REPORT) --top-def $(POWER_TOP)/final.def \
	  --lane-grid flow/lane_grid.tcl --top-grid flow/top_grid.tcl \
	  --lane-limits signoff/vac_lane.limits.toml --top-limits signoff/vac_top.limits.toml \
	  $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
	  --rst $(POWER_RST) \
	  --lane-map $(POWER_IMAGES)/ir_lane.png --top-map $(POWER_IMAGES)/ir_top.png

# ------------------------------------------------------------------------------
# The scripts against bad inputs
# ------------------------------------------------------------------------------
power-test:
	$(PYTHON) tests/test_power.py
