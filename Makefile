# =============================================================================
# Makefile : Abancay-VAC build, checks and sign-off
# =============================================================================

include tools/tools.mk
include flow/lane.mk
include flow/lane_back.mk
include flow/top.mk
include flow/top_back.mk
include flow/checks.mk
include flow/bist.mk
include flow/power.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_source.mk
include flow/credit.mk
include flow/probes.mk

SIGNOFF   ?= signoff
# Sign-off runs of make signoff write their figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
export SIGNOFF_FLAGS
PYTHON    ?= python3
CHECKS    := build/checks
CELL_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all test ci model-test unit bench bench-signoff lane-ci lane-check top-ci \
        signoff handoff clean

all: handoff

# -----------------------------------------------------------------------------
# Functional checks
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) tests/test_model.py

unit:
	scripts/run_unit.sh

bench:
	scripts/run_bench.sh

# The lane's and the top's runs are independent, so they go side by side,
# and each log is shown once both have ended. Each run is pinned to THREADS
# cores (4 by default), so that its count does not follow the host.
define bench_checks
	@mkdir -p $(CHECKS)
	@$(SIGNOFF) run -j $(THREADS) $(1) --only lock,design,bench,coverage,mutants --out $(CHECKS)/$(2) > $(CHECKS)/$(2).log 2>&1 & first=$$!; \
	$(SIGNOFF) run -j $(THREADS) $(3) --only lock,design,bench,coverage,mutants --out $(CHECKS)/$(4) > $(CHECKS)/$(4).log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat $(CHECKS)/$(2).log $(CHECKS)/$(4).log; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]
endef

# The lane is tested where it stands, by the top's bench
bench-signoff:
	$(call bench_checks,signoff/vac_lane.toml,lane_bench,signoff/vac_top.toml,top_bench)

# -----------------------------------------------------------------------------
# Placement checks
# -----------------------------------------------------------------------------
# The lane goes through placement, its last netlist is proved equal to the
# RTL, and the early sign-off judges its constraints and taps.
lane-check: $(LANE)/placed.def
	$(PYTHON) scripts/check_floorplan.py lane $< --settings flow/lane.mk \
	  $(foreach lef,$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef,--lef $(lef))

lane-ci: lane-placed lane-check lane-equiv
	$(SIGNOFF) run signoff/vac_lane.toml --early $(LANE)/placed.def --out $(CHECKS)/lane_early

# The top is placed against an abstract of the placed lane, which needs no
# routed lane, so paths into the lanes go untimed here.
TOP_CI := build/vac_top_ci

top-ci: lane-placed
	$(MAKE) TOP=$(TOP_CI) $(foreach corner,SS TT FF,$(TOP_CI)/lane_placed/vac_lane_$(corner).lib) \
	  $(TOP_CI)/lane_placed/vac_lane.lef
	$(MAKE) TOP=$(TOP_CI) LANE_VIEWS=$(TOP_CI)/lane_placed top-placed top-check top-early

ci: model-test power-test unit bench bench-signoff eco-ci lane-ci top-ci

test: ci

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------
# Every level from RTL to GDS (release 2.0), each level's whole sign-off, the
# packer credit change of release 2.1 on both levels with its sign-off, then
# the project's own checks on the routed design of each release. The top's
# make starts after the lane's views exist, because it takes their Liberty by
# wildcard.
signoff:
	$(MAKE) lane-signoff lane-views
	$(MAKE) top-signoff
	$(MAKE) credit-signoff
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) credit-checks || status=1; \
	exit $$status

# Views of both levels for integration, each read back by its consumer
handoff: handoff-views handoff-readback handoff-figures

clean:
	rm -rf build/vac_lane build/vac_top build/vac_top_ci build/bench build/unit build/checks build/signoff \
	  build/handoff build/bist_gate build/eco

# -----------------------------------------------------------------------------
# README picture
# -----------------------------------------------------------------------------
README_DEF ?= $(TOP)/final.def

doc/images/vac_top.png: $(README_DEF) flow/top_image.tcl
	@mkdir -p doc/images
	TOP_CELL_LEFS="$(CELL_LEFS)" \
	TOP_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(LANE_LEF))" \
	TOP_IMAGE_DEF=$(abspath $<) TOP_IMAGE_PNG=$(abspath $@) TOP_IMAGE_RESOLUTION=0.5 \
	  $(PICTURE) flow/top_image.tcl > $(TOP_LOGS)/readme_image.log 2>&1
