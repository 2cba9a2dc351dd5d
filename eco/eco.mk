# ==============================================================================
# eco.mk : patched ECO sources and their testbench runs
# ==============================================================================

.PHONY: eco-src eco-bench eco-metal-src eco-metal-bench

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/rtl_*.patch)) $(sort $(wildcard eco/tb_*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv tb/*.sv) design.json $(wildcard designs/*.json)
ECO_LIST    := build/eco/patches.txt

# The metal-only ECO is made on the routed ECO tile, so its copy takes the
# rounding patches first. Its own patches live in eco/metal, out of reach of
# the wildcards above.
ECO_METAL_SRC     := build/eco_metal/src
ECO_METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/rtl_*.patch)) $(sort $(wildcard eco/metal/tb_*.patch))
ECO_METAL_LIST    := build/eco_metal/patches.txt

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
# Patched copy of the metal-only ECO
# ------------------------------------------------------------------------------
eco-metal-src: $(ECO_METAL_SRC)/.patched

$(ECO_METAL_LIST): FORCE_ECO_LIST
	@mkdir -p $(@D)
	@echo '$(ECO_METAL_PATCHES)' | cmp -s - $@ || echo '$(ECO_METAL_PATCHES)' > $@

$(ECO_METAL_SRC)/.patched: $(ECO_INPUTS) $(ECO_METAL_PATCHES) $(ECO_METAL_LIST) eco/eco.mk
	rm -rf $(ECO_METAL_SRC)
	mkdir -p $(ECO_METAL_SRC)/designs
	cp -r rtl tb design.json $(ECO_METAL_SRC)/
	cp designs/*.json $(ECO_METAL_SRC)/designs/
	@for file in $(ECO_METAL_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_METAL_SRC) < $$file || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Testbench of both ECO levels
# ------------------------------------------------------------------------------
eco-bench: eco-src
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_cluster_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_bench_cluster
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_tile_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_bench_tile

# ------------------------------------------------------------------------------
# Testbench of both metal-only ECO levels
# ------------------------------------------------------------------------------
eco-metal-bench: eco-metal-src
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_cluster_metal_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_metal_bench_cluster
	signoff run -j $(SIGNOFF_JOBS) signoff/ope_tile_metal_eco.toml --only lock,design,bench,coverage --out build/signoff/eco_metal_bench_tile
