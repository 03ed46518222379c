# =============================================================================
# hash_off.mk : release 1.3, hash off as a metal-only change
# =============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON   ?= python3
SIGNOFF  ?= signoff

HASH_OFF      := build/eco
HASH_OFF_LANE := $(HASH_OFF)/vac_lane
HASH_OFF_TOP  := $(HASH_OFF)/vac_top
HASH_OFF_LANE_VIEWS := $(HASH_OFF_LANE)/views

# -----------------------------------------------------------------------------
# Release 1.2 base
# -----------------------------------------------------------------------------
# sha256 of each level's routed DEF in release 1.2 at THREADS=8, the same in
# two builds from a clean checkout (runs/18). The change starts only from a
# base with these digests.
BASE_THREADS     := 8
BASE_LANE_SHA256 := 76001bd834e7b08256cc5ab68c6f290d0611c332a7089c05fd0cc0fc0696f3a1
BASE_TOP_SHA256  := 191b7aba632fb629f939ff7fa9fcdb4cceb6937a6427965405f071033583ce09

# -----------------------------------------------------------------------------
# Patched RTL, synthesized
# -----------------------------------------------------------------------------
# The synthesized patched RTL is the reference of the equivalence check. The
# top's copy is synthesized against the changed lane's slow view.
HASH_OFF_LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/vac_lane_hash_off.json"))["files"]))')
HASH_OFF_TOP_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/vac_top_hash_off.json"))["files"]))')

$(HASH_OFF_LANE)/synth/synth.v: $(ECO_SRC_STAMP) $(LANE_CONSTRAINTS) tools/synth.tcl flow/kit.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=vac_lane SYNTH_RTL="$(HASH_OFF_LANE_RTL)" SYNTH_SDC="$(LANE_SDC)" SYNTH_MACROS="$(LANE_MACROS)" \
	  SYNTH_OUT=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1

$(HASH_OFF_TOP)/synth/synth.v: $(ECO_SRC_STAMP) $(TOP_CONSTRAINTS) tools/synth.tcl flow/kit.tcl \
                               $(HASH_OFF_LANE_VIEWS)/vac_lane_SS.lib
	@mkdir -p $(@D)
	SYNTH_TOP=vac_top SYNTH_RTL="$(HASH_OFF_TOP_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_MACROS="$(TOP_MACROS)" \
	  SYNTH_BLACKBOX=vac_lane SYNTH_BLOCK_LIBS=$(HASH_OFF_LANE_VIEWS)/vac_lane_SS.lib \
	  SYNTH_OUT=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Start digests
# -----------------------------------------------------------------------------
# Each change checks its base's digest first. Its own make is told that the
# base files are up to date (-o), so that no rule of the base build can
# remake them, for instance against the changed lane's views.
HASH_OFF_KEEP_BASE = $(foreach level,vac_lane vac_top,$(foreach file,final.odb final.def final.v final.spef final.gds,-o build/$(level)/$(file)))

define check_base
	@digest=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$digest" != "$(2)" ]; then echo "$(1) is not the release 1.2 base (built at THREADS=$(BASE_THREADS)): $$digest"; exit 1; fi; \
	echo "$(1): release 1.2 base, sha256 $$digest"
endef

# -----------------------------------------------------------------------------
# Metal-only change of each level
# -----------------------------------------------------------------------------
# The route of the changed nets keeps to M2 to M4, where every net that the
# tables touch already lies, so that M5 and above stay as in the base.
HASH_OFF_LAYERS := M2-M4

.PHONY: hash-off-lane hash-off-top hash-off hash-off-signoff hash-off-checks

hash-off-lane:
	$(call check_base,build/vac_lane/final.def,$(BASE_LANE_SHA256))
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_BASE) eco ECO_LEVEL=lane ECO_IN=build/vac_lane/final.odb \
	  ECO_EDIT=flow/eco_apply.tcl ECO_TABLE=eco/vac_lane_hash_off.tsv ECO_OUT=$(HASH_OFF_LANE) \
	  ECO_LAYERS=$(HASH_OFF_LAYERS)
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_BASE) $(HASH_OFF_LANE)/final.gds $(HASH_OFF_LANE_VIEWS)/vac_lane.lef \
	  $(HASH_OFF_LANE_VIEWS)/vac_lane.gds $(foreach corner,SS TT FF,$(HASH_OFF_LANE_VIEWS)/vac_lane_$(corner).lib)

# The top is changed and timed with the changed lane's views, which the base
# build never reads.
hash-off-top: hash-off-lane
	$(call check_base,build/vac_top/final.def,$(BASE_TOP_SHA256))
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_BASE) eco ECO_LEVEL=top ECO_IN=build/vac_top/final.odb \
	  ECO_EDIT=flow/eco_apply.tcl ECO_TABLE=eco/vac_top_hash_off.tsv ECO_OUT=$(HASH_OFF_TOP) \
	  ECO_LAYERS=$(HASH_OFF_LAYERS) LANE_VIEWS=$(HASH_OFF_LANE_VIEWS)
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_BASE) $(HASH_OFF_TOP)/final.gds LANE_VIEWS=$(HASH_OFF_LANE_VIEWS)
	$(call check_base,build/vac_lane/final.def,$(BASE_LANE_SHA256))
	$(call check_base,build/vac_top/final.def,$(BASE_TOP_SHA256))

hash-off: hash-off-top $(HASH_OFF_LANE)/synth/synth.v $(HASH_OFF_TOP)/synth/synth.v

$(HASH_OFF_LANE)/final.gds: $(HASH_OFF_LANE)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) \
	  $(foreach gds,$(LANE_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(HASH_OFF_LANE)/logs/gds.log 2>&1

$(HASH_OFF_TOP)/final.gds: $(HASH_OFF_TOP)/final.def $(HASH_OFF_LANE_VIEWS)/vac_lane.gds scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(HASH_OFF_TOP)/logs/gds.log 2>&1

# Views of the changed lane, each corner in a session of its own
$(HASH_OFF_LANE_VIEWS)/vac_lane_%.lib: $(HASH_OFF_LANE)/final.odb $(LANE_VIEW_SDC) flow/views.tcl
	@mkdir -p $(@D)
	$(LANE_STAGE_ENV) SDC=$(LANE_VIEW_SDC) IN_DB=$< SPEF=$(HASH_OFF_LANE)/final.spef VIEWS=$(@D) \
	  VIEW_CORNER=$* WRITE_ABSTRACT=$(if $(filter SS,$*),1,0) \
	  $(LAYOUT) flow/views.tcl > $(HASH_OFF_LANE)/logs/views_$*.log 2>&1

$(HASH_OFF_LANE_VIEWS)/vac_lane.lef: $(HASH_OFF_LANE_VIEWS)/vac_lane_SS.lib

$(HASH_OFF_LANE_VIEWS)/vac_lane.gds: $(HASH_OFF_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Sign-off and own checks of the changed levels
# -----------------------------------------------------------------------------
hash-off-signoff: hash-off
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_lane_hash_off.toml --out build/signoff/vac_lane_hash_off
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_top_hash_off.toml --out build/signoff/vac_top_hash_off

hash-off-checks: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks CHECK_LANE=$(HASH_OFF_LANE) CHECK_TOP=$(HASH_OFF_TOP) \
	  CHECK_DESIGN=eco/vac_top_hash_off.json \
	  CHECK_LANE_VIEWS=$(HASH_OFF_LANE_VIEWS) CHECK_LANE_CHAINS=build/vac_lane/reports/scan_chains.txt \
	  CHECK_TOP_CHAINS=build/vac_top/reports/scan_chains.txt \
	  CHECK_LANE_REPORT=build/signoff/vac_lane_hash_off/report.json \
	  CHECK_TOP_REPORT=build/signoff/vac_top_hash_off/report.json \
	  BIST_LANE_NETLIST=$(HASH_OFF_LANE)/final.v BIST_TOP_NETLIST=$(HASH_OFF_TOP)/final.v \
	  BIST_DIR=$(HASH_OFF)/bist_gate OWN_CHECKS_DIR=build/checks/hash_off

# -----------------------------------------------------------------------------
# Hand-off, drop maps and BIST results of the changed levels
# -----------------------------------------------------------------------------
# The base and the changed databases are only read here.
HASH_OFF_KEEP_CHANGED = $(HASH_OFF_KEEP_BASE) \
  $(foreach level,$(HASH_OFF_LANE) $(HASH_OFF_TOP),$(foreach file,final.odb final.def final.v final.spef final.gds,-o $(level)/$(file))) \
  $(foreach view,vac_lane.lef vac_lane.gds vac_lane_SS.lib vac_lane_TT.lib vac_lane_FF.lib,-o $(HASH_OFF_LANE_VIEWS)/$(view))

.PHONY: hash-off-handoff hash-off-power-maps hash-off-bist-doc

hash-off-handoff:
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_CHANGED) handoff HANDOFF=build/handoff_hash_off \
	  LANE=$(HASH_OFF_LANE) TOP=$(HASH_OFF_TOP) LANE_VIEWS=$(HASH_OFF_LANE_VIEWS)

hash-off-power-maps:
	$(MAKE) --no-print-directory $(HASH_OFF_KEEP_CHANGED) power-maps POWER_LANE=$(HASH_OFF_LANE) POWER_TOP=$(HASH_OFF_TOP) \
	  POWER_LANE_REPORT=build/signoff/vac_lane_hash_off/report.json \
	  POWER_TOP_REPORT=build/signoff/vac_top_hash_off/report.json \
	  POWER_BUMP_DEF=build/vac_top/floorplan.def

hash-off-bist-doc:
	$(MAKE) --no-print-directory bist-doc BIST_DIR=$(HASH_OFF)/bist_gate
