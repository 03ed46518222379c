# =============================================================================
# eco_source.mk : patched copy of the sources for a metal-only change
# =============================================================================

ECO_SRC     := build/eco/src
ECO_PATCHES := eco/credit_rtl.patch eco/credit_test.patch
ECO_COPIED  := rtl sram tb tests model scripts design.json

.PHONY: eco-source eco-unit eco-unit-base eco-bench eco-bench-signoff eco-ci

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The copy is made anew from the tree whenever a patch or a copied file
# changes. A patch that needs any fuzz, or was already applied, stops the
# build.
ECO_SRC_STAMP := $(ECO_SRC)/.patched

$(ECO_SRC_STAMP): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	    -d $(ECO_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

eco-source: $(ECO_SRC_STAMP)

# -----------------------------------------------------------------------------
# Design files of the copy
# -----------------------------------------------------------------------------
# Sign-off reads each level's design file of the copy, whose source paths
# lead into it.
ECO_DESIGNS := $(ECO_SRC)/vac_lane.json $(ECO_SRC)/vac_top.json

$(ECO_SRC)/vac_lane.json: designs/vac_lane.json scripts/eco_design.py $(ECO_SRC_STAMP)
	$(PYTHON) scripts/eco_design.py $< $(ECO_SRC) $(ECO_COPIED) > $@

$(ECO_SRC)/vac_top.json: design.json scripts/eco_design.py $(ECO_SRC_STAMP)
	$(PYTHON) scripts/eco_design.py $< $(ECO_SRC) $(ECO_COPIED) > $@

# -----------------------------------------------------------------------------
# Functional checks of the copy
# -----------------------------------------------------------------------------
# The lane's credit bench must fail on the unpatched RTL at both FIFO depths,
# the top's drain bench must fail on it too, and every other unit bench pass,
# which shows that both see the defect that the change mends.
ECO_BASE_SRC := build/eco/src_base

eco-unit: eco-source
	$(ECO_SRC)/scripts/run_unit.sh

eco-unit-base: eco-source
	rm -rf $(ECO_BASE_SRC)
	cp -r $(ECO_SRC) $(ECO_BASE_SRC)
	cp rtl/*.sv $(ECO_BASE_SRC)/rtl/
	@if $(ECO_BASE_SRC)/scripts/run_unit.sh > $(ECO_BASE_SRC)/unit.log 2>&1; then 	  cat $(ECO_BASE_SRC)/unit.log; echo "the unit benches pass on the unpatched RTL"; exit 1; fi
	@cat $(ECO_BASE_SRC)/unit.log
	@if grep '^FAIL' $(ECO_BASE_SRC)/unit.log | grep -v '^FAIL vac_lane_credit_tb\|^FAIL vac_top_drain_tb'; then \
	  echo "a bench other than the credit and drain benches fails on the unpatched RTL"; exit 1; fi
	@test "$$(grep -c '^FAIL vac_lane_credit_tb' $(ECO_BASE_SRC)/unit.log)" -eq 2 || \
	  { echo "the credit bench does not fail at both FIFO depths on the unpatched RTL"; exit 1; }
	@test "$$(grep -c '^FAIL vac_top_drain_tb' $(ECO_BASE_SRC)/unit.log)" -eq 1 || \
	  { echo "the drain bench does not fail on the unpatched RTL"; exit 1; }

eco-bench: eco-source
	$(ECO_SRC)/scripts/run_bench.sh

eco-bench-signoff: eco-source $(ECO_DESIGNS)
	$(call bench_checks,signoff/vac_lane_credit.toml,lane_credit_bench,signoff/vac_top_credit.toml,top_credit_bench)

eco-ci: eco-unit eco-unit-base eco-bench eco-bench-signoff
