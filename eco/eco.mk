# ==============================================================================
# eco.mk : patched ECO sources and their testbench runs
# ==============================================================================

.PHONY: eco-src eco-bench

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/rtl_*.patch)) $(sort $(wildcard eco/tb_*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv tb/*.sv) design.json $(wildcard designs/*.json)
ECO_LIST    := build/eco/patches.txt

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
eco-src: $(ECO_SRC)/.patched

# The list changes only when a patch is added or removed, so a removed patch
# also rebuilds the copy.
$(ECO_LIST): FORCE_ECO_LIST
	@mkdir -p $(@D)
	@echo '$(ECO_PATCHES)' | cmp -s - $@ || echo '$(ECO_PATCHES)' > $@

FORCE_ECO_LIST:

# Each build starts from a fresh copy, so a patch never meets its own output.
$(ECO_SRC)/.patched: $(ECO_INPUTS) $(ECO_PATCHES) $(ECO_LIST) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb design.json $(ECO_SRC)/
	cp designs/*.json $(ECO_SRC)/designs/
	@for file in $(ECO_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Testbench of both ECO levels
# ------------------------------------------------------------------------------
eco-bench: eco-src
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_cluster_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_bench_cluster
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_tile_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_bench_tile
