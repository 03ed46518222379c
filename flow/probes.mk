# ==============================================================================
# probes.mk : timing probes of the routed top, beside sign-off
# ==============================================================================
# The probes read the routed top with the sign-off's own parasitics, one
# corner a session, and list what sign-off does not: the clock arrivals and
# hold of every scan hop, and the slacks from one input port with and without
# the hold cells on its net. They judge nothing. Run 26 reads them.
#
#   make top-probes                  after make top-signoff
#   make top-probes PROBE_BASELINE=NAME=HOPS.tsv[,STA.tsv]
#                                    a hop table of an earlier release beside

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON           ?= python3
PROBE_DIR        ?= build/probes
PROBE_TOP        ?= build/vac_top
PROBE_SIGNOFF    ?= build/signoff/vac_top
PROBE_LANE_VIEWS ?= $(LANE_VIEWS)

# The top's hold margin in repair (HOLD_MARGIN of TOP_REPAIR_ENV).
PROBE_MARGIN     ?= 16

# The threshold trial of the hop table: an instance pattern and a flavour.
PROBE_HOPS_SWAP  ?= u_egress.out_data* R

# The registers of the threshold trial, whose worst setup into and out of
# them is listed as built and in the trial.
PROBE_REGS       ?= u_egress.out_data*

# The input port of the port probe, and an optional trial that moves one cell
# in front of one pin (PROBE_MOVE of scripts/timing_probe.tcl).
PROBE_PORT       ?= in_sid[0]
PROBE_PORT_MOVE  ?=

# The register whose worst path from each input port is listed.
PROBE_CONE_PIN   ?= u_ingress.in_ready$$_SDFF_PP0_/D

PROBE_BASELINE   ?=

PROBE_INPUTS = $(PROBE_TOP)/final.def $(PROBE_LANE_VIEWS)/vac_lane.lef \
               scripts/probe_load.tcl flow/kit.tcl

# probe_env: corner, constraints
define probe_env
PROBE_DEF=$(PROBE_TOP)/final.def PROBE_CORNER=$(1) \
  PROBE_BLOCK_LEFS=$(PROBE_LANE_VIEWS)/vac_lane.lef PROBE_BLOCK_LIBS=$(PROBE_LANE_VIEWS)/vac_lane_$(1).lib \
  PROBE_SPEF=$(PROBE_SIGNOFF)/parasitics/$(1).spef \
  PROBE_SDC="constraints/vac_top.$(2).sdc constraints/vac_top.drivers.sdc"
endef

# The hold uncertainty of the clock, as the top's constraints set it.
PROBE_HOLD_UNCERTAINTY = $(shell sed -n 's/^set_clock_uncertainty -hold *\([0-9.]*\) .*/\1/p' constraints/vac_top.common.sdc)

.PHONY: top-probes
top-probes: $(PROBE_DIR)/scan_hops.txt $(PROBE_DIR)/regs_SS.tsv $(PROBE_DIR)/regs_trial_SS.tsv \
            $(PROBE_DIR)/port_SS.tsv $(PROBE_DIR)/port_FF.tsv $(PROBE_DIR)/cone_SS.tsv \
            $(if $(PROBE_PORT_MOVE),$(PROBE_DIR)/port_move_SS.tsv $(PROBE_DIR)/port_move_FF.tsv)
	@cat $(PROBE_DIR)/scan_hops.txt | sed -n '/hops by launch/,/hold cells on/p'
	@for table in $^; do case $$table in *.tsv) echo "== $$table"; cat $$table;; esac; done

# ------------------------------------------------------------------------------
# Scan hops, in the flow mode at FF
# ------------------------------------------------------------------------------
# The flow mode leaves scan_en and test_mode free, so that the clock gates pass
# the clock in the timer (their SE input held at 1 passes no rising edge
# there). Its hold slacks at the scan inputs are the sign-off's of scan_shift,
# and the report says by how much they differ.
$(PROBE_DIR)/scan_hops.tsv: $(PROBE_INPUTS) scripts/scan_hops.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,FF,flow) HOPS_HOLD_UNCERTAINTY=$(PROBE_HOLD_UNCERTAINTY) HOPS_OUT=$@.tmp \
	  $(PROBE_TIMER) scripts/scan_hops.tcl > $(PROBE_DIR)/logs/scan_hops.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/scan_hops.log; exit 1; }
	mv $@.tmp $@

$(PROBE_DIR)/scan_hops_trial.tsv: $(PROBE_INPUTS) scripts/scan_hops.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,FF,flow) PROBE_SWAP="$(PROBE_HOPS_SWAP)" HOPS_HOLD_UNCERTAINTY=$(PROBE_HOLD_UNCERTAINTY) HOPS_OUT=$@.tmp \
	  $(PROBE_TIMER) scripts/scan_hops.tcl > $(PROBE_DIR)/logs/scan_hops_trial.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/scan_hops_trial.log; exit 1; }
	mv $@.tmp $@

$(PROBE_DIR)/scan_hops.txt: $(PROBE_DIR)/scan_hops.tsv $(PROBE_DIR)/scan_hops_trial.tsv scripts/scan_hops.py
	$(PYTHON) scripts/scan_hops.py --margin $(PROBE_MARGIN) --top 3 --show u_egress.u_head_gate.u_cell --show "port > u_ingress.u_beat_gate.u_cell" \
	  $(if $(PROBE_BASELINE),--table "$(PROBE_BASELINE)") \
	  --table "as built=$(PROBE_DIR)/scan_hops.tsv,$(PROBE_SIGNOFF)/timing/scan_shift/FF/sta.tsv" \
	  --table "trial $(PROBE_HOPS_SWAP)=$(PROBE_DIR)/scan_hops_trial.tsv" --padded "as built" > $@.tmp
	mv $@.tmp $@

# Setup into and out of the trial's registers, in func at SS
$(PROBE_DIR)/regs_SS.tsv: $(PROBE_INPUTS) scripts/timing_probe.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,SS,func) PROBE_DELAY=max PROBE_INSTS='$(PROBE_REGS)' \
	  PROBE_OUT=$@.tmp $(PROBE_TIMER) scripts/timing_probe.tcl > $(PROBE_DIR)/logs/regs_SS.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/regs_SS.log; exit 1; }
	mv $@.tmp $@

$(PROBE_DIR)/regs_trial_SS.tsv: $(PROBE_INPUTS) scripts/timing_probe.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,SS,func) PROBE_DELAY=max PROBE_INSTS='$(PROBE_REGS)' PROBE_SWAP='$(PROBE_HOPS_SWAP)' \
	  PROBE_OUT=$@.tmp $(PROBE_TIMER) scripts/timing_probe.tcl > $(PROBE_DIR)/logs/regs_trial_SS.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/regs_trial_SS.log; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Input ports in func: one port's slacks with and without the hold cells on
# its net (setup at SS, hold at FF), and every port's worst setup to one pin
# ------------------------------------------------------------------------------
$(PROBE_DIR)/port_%.tsv: $(PROBE_INPUTS) scripts/timing_probe.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,$*,func) PROBE_DELAY=$(if $(filter SS,$*),max,min) PROBE_FROM="$(PROBE_PORT)" PROBE_ZERO=port \
	  PROBE_OUT=$@.tmp $(PROBE_TIMER) scripts/timing_probe.tcl > $(PROBE_DIR)/logs/port_$*.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/port_$*.log; exit 1; }
	mv $@.tmp $@

$(PROBE_DIR)/cone_SS.tsv: $(PROBE_INPUTS) scripts/timing_probe.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,SS,func) PROBE_DELAY=max PROBE_TO='$(PROBE_CONE_PIN)' \
	  PROBE_OUT=$@.tmp $(PROBE_TIMER) scripts/timing_probe.tcl > $(PROBE_DIR)/logs/cone_SS.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/cone_SS.log; exit 1; }
	mv $@.tmp $@

$(PROBE_DIR)/port_move_%.tsv: $(PROBE_INPUTS) scripts/timing_probe.tcl
	@mkdir -p $(PROBE_DIR)/logs
	$(call probe_env,$*,func) PROBE_DELAY=$(if $(filter SS,$*),max,min) PROBE_FROM="$(PROBE_PORT)" PROBE_MOVE="$(PROBE_PORT_MOVE)" \
	  PROBE_OUT=$@.tmp $(PROBE_TIMER) scripts/timing_probe.tcl > $(PROBE_DIR)/logs/port_move_$*.log 2>&1 || { tail -3 $(PROBE_DIR)/logs/port_move_$*.log; exit 1; }
	mv $@.tmp $@
