# ============================================================================
# ir.mk : bump feed points for the cluster IR analysis
# ============================================================================

CLUSTER_BUILD ?= build/ope_cluster
IR_DATABASE    = $(CLUSTER_BUILD)/2_floorplan.odb
IR_SOURCES     = $(CLUSTER_BUILD)/reports/power_sources.toml
IR_CONFIG     ?= signoff/ope_cluster.toml
IR_BUMPS       = openroad -python -no_init -no_splash -exit flow/cluster/bumps.py

.PHONY: ir-sources check-ir-sources

ir-sources: $(IR_SOURCES)

$(IR_SOURCES): $(IR_DATABASE) flow/cluster/bumps.py
	mkdir -p $(@D)
	$(IR_BUMPS) $(IR_DATABASE) --output $@

# The configuration holds a pasted copy of the table, so it is compared with
# one generated afresh from the floorplan on every call.
check-ir-sources: $(IR_DATABASE)
	mkdir -p $(dir $(IR_SOURCES))
	$(IR_BUMPS) $(IR_DATABASE) --output $(IR_SOURCES) --check $(IR_CONFIG)
