# ==============================================================================
# checks.mk : the project's own checks beside sign-off
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON         ?= python3
OWN_CHECKS_DIR ?= build/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The top's placed netlist stands in for scan until the routed one exists.
CHECK_LANE        ?= build/vac_lane
CHECK_TOP         ?= build/vac_top
CHECK_LANE_VIEWS  ?= $(CHECK_LANE)/views
CHECK_TOP_NETLIST  = $(firstword $(wildcard $(CHECK_TOP)/final.v) $(CHECK_TOP)/placed.v)
CHECK_SIGNOFF     ?= build/signoff
CHECK_LANE_CHAINS ?= $(CHECK_LANE)/reports/scan_chains.txt
CHECK_TOP_CHAINS  ?= $(CHECK_TOP)/reports/scan_chains.txt
CHECK_LANE_REPORT ?= $(CHECK_SIGNOFF)/vac_lane/report.json
CHECK_TOP_REPORT  ?= $(CHECK_SIGNOFF)/vac_top/report.json
CHECK_DESIGN      ?= design.json

CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
             $(CHECK_LANE_VIEWS)/vac_lane.lef

# FOUR_STATE runs a bench in the simulator: file list, top, seed.
FOUR_STATE ?= tools/simulate.sh

# Each check keeps its output in OWN_CHECKS_DIR/NAME.txt and fails with it.
define run_check
@mkdir -p $(OWN_CHECKS_DIR)
@$(1) > $(OWN_CHECKS_DIR)/$(2).txt 2>&1; status=$$?; cat $(OWN_CHECKS_DIR)/$(2).txt; exit $$status
endef

OWN_CHECKS = check-scan-lane check-scan-top check-known-rtl check-known-netlist \
             check-targets check-ir check-flat bist-gate check-spares

.PHONY: own-checks $(OWN_CHECKS)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
check-scan-lane:
	$(call run_check,THREADS=$(THREADS) $(PYTHON) scripts/check_scan.py lane \
	  --lane-netlist $(CHECK_LANE)/final.v --lane-chains $(CHECK_LANE_CHAINS) \
	  --work $(OWN_CHECKS_DIR)/scan_lane,scan_lane)

check-scan-top:
	$(call run_check,THREADS=$(THREADS) $(PYTHON) scripts/check_scan.py top \
	  --lane-netlist $(CHECK_LANE)/final.v --lane-chains $(CHECK_LANE_CHAINS) \
	  --top-netlist $(CHECK_TOP_NETLIST) --top-chains $(CHECK_TOP_CHAINS) \
	  --work $(OWN_CHECKS_DIR)/scan_top,scan_top)

# ------------------------------------------------------------------------------
# Four-state run after reset
# ------------------------------------------------------------------------------
check-known-rtl:
	$(call run_check,THREADS=$(THREADS) $(PYTHON) scripts/check_known.py rtl --simulator "$(FOUR_STATE)" --design $(CHECK_DESIGN) \
	  --work $(OWN_CHECKS_DIR)/known_rtl,known_rtl)

check-known-netlist:
	$(call run_check,THREADS=$(THREADS) $(PYTHON) scripts/check_known.py netlist --simulator "$(FOUR_STATE)" \
	  --lane-netlist $(CHECK_LANE)/final.v --top-netlist $(CHECK_TOP_NETLIST) \
	  --work $(OWN_CHECKS_DIR)/known_netlist,known_netlist)

# ------------------------------------------------------------------------------
# Routed targets: utilization, channels, Vt mix, clock tree
# ------------------------------------------------------------------------------
check-targets:
	$(call run_check,$(PYTHON) scripts/check_targets.py \
	  --lane-def $(CHECK_LANE)/final.def --top-def $(CHECK_TOP)/final.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --lane-report $(CHECK_LANE_REPORT) \
	  --top-report $(CHECK_TOP_REPORT),targets)

# ------------------------------------------------------------------------------
# Static drop of both levels at 1.25 times peak, and its map
# ------------------------------------------------------------------------------
check-ir:
	$(call run_check,$(PYTHON) scripts/check_ir.py \
	  --lane-report $(CHECK_LANE_REPORT) --lane-def $(CHECK_LANE)/final.def \
	  --top-report $(CHECK_TOP_REPORT) --top-def $(CHECK_TOP)/final.def \
	  --out $(OWN_CHECKS_DIR)/ir,ir)

# ------------------------------------------------------------------------------
# Flat timing, every mode at SS and FF
# ------------------------------------------------------------------------------
check-flat:
	$(call run_check,$(PYTHON) scripts/check_flat.py --layout "$(LAYOUT)" \
	  --top-netlist $(CHECK_TOP)/final.v --top-spef $(CHECK_TOP)/final.spef \
	  --lane-netlist $(CHECK_LANE)/final.v --lane-spef $(CHECK_LANE)/final.spef \
	  --work $(OWN_CHECKS_DIR)/flat,flat)

# ------------------------------------------------------------------------------
# Spare cells: table, share and reach of each level
# ------------------------------------------------------------------------------
# Every register lies within about 15 um of a spare group in the lane and
# 25 um at the top. The tables go beside the level's other reports.
check-spares:
	$(call run_check,$(PYTHON) scripts/spare_table.py $(CHECK_LANE)/final.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --reach-um 15 --table $(CHECK_LANE)/reports/spare_cells.txt \
	  && $(PYTHON) scripts/spare_table.py $(CHECK_TOP)/final.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --reach-um 25 --table $(CHECK_TOP)/reports/spare_cells.txt,spares)

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------
# Every check runs, and the failed ones are named at the end.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
