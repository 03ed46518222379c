# ==============================================================================
# bist.mk : memory BIST on the routed netlists of both levels
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON            ?= python3
FOUR_STATE        ?= tools/simulate.sh

# ------------------------------------------------------------------------------
# Inputs and results
# ------------------------------------------------------------------------------
BIST_LANE_NETLIST ?= build/vac_lane/final.v
BIST_TOP_NETLIST  ?= build/vac_top/final.v
BIST_FAULTS       ?= tests/cases/bist_gate_faults.txt
BIST_DIR          ?= build/bist_gate
BIST_TIMEOUT      ?= 600
BIST_DOC          ?= doc/bist_results.rst

.PHONY: bist-gate bist-doc

# ------------------------------------------------------------------------------
# Clean and fault runs, lane alone and whole top
# ------------------------------------------------------------------------------
# The netlists are not prerequisites, so that a missing one fails here
# instead of starting the layout flow.
bist-gate:
	THREADS=$(THREADS) $(PYTHON) scripts/bist_gate.py --simulator "$(FOUR_STATE)" \
	  --lane-netlist $(BIST_LANE_NETLIST) --top-netlist $(BIST_TOP_NETLIST) \
	  --faults $(BIST_FAULTS) --timeout $(BIST_TIMEOUT) --out $(BIST_DIR)

# ------------------------------------------------------------------------------
# Results document
# ------------------------------------------------------------------------------
# BIST_RUN names the run of runs/ that the results belong to.
bist-doc:
	$(PYTHON) scripts/bist_doc.py --results $(BIST_DIR) --out $(BIST_DOC) $(if $(BIST_RUN),--run $(BIST_RUN)) \
	  --lane-netlist $(BIST_LANE_NETLIST) --top-netlist $(BIST_TOP_NETLIST)
