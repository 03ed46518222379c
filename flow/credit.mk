# =============================================================================
# credit.mk : release 2.1, packer credit as a metal-only change
# =============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON   ?= python3
SIGNOFF  ?= signoff

CREDIT      := build/eco
CREDIT_LANE := $(CREDIT)/vac_lane
CREDIT_TOP  := $(CREDIT)/vac_top
CREDIT_LANE_VIEWS := $(CREDIT_LANE)/views

# -----------------------------------------------------------------------------
# Release 2.0 base
# -----------------------------------------------------------------------------
# sha256 of each level's routed DEF in release 2.0 at THREADS=8, the same in
# three builds from a clean checkout (runs 23, 24 and 27). The change starts
# only from a base with these digests.
BASE_THREADS     := 8
BASE_LANE_SHA256 := 7541803ecc4bab73d0e15c2a1f31fad2ed36a0717d37388ecc8cae5ab72a482b
BASE_TOP_SHA256  := 2997c4786ac9c9d7797411a014cfb3f1cc21c294905563df98303da2652d319f

# -----------------------------------------------------------------------------
# Patched RTL, synthesized
# -----------------------------------------------------------------------------
# The synthesized patched RTL is the reference of the equivalence check. The
# top's copy is synthesized against the changed lane's slow view.
ECO_DESIGN_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(CREDIT_LANE)/synth/synth.v: $(ECO_SRC)/vac_lane.json $(LANE_CONSTRAINTS) tools/synth.tcl flow/kit.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=vac_lane SYNTH_RTL="$(call ECO_DESIGN_FILES,$(ECO_SRC)/vac_lane.json)" SYNTH_SDC="$(LANE_SDC)" SYNTH_MACROS="$(LANE_MACROS)" \
	  SYNTH_OUT=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1

$(CREDIT_TOP)/synth/synth.v: $(ECO_SRC)/vac_top.json $(TOP_CONSTRAINTS) tools/synth.tcl flow/kit.tcl \
                               $(CREDIT_LANE_VIEWS)/vac_lane_SS.lib
	@mkdir -p $(@D)
	SYNTH_TOP=vac_top SYNTH_RTL="$(call ECO_DESIGN_FILES,$(ECO_SRC)/vac_top.json)" SYNTH_SDC="$(TOP_SDC)" SYNTH_MACROS="$(TOP_MACROS)" \
	  SYNTH_BLACKBOX=vac_lane SYNTH_BLOCK_LIBS=$(CREDIT_LANE_VIEWS)/vac_lane_SS.lib \
	  SYNTH_OUT=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Start digests
# -----------------------------------------------------------------------------
# Each change checks its base's digest first. Its own make is told that the
# base files are up to date (-o), so that no rule of the base build can
# remake them, for instance against the changed lane's views.
CREDIT_KEEP_BASE = $(foreach level,vac_lane vac_top,$(foreach file,final.odb final.def final.v final.spef final.gds,-o build/$(level)/$(file)))

define check_base
	@digest=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$digest" != "$(2)" ]; then echo "$(1) is not the release 2.0 base (built at THREADS=$(BASE_THREADS)): $$digest"; exit 1; fi; \
	echo "$(1): release 2.0 base, sha256 $$digest"
endef

# -----------------------------------------------------------------------------
# Metal-only change of each level
# -----------------------------------------------------------------------------
# The route of the changed nets keeps to M2 to M4, where every net that the
# tables touch already lies, so that M5 and above stay as in the base.
CREDIT_LAYERS := M2-M4

.PHONY: credit-lane credit-top credit credit-signoff credit-checks

credit-lane:
	$(call check_base,build/vac_lane/final.def,$(BASE_LANE_SHA256))
	$(MAKE) --no-print-directory $(CREDIT_KEEP_BASE) eco ECO_LEVEL=lane ECO_IN=build/vac_lane/final.odb \
	  ECO_EDIT=flow/eco_apply.tcl ECO_TABLE=eco/vac_lane_credit.tsv ECO_OUT=$(CREDIT_LANE) \
	  ECO_LAYERS=$(CREDIT_LAYERS)
	$(MAKE) --no-print-directory $(CREDIT_KEEP_BASE) $(CREDIT_LANE)/final.gds $(CREDIT_LANE_VIEWS)/vac_lane.lef \
	  $(CREDIT_LANE_VIEWS)/vac_lane.gds $(foreach corner,SS TT FF,$(CREDIT_LANE_VIEWS)/vac_lane_$(corner).lib)

# The top's layout is release 2.0's, copied unchanged. It is timed with the
# changed lane's views, which the base build never reads, and its GDS takes
# the changed lane's.
CREDIT_TOP_COPIED = final.odb final.def final.v final.spef

credit-top: credit-lane
	$(call check_base,build/vac_top/final.def,$(BASE_TOP_SHA256))
	@mkdir -p $(CREDIT_TOP)/logs $(CREDIT_TOP)/reports
	$(foreach file,$(CREDIT_TOP_COPIED),cmp -s build/vac_top/$(file) $(CREDIT_TOP)/$(file) || cp build/vac_top/$(file) $(CREDIT_TOP)/$(file);)
	$(call check_base,$(CREDIT_TOP)/final.def,$(BASE_TOP_SHA256))
	$(MAKE) --no-print-directory $(CREDIT_KEEP_BASE) $(CREDIT_TOP)/final.gds LANE_VIEWS=$(CREDIT_LANE_VIEWS)
	$(call check_base,build/vac_lane/final.def,$(BASE_LANE_SHA256))
	$(call check_base,build/vac_top/final.def,$(BASE_TOP_SHA256))

credit: credit-top $(ECO_DESIGNS) $(CREDIT_LANE)/synth/synth.v $(CREDIT_TOP)/synth/synth.v

$(CREDIT_LANE)/final.gds: $(CREDIT_LANE)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) \
	  $(foreach gds,$(LANE_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(CREDIT_LANE)/logs/gds.log 2>&1

$(CREDIT_TOP)/final.gds: $(CREDIT_TOP)/final.def $(CREDIT_LANE_VIEWS)/vac_lane.gds scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(CREDIT_TOP)/logs/gds.log 2>&1

# Views of the changed lane, each corner in a session of its own
$(CREDIT_LANE_VIEWS)/vac_lane_%.lib: $(CREDIT_LANE)/final.odb $(LANE_VIEW_SDC) flow/views.tcl
	@mkdir -p $(@D)
	$(LANE_STAGE_ENV) SDC=$(LANE_VIEW_SDC) IN_DB=$< SPEF=$(CREDIT_LANE)/final.spef VIEWS=$(@D) \
	  VIEW_CORNER=$* WRITE_ABSTRACT=$(if $(filter SS,$*),1,0) \
	  $(LAYOUT) flow/views.tcl > $(CREDIT_LANE)/logs/views_$*.log 2>&1

$(CREDIT_LANE_VIEWS)/vac_lane.lef: $(CREDIT_LANE_VIEWS)/vac_lane_SS.lib

$(CREDIT_LANE_VIEWS)/vac_lane.gds: $(CREDIT_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Sign-off and own checks of the changed levels
# -----------------------------------------------------------------------------
credit-signoff: credit
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_lane_credit.toml --out build/signoff/vac_lane_credit
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_top_credit.toml --out build/signoff/vac_top_credit

credit-checks: $(ECO_DESIGNS)
	$(MAKE) --no-print-directory own-checks CHECK_LANE=$(CREDIT_LANE) CHECK_TOP=$(CREDIT_TOP) \
	  CHECK_DESIGN=$(ECO_SRC)/vac_top.json \
	  CHECK_LANE_VIEWS=$(CREDIT_LANE_VIEWS) CHECK_LANE_CHAINS=build/vac_lane/reports/scan_chains.txt \
	  CHECK_TOP_CHAINS=build/vac_top/reports/scan_chains.txt \
	  CHECK_LANE_REPORT=build/signoff/vac_lane_credit/report.json \
	  CHECK_TOP_REPORT=build/signoff/vac_top_credit/report.json \
	  BIST_LANE_NETLIST=$(CREDIT_LANE)/final.v BIST_TOP_NETLIST=$(CREDIT_TOP)/final.v \
	  BIST_DIR=$(CREDIT)/bist_gate OWN_CHECKS_DIR=build/checks/credit

# -----------------------------------------------------------------------------
# Hand-off, drop maps and BIST results of the changed levels
# -----------------------------------------------------------------------------
# The base and the changed databases are only read here.
CREDIT_KEEP_CHANGED = $(CREDIT_KEEP_BASE) \
  $(foreach level,$(CREDIT_LANE) $(CREDIT_TOP),$(foreach file,final.odb final.def final.v final.spef final.gds,-o $(level)/$(file))) \
  $(foreach view,vac_lane.lef vac_lane.gds vac_lane_SS.lib vac_lane_TT.lib vac_lane_FF.lib,-o $(CREDIT_LANE_VIEWS)/$(view))

.PHONY: credit-handoff credit-power-maps credit-bist-doc

credit-handoff:
	$(MAKE) --no-print-directory $(CREDIT_KEEP_CHANGED) handoff HANDOFF=build/handoff_credit \
	  LANE=$(CREDIT_LANE) TOP=$(CREDIT_TOP) LANE_VIEWS=$(CREDIT_LANE_VIEWS)

credit-power-maps:
	$(MAKE) --no-print-directory $(CREDIT_KEEP_CHANGED) power-maps POWER_LANE=$(CREDIT_LANE) POWER_TOP=$(CREDIT_TOP) \
	  POWER_LANE_REPORT=build/signoff/vac_lane_credit/report.json \
	  POWER_TOP_REPORT=build/signoff/vac_top_credit/report.json \
	  POWER_BUMP_DEF=build/vac_top/floorplan.def

credit-bist-doc:
	$(MAKE) --no-print-directory bist-doc BIST_DIR=$(CREDIT)/bist_gate \
	  BIST_LANE_NETLIST=$(CREDIT_LANE)/final.v BIST_TOP_NETLIST=$(CREDIT_TOP)/final.v
