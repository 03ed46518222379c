# =============================================================================
# eco_source.mk : patched copy of the sources for the hash-off change
# =============================================================================

ECO_SRC     := build/eco/src
ECO_PATCHES := eco/hash_off_rtl.patch eco/hash_off_model.patch eco/hash_off_bench.patch
ECO_COPIED  := rtl sram tb tests model scripts design.json

.PHONY: eco-source eco-model-test eco-bench eco-bench-signoff eco-ci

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
# Functional checks of the copy
# -----------------------------------------------------------------------------
eco-model-test: eco-source
	$(PYTHON) $(ECO_SRC)/tests/test_model.py

eco-bench: eco-source
	$(ECO_SRC)/scripts/run_bench.sh

eco-bench-signoff: eco-source
	$(SIGNOFF) run signoff/vac_lane_hash_off.toml --only lock,design,bench,coverage,mutants \
	  --out $(CHECKS)/lane_hash_off_bench
	$(SIGNOFF) run signoff/vac_top_hash_off.toml --only lock,design,bench,coverage,mutants \
	  --out $(CHECKS)/top_hash_off_bench

eco-ci: eco-model-test eco-bench eco-bench-signoff
