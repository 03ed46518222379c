# =============================================================================
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# =============================================================================

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
OPENROAD     ?= openroad
STA          ?= sta

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
# SYNTHESIZE reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_MACROS, SYNTH_OUT,
# SYNTH_BLACKBOX, SYNTH_BLOCK_LIBS and SYNTH_PARAMETERS from the environment.
SYNTHESIZE    = SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# LAYOUT takes one OpenROAD stage script, LAYOUT_LOG its log file.
LAYOUT        = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# PICTURE takes an OpenROAD script that reads DEF.
PICTURE       = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# TIMER takes an OpenSTA script.
TIMER         = $(STA) -no_init -exit

# PROBE_TIMER takes a timing probe of a routed layout (scripts/scan_hops.tcl,
# scripts/timing_probe.tcl). It is the timer that sign-off runs, whose slacks
# the probes must reproduce (README.rst, section 2).
PROBE_TIMER   = $(OPENROAD) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE takes TOP, RTL file list, netlist and a work folder.
EQUIVALENCE   = THREADS=$(THREADS) tools/equiv.sh

# STAGE_LOG_CHECK fails a stage log that shows an unmatched constraint name.
STAGE_LOG_CHECK = tools/check_log.sh

# SIMULATE compiles and runs a testbench: file list, top, seed.
SIMULATE      = $(POPPY) sim

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version
