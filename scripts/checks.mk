# ==============================================================================
# checks.mk : reset check, scan flush and n-well taps
# ==============================================================================
SHELL        := /bin/bash
CHECKS_OUT   := $(CURDIR)/build/checks
RESET_CHECK  := python3 scripts/reset_check/run_reset_check.py
SCAN_CHECK   := python3 scripts/scan_check/run_scan_check.py
SCAN_TILE_DB := build/ope_tile/3_3_place.odb

# Databases that the scan flush reads. Leave this empty to check the
# databases already built without running the flows first.
SCAN_NEEDS   ?= tile-place cluster-place

.PHONY: check-reset check-scan check-scan-tile check-scan-cluster check-scan-fault

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
check-reset:
	$(RESET_CHECK) --out $(CHECKS_OUT)/reset
	@rm -rf $(CHECKS_OUT)/reset_fault
	@mkdir -p $(CHECKS_OUT)/reset_fault
	@cp -r rtl $(CHECKS_OUT)/reset_fault/
	cd $(CHECKS_OUT)/reset_fault && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/tests/cases/reset_fault.patch
	@if $(RESET_CHECK) --source $(CHECKS_OUT)/reset_fault --out $(CHECKS_OUT)/reset_fault/sim \
	        > $(CHECKS_OUT)/reset_fault/check.log 2>&1; then \
	    cat $(CHECKS_OUT)/reset_fault/check.log; \
	    echo "planted reset fault passed the reset check"; exit 1; \
	fi
	@grep "unknown in" $(CHECKS_OUT)/reset_fault/check.log || \
	    { cat $(CHECKS_OUT)/reset_fault/check.log; echo "planted reset fault failed for another reason"; exit 1; }
	@echo "planted reset fault caught"

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
check-scan: check-scan-tile check-scan-fault check-scan-cluster

check-scan-tile: $(filter tile-place,$(SCAN_NEEDS))
	$(SCAN_CHECK) --level ope_tile --out $(CHECKS_OUT)/scan_tile

check-scan-cluster: $(SCAN_NEEDS)
	$(SCAN_CHECK) --level ope_cluster --out $(CHECKS_OUT)/scan_cluster

# The broken chain must be reported as one flop short
check-scan-fault: $(filter tile-place,$(SCAN_NEEDS))
	@mkdir -p $(CHECKS_OUT)/scan_fault
	SCAN_FAULT_IN=$(CURDIR)/$(SCAN_TILE_DB) SCAN_FAULT_OUT=$(CHECKS_OUT)/scan_fault/ope_tile_fault.odb \
	    openroad -no_init -exit -threads 2 tests/cases/scan_fault.tcl > $(CHECKS_OUT)/scan_fault/fault.log 2>&1 || \
	    { cat $(CHECKS_OUT)/scan_fault/fault.log; exit 1; }
	@grep "scan fault:" $(CHECKS_OUT)/scan_fault/fault.log
	@if $(SCAN_CHECK) --level ope_tile --odb $(CHECKS_OUT)/scan_fault/ope_tile_fault.odb \
	        --out $(CHECKS_OUT)/scan_fault/run > $(CHECKS_OUT)/scan_fault/check.log 2>&1; then \
	    cat $(CHECKS_OUT)/scan_fault/check.log; \
	    echo "planted scan fault passed the scan check"; exit 1; \
	fi
	@grep -E "chain  1  expected length [0-9]+ unchanged, found length [0-9]+ inverted" $(CHECKS_OUT)/scan_fault/check.log || \
	    { cat $(CHECKS_OUT)/scan_fault/check.log; echo "planted scan fault failed for another reason"; exit 1; }
	@echo "planted scan fault caught"

# ------------------------------------------------------------------------------
# N-well taps
# ------------------------------------------------------------------------------
WELL_PYTHON      ?= $(or $(PYTHON_EXE),python3)
WELL_CHECK       := $(WELL_PYTHON) scripts/well_check/check_wells.py
WELL_TILE_GDS    ?= build/ope_tile/final.gds
WELL_CLUSTER_GDS ?= build/ope_cluster/final.gds
WELL_FAULT_OUT   := $(CHECKS_OUT)/wells_fault

# Layouts that the well check reads. Leave this empty to check the GDS files
# already streamed without running the flows first.
WELL_NEEDS       ?= tile-final cluster-final

.PHONY: check-wells check-wells-tile check-wells-cluster check-wells-fault

check-wells: check-wells-tile check-wells-cluster check-wells-fault

check-wells-tile: $(filter tile-final,$(WELL_NEEDS))
	$(WELL_CHECK) $(WELL_TILE_GDS) --top ope_tile --report $(CHECKS_OUT)/wells_tile/report.txt

check-wells-cluster: $(WELL_NEEDS)
	$(WELL_CHECK) $(WELL_CLUSTER_GDS) --top ope_cluster --report $(CHECKS_OUT)/wells_cluster/report.txt

# The lowest n-well of the tile must be the only one reported
check-wells-fault: $(filter tile-final,$(WELL_NEEDS))
	@rm -rf $(WELL_FAULT_OUT)
	@mkdir -p $(WELL_FAULT_OUT)
	$(WELL_PYTHON) tests/cases/wells_fault.py $(WELL_TILE_GDS) $(WELL_FAULT_OUT) > $(WELL_FAULT_OUT)/fault.log 2>&1 || \
	    { cat $(WELL_FAULT_OUT)/fault.log; exit 1; }
	@grep "wells fault:" $(WELL_FAULT_OUT)/fault.log
	@if $(WELL_CHECK) $(WELL_FAULT_OUT)/ope_tile_fault.gds --top ope_tile \
	        --report $(WELL_FAULT_OUT)/report.txt > $(WELL_FAULT_OUT)/check.log 2>&1; then \
	    cat $(WELL_FAULT_OUT)/check.log; \
	    echo "planted wells fault passed the well check"; exit 1; \
	fi
	@while IFS= read -r line; do \
	    grep -qsxF -- "$$line" $(WELL_FAULT_OUT)/report.txt || \
	        { cat $(WELL_FAULT_OUT)/check.log; echo "planted wells fault failed for another reason"; exit 1; }; \
	done < $(WELL_FAULT_OUT)/expected.txt
	@grep "wells: no tap" $(WELL_FAULT_OUT)/report.txt
	@echo "planted wells fault caught"
