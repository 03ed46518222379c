# ==============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON          ?= python3
HANDOFF         ?= build/handoff
HANDOFF_LOGS    ?= $(HANDOFF)/logs
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func scan_shift mbist

# Every tool run of the hand-off stops after this many seconds, and a run
# that is stopped fails its rule. Each view is written under a temporary
# name and takes its own only once its run has passed.
HANDOFF_TIMEOUT ?= 1800
HANDOFF_RUN      = timeout $(HANDOFF_TIMEOUT)

LANE_HANDOFF = $(HANDOFF)/vac_lane
TOP_HANDOFF  = $(HANDOFF)/vac_top

# Views of one level: GDS, abstract, netlist, Liberty and SPEF of each
# corner, SDC of each mode and corner
handoff_views = $(1).gds $(1).lef $(1).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))

LANE_HANDOFF_VIEWS = $(call handoff_views,$(LANE_HANDOFF)/vac_lane)
TOP_HANDOFF_VIEWS  = $(call handoff_views,$(TOP_HANDOFF)/vac_top)

HANDOFF_READBACK = $(foreach design,vac_lane vac_top,$(HANDOFF_LOGS)/read_views_$(design).log \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                       $(HANDOFF_LOGS)/read_timing_$(design).$(mode).$(corner).log)))

# The stem of an SDC or its log is MODE.CORNER.
stem_mode   = $(basename $(1))
stem_corner = $(subst .,,$(suffix $(1)))

.PHONY: handoff-views handoff-readback handoff-figures

handoff-views:    $(LANE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)
handoff-readback: $(HANDOFF)/readback.txt
handoff-figures:  $(HANDOFF)/vac_top_boundary.txt

# ------------------------------------------------------------------------------
# Lane: the final build and the views the top was built against
# ------------------------------------------------------------------------------
$(LANE_HANDOFF)/vac_lane.gds: $(LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/vac_lane.v: $(LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/vac_lane.lef: $(LANE_VIEWS)/vac_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/vac_lane_%.lib: $(LANE_VIEWS)/vac_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same
# extraction under its own name.
$(LANE_HANDOFF)/vac_lane_%.spef: $(LANE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/vac_lane.%.sdc: $(LANE)/final.v $(LANE)/final.spef $(LANE_CONSTRAINTS) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DESIGN=vac_lane MACROS="$(LANE_MACROS)" NETLIST=$(LANE)/final.v SPEF=$(LANE)/final.spef \
	  MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) OUT_SDC=$@.part \
	  SDC="constraints/vac_lane.$(call stem_mode,$*).sdc constraints/vac_lane.drivers.sdc" \
	  $(HANDOFF_RUN) $(TIMER) -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_vac_lane.$*.log 2>&1
	mv $@.part $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP_HANDOFF_LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/vac_lane_$(corner).lib)

$(TOP_HANDOFF)/vac_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/vac_top.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/vac_top_%.spef: $(TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# The abstract's obstructions are cut to the L, so that the notch stays free
# for the neighbouring block.
$(TOP_HANDOFF)/vac_top.lef: $(TOP)/final.odb $(TOP)/final.def flow/handoff_abstract.tcl scripts/handoff_lef.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	IN_DB=$(TOP)/final.odb OUT_LEF=$(HANDOFF)/work/vac_top_box.lef \
	  $(HANDOFF_RUN) $(LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract_vac_top.log 2>&1
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF)/work/vac_top_box.lef --def $(TOP)/final.def --output $@

# Each corner's model is written in a session with that corner alone, and
# with the lanes' views of the same corner.
$(TOP_HANDOFF)/vac_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(LANE_VIEWS)/vac_lane_%.lib \
                              constraints/vac_top.func.sdc constraints/vac_top.common.sdc flow/handoff_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DESIGN=vac_top MACROS="$(TOP_MACROS)" BLOCK_LIBS=$(LANE_VIEWS)/vac_lane_$*.lib \
	  SDC=constraints/vac_top.func.sdc IN_DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	  VIEW_CORNER=$* OUT_LIB=$@.part \
	  $(HANDOFF_RUN) $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views_vac_top_$*.log 2>&1
	mv $@.part $@

$(TOP_HANDOFF)/vac_top.%.sdc: $(TOP)/final.v $(TOP)/final.spef $(TOP_HANDOFF_LANE_LIBS) $(TOP_CONSTRAINTS) \
                              flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DESIGN=vac_top MACROS="$(TOP_MACROS)" BLOCK_LIBS=$(LANE_VIEWS)/vac_lane_$(call stem_corner,$*).lib \
	  NETLIST=$(TOP)/final.v SPEF=$(TOP)/final.spef \
	  MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) OUT_SDC=$@.part \
	  SDC="constraints/vac_top.$(call stem_mode,$*).sdc constraints/vac_top.drivers.sdc" \
	  $(HANDOFF_RUN) $(TIMER) -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_vac_top.$*.log 2>&1
	mv $@.part $@

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
# The abstract and the three Liberty views go into the router, and the
# netlist with each corner's SPEF and each SDC into static timing, each from
# the hand-off folder alone. The top's netlist takes the lane's views from
# the lane's folder. A log is kept under its name only when the run passed,
# and an older one is removed first.
define handoff_readback
$(HANDOFF_LOGS)/read_views_$(1).log: $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) \
                                     flow/handoff_read_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $$@
	DESIGN=$(1) LEF=$(2)/$(1).lef LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib)" \
	  $(HANDOFF_RUN) $(LAYOUT) flow/handoff_read_views.tcl > $$@.part 2>&1
	mv $$@.part $$@

$(HANDOFF_LOGS)/read_timing_$(1).%.log: $(2)/$(1).%.sdc $(2)/$(1).v \
                                        $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).spef) \
                                        $(3) flow/handoff_read_timing.tcl
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $$@
	DESIGN=$(1) MACROS="$(4)" BLOCK_LIBS="$(if $(3),$(LANE_HANDOFF)/vac_lane_$$(call stem_corner,$$*).lib)" \
	  NETLIST=$(2)/$(1).v SPEF=$(2)/$(1)_$$(call stem_corner,$$*).spef SDC=$(2)/$(1).$$*.sdc \
	  MODE=$$(call stem_mode,$$*) CORNER=$$(call stem_corner,$$*) \
	  $(HANDOFF_RUN) $(TIMER) -threads $(THREADS) flow/handoff_read_timing.tcl > $$@.part 2>&1
	mv $$@.part $$@
endef

$(eval $(call handoff_readback,vac_lane,$(LANE_HANDOFF),,$(LANE_MACROS)))
$(eval $(call handoff_readback,vac_top,$(TOP_HANDOFF),$(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/vac_lane_$(corner).lib),$(TOP_MACROS)))

# Files whole, GDS read by KLayout, pins against the netlist, logs free of
# errors, every loaded net annotated, and the written SDC timing as the
# project's own
$(HANDOFF)/readback.txt: $(LANE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(HANDOFF_READBACK) scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) --logs $(HANDOFF_LOGS) \
	  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" > $@.part 2>&1; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# ------------------------------------------------------------------------------
# Boundary figures of the top's timing model
# ------------------------------------------------------------------------------
$(HANDOFF)/vac_top_boundary.txt: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/vac_top_$(corner).lib) \
                                 scripts/handoff_figures.py
	$(PYTHON) scripts/handoff_figures.py --cell vac_top --period 1000 --input-budget 530 --output-budget 590 \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(TOP_HANDOFF)/vac_top_$(corner).lib \
	    --views-log $(corner)=$(HANDOFF_LOGS)/views_vac_top_$(corner).log) > $@.part
	mv $@.part $@
	cat $@

# ------------------------------------------------------------------------------
# Abstracts against a baseline
# ------------------------------------------------------------------------------
# BASELINE_VIEWS is a hand-off folder of an earlier build, with vac_lane/ and
# vac_top/ in it. The abstracts are compared as they stand, so make handoff
# runs first. Both levels are compared before the target fails.
ABSTRACTS ?= $(HANDOFF)

.PHONY: compare-abstracts

compare-abstracts:
	@test -n "$(BASELINE_VIEWS)" || { echo "compare-abstracts: set BASELINE_VIEWS to a hand-off folder"; exit 1; }
	@status=0; \
	for design in vac_lane vac_top; do \
	  $(PYTHON) scripts/compare_lef.py $(ABSTRACTS)/$$design/$$design.lef $(BASELINE_VIEWS)/$$design/$$design.lef || status=1; \
	done; \
	exit $$status
