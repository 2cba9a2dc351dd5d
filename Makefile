# ==============================================================================
# Makefile : build, check and sign off the outer-product cluster
# ==============================================================================
SHELL       := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
# Every flow step runs on this many threads, on any machine, because the
# placer, the router and repair give other results on another count.
override THREADS := 8
SIGNOFF_JOBS ?= 6

.PHONY: all model bench mutants early check-floorplan check-floorplan-cluster check-floorplan-faults \
        check-floorplan-final check-scan-final ci ci-verify ci-flow signoff signoff-tile signoff-cluster \
        signoff-tile-eco signoff-cluster-eco clean

all: tile-place cluster-place

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------
include model/model.mk

# ------------------------------------------------------------------------------
# Implementation flows
# ------------------------------------------------------------------------------
include flow/tile/tile.mk
include flow/cluster/cluster.mk
include flow/tile_eco/tile_eco.mk
include flow/cluster_eco/cluster_eco.mk flow/handoff.mk scripts/handoff_check/handoff_check.mk
include flow/hold_survey/hold_survey.mk

# ------------------------------------------------------------------------------
# Own checks: four-state reset and scan flush
# ------------------------------------------------------------------------------
include scripts/checks.mk
include flow/cluster/ir.mk
include scripts/flat_timing/flat.mk
include scripts/view_check/view_check.mk
include eco/eco.mk
include tb/formal/formal.mk

# ------------------------------------------------------------------------------
# Testbench through the sign-off command
# ------------------------------------------------------------------------------
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)

bench:
	$(SIGNOFF_RUN) signoff/ope_cluster.toml --only lock,design,bench,coverage --out build/signoff/bench_cluster
	$(SIGNOFF_RUN) signoff/ope_tile.toml --only lock,design,bench,coverage --out build/signoff/bench_tile

mutants:
	$(SIGNOFF_RUN) signoff/ope_cluster.toml --only mutants --out build/signoff/mutants_cluster
	$(SIGNOFF_RUN) signoff/ope_tile.toml --only mutants --out build/signoff/mutants_tile

# ------------------------------------------------------------------------------
# Early constraint checks and floorplan targets
# ------------------------------------------------------------------------------
early: tile-place cluster-synth
	$(SIGNOFF_RUN) signoff/ope_tile.toml --early build/ope_tile/3_3_place.odb --out build/signoff/early_tile
	$(SIGNOFF_RUN) signoff/ope_cluster.toml --early build/ope_cluster/synth/ope_cluster.v --out build/signoff/early_cluster

FLOORPLAN_CHECK = openroad -python -no_init -exit scripts/check_floorplan.py

check-floorplan: tile-place
	$(FLOORPLAN_CHECK) --level ope_tile --stage floorplan --db build/ope_tile/2_floorplan.odb
	$(FLOORPLAN_CHECK) --level ope_tile --db build/ope_tile/3_3_place.odb --flow flow/tile/place.tcl

check-floorplan-cluster: cluster-place
	$(FLOORPLAN_CHECK) --level ope_cluster --db build/ope_cluster/3_place.odb --flow flow/cluster/place.tcl

# Each planted fault must make the check fail with its own message
FLOORPLAN_FAULTS = bank_orient:"is R0, expected MY" \
                   pin_north:"on the north edge" \
                   chain_cut:"does not end at scan_out" \
                   slvt_share:"SLVT share" \
                   wire_above:"above the top signal layer" \
                   spare_unfixed:"expected FIXED" \
                   spare_on_chain:"is not tied within its group" \
                   spare_column:"fewer than 4 groups"

check-floorplan-faults: tile-place
	openroad -python -no_init -exit tests/cases/floorplan_faults.py build/ope_tile/3_3_place.odb build/tests/floorplan
	@for fault in $(FLOORPLAN_FAULTS); do \
	    name=$${fault%%:*}; expected=$${fault#*:}; \
	    if $(FLOORPLAN_CHECK) --level ope_tile --db build/tests/floorplan/$$name.odb > build/tests/floorplan/$$name.log 2>&1; then \
	        echo "planted fault $$name passed the floorplan check"; exit 1; \
	    fi; \
	    grep -q "$$expected" build/tests/floorplan/$$name.log || { echo "planted fault $$name failed for another reason"; exit 1; }; \
	    echo "planted fault $$name caught"; \
	done
	@sed '/set_global_routing_layer_adjustment M8 1.0/d' flow/cluster/place.tcl > build/tests/floorplan/place_m8_open.tcl
	@if $(FLOORPLAN_CHECK) --level ope_cluster --stage floorplan --db build/tests/floorplan/slvt_share.odb \
	        --flow build/tests/floorplan/place_m8_open.tcl > build/tests/floorplan/place_m8_open.log 2>&1; then \
	    echo "planted fault place_m8_open passed the floorplan check"; exit 1; \
	fi
	@grep -q "routes signals up to M8, expected M7" build/tests/floorplan/place_m8_open.log || \
	    { echo "planted fault place_m8_open failed for another reason"; exit 1; }
	@echo "planted fault place_m8_open caught"

# ------------------------------------------------------------------------------
# Continuous integration and full sign-off
# ------------------------------------------------------------------------------
# The bench and the flow run side by side, each in order within itself
ci:
	$(MAKE) -j2 ci-verify ci-flow

ci-verify:
	$(MAKE) -j1 model check-reset bench eco-bench mutants prove-readout

ci-flow:
	$(MAKE) -j1 early check-floorplan check-floorplan-faults check-scan-tile check-scan-fault

# make signoff builds both levels to GDS, the top on views of the routed
# tile, then runs every own check and the sign-off command at both levels,
# the ECO on the frozen databases (the tile's round on its routed database,
# the top's on the ECO tile's views), their sign-off runs, flat timing over
# both levels, frozen and after the ECO, and the check of each level's
# Liberty views against flat timing, with their planted faults
# (scripts/view_check, scripts/flat_timing). scripts/signoff_steps.mk gives
# the steps and what each reads; up to SIGNOFF_PARALLEL of them run side by
# side, each flow step on its pinned threads. Each step runs even when an
# earlier one fails, and the target fails at the end if any did. Each
# step's output goes to build/signoff_steps/NAME.log.
SIGNOFF_STEP_LOGS := build/signoff_steps
SIGNOFF_PARALLEL  ?= 6

signoff:
	@rm -rf $(SIGNOFF_STEP_LOGS); mkdir -p $(SIGNOFF_STEP_LOGS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) -f scripts/signoff_steps.mk SIGNOFF_STEP_LOGS=$(SIGNOFF_STEP_LOGS)
	@steps=$$($(MAKE) --no-print-directory -s -f scripts/signoff_steps.mk print-steps); \
	failed=""; for step in $$steps; do \
	    grep -q ": pass," $(SIGNOFF_STEP_LOGS)/$$step.result 2>/dev/null || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed in:$$failed"; exit 1; fi; \
	echo "make signoff passed every step"

check-floorplan-final:
	$(FLOORPLAN_CHECK) --level ope_tile --db build/ope_tile/final.odb
	$(FLOORPLAN_CHECK) --level ope_cluster --db build/ope_cluster/final.odb

check-scan-final:
	$(SCAN_CHECK) --level ope_tile --odb build/ope_tile/final.odb --out $(CHECKS_OUT)/scan_tile_final
	$(SCAN_CHECK) --level ope_cluster --odb build/ope_cluster/final.odb --tile-odb build/ope_tile/final.odb --out $(CHECKS_OUT)/scan_cluster_final

# make signoff SIGNOFF_RECORD=1 renews each level's rows of runs/signoff.csv
# from its sign-off run, to be committed after a change that moves them.
SIGNOFF_RECORD_FLAG = $(if $(SIGNOFF_RECORD),--record)

signoff-tile:
	$(SIGNOFF_RUN) signoff/ope_tile.toml $(SIGNOFF_RECORD_FLAG) --out build/signoff/ope_tile

signoff-cluster:
	$(SIGNOFF_RUN) signoff/ope_cluster.toml $(SIGNOFF_RECORD_FLAG) --out build/signoff/ope_cluster

signoff-tile-eco: eco-src
	$(SIGNOFF_RUN) signoff/ope_tile_eco.toml $(SIGNOFF_RECORD_FLAG) --out build/signoff/ope_tile_eco

signoff-cluster-eco: eco-src
	$(SIGNOFF_RUN) signoff/ope_cluster_eco.toml $(SIGNOFF_RECORD_FLAG) --out build/signoff/ope_cluster_eco

clean:
	rm -rf build/*
