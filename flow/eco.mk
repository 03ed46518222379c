# ==============================================================================
# eco.mk : metal-only change of a routed level
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON ?= python3

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# ECO_IN is the routed base database, with its DEF beside it. ECO_EDIT is an
# odb script that only rewires, and ECO_OUT the folder of the changed level.
ECO_LEVEL  ?= lane
ECO_IN     ?= build/vac_$(ECO_LEVEL)/final.odb
ECO_EDIT   ?=
ECO_OUT    ?= build/eco/vac_$(ECO_LEVEL)
ECO_LAYERS ?= M2-M4

ECO_BASE_DEF = $(basename $(ECO_IN)).def
ECO_REPORTS  = $(ECO_OUT)/reports
ECO_LOGS     = $(ECO_OUT)/logs
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Each level is timed with the constraints of its own final stage.
ECO_LEVEL_ENV_lane = $(LANE_STAGE_ENV)
ECO_LEVEL_ENV_top  = $(TOP_STAGE_ENV) $(TOP_LANE_LIBS) SDC="$(TOP_REPORT_SDC)"

ECO_ENV = $(ECO_LEVEL_ENV_$(ECO_LEVEL)) \
  REPORTS=$(ECO_REPORTS) \
  ECO_LAYERS=$(ECO_LAYERS) \
  ROUTE_ADJUSTMENT=0.25 \
  DETAIL_ROUTE_ITERATIONS=64 \
  PATCHED_DEF=$(ECO_OUT)/patched.def \
  ROUTED_DEF=$(ECO_OUT)/routed.def

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
.PHONY: eco

eco: $(ECO_OUT)/eco_report.txt

$(ECO_OUT)/patched.def: $(ECO_IN) $(ECO_EDIT) flow/eco_edit.tcl
	@test -n "$(ECO_EDIT)" || { echo "ECO_EDIT names no edit script"; exit 1; }
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) IN_DB=$(ECO_IN) EDIT=$(ECO_EDIT) \
	  $(LAYOUT) flow/eco_edit.tcl > $(ECO_LOGS)/edit.log 2>&1 || { rm -f $@; tail -3 $(ECO_LOGS)/edit.log; exit 1; }

# The routed DEF is kept for a look when the route fails, under another name.
$(ECO_OUT)/routed.def: $(ECO_OUT)/patched.def flow/eco_route.tcl
	$(ECO_ENV) $(LAYOUT) flow/eco_route.tcl > $(ECO_LOGS)/route.log 2>&1 || \
	  { mv -f $@ $@.failed 2>/dev/null; tail -3 $(ECO_LOGS)/route.log; exit 1; }

$(ECO_OUT)/final.odb: $(ECO_OUT)/routed.def flow/eco_finish.tcl
	$(ECO_ENV) OUT_DB=$@ \
	  $(LAYOUT) flow/eco_finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || { rm -f $@; tail -3 $(ECO_LOGS)/finish.log; exit 1; }

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef: $(ECO_OUT)/final.odb

$(ECO_REPORTS)/eco_compare.txt: $(ECO_OUT)/final.def $(ECO_BASE_DEF) scripts/eco_compare.py
	$(PYTHON) scripts/eco_compare.py $(ECO_BASE_DEF) $< --nets $(ECO_REPORTS)/eco_nets.txt \
	  --lef $(ECO_TECH_LEF) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO_OUT)/eco_report.txt: $(ECO_REPORTS)/eco_compare.txt
	cat $(foreach stage,edit route finish,$(ECO_REPORTS)/$(stage).rpt) $< > $@
	cat $@
