# ==============================================================================
# flat.mk : flat timing across the tile and cluster levels
# ==============================================================================
SHELL                 := /bin/bash
FLOW_HOME             ?= /opt/orfs/flow
FLAT_OUT              ?= build/flat
FLAT_THREADS          ?= 2
FLAT_MODES            ?= func shift
FLAT_CORNERS          ?= SS FF

FLAT_TILE_NETLIST     ?= build/ope_tile/final.v
FLAT_CLUSTER_NETLIST  ?= build/ope_cluster/final.v
FLAT_CLUSTER_DB       ?= build/ope_cluster/final.odb
FLAT_TILE_SPEF_DIR    ?= build/ope_tile/views
FLAT_SDC_DIR          ?= constraints
# 1 writes placement estimates for a cluster database that is not routed.
# Every figure of such a run is reported as estimated and fails the check.
FLAT_ESTIMATE         ?= 0
# Sign-off folders and builds whose level slack the table sets beside the
# flat figures
FLAT_COMPARE          ?=

flat_tile_spef    = $(FLAT_TILE_SPEF_DIR)/ope_tile_$(1).spef
flat_cluster_spef = $(FLAT_OUT)/ope_cluster_$(1).spef
# OpenSTA leaves out the coupling capacitance at the port nodes of a SPEF
# read with -path: on tile-r21 one outer link output read 1.9 fF of its
# 5.0 fF. The sessions therefore read a copy with those couplings grounded.
flat_tile_read    = $(FLAT_OUT)/ope_tile_$(1)_grounded.spef

FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_CLUSTER_NETLIST) $(FLAT_CLUSTER_DB) \
              $(foreach corner,$(FLAT_CORNERS),$(call flat_tile_spef,$(corner))) \
              $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/ope_cluster_$(mode).sdc)

# The tile's library list is used where tile.mk is included, else the
# script's own list of the same files.
FLAT_ENV = FLAT_ROOT=$(CURDIR) \
           FLAT_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
           FLAT_THREADS=$(FLAT_THREADS) \
           FLAT_TILE_NETLIST=$(abspath $(FLAT_TILE_NETLIST)) \
           FLAT_CLUSTER_NETLIST=$(abspath $(FLAT_CLUSTER_NETLIST)) \
           FLAT_LIBS_SS="$(strip $(call tile_libs,SS))" \
           FLAT_LIBS_FF="$(strip $(call tile_libs,FF))"

FLAT_STA = sta -no_init -exit -threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-fault flat-inputs flat-timing-eco flat-sessions flat-compare \
        flat-sessions-eco flat-compare-eco

# ------------------------------------------------------------------------------
# Inputs and extraction
# ------------------------------------------------------------------------------
flat-inputs:
	@missing=0; for input in $(FLAT_INPUTS); do \
	    [ -f $$input ] || { echo "flat: missing input $$input"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(FLAT_OUT)/logs
	@echo "openroad scripts/flat_timing/extract.tcl > $(FLAT_OUT)/logs/extract.log"
	@$(FLAT_ENV) EXTRACT_DESIGN=ope_cluster EXTRACT_DB=$(abspath $(FLAT_CLUSTER_DB)) \
	    EXTRACT_OUT=$(abspath $(FLAT_OUT)) EXTRACT_CORNERS="$(FLAT_CORNERS)" EXTRACT_ESTIMATE=$(FLAT_ESTIMATE) \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/extract.tcl \
	    > $(FLAT_OUT)/logs/extract.log 2>&1 || { tail -5 $(FLAT_OUT)/logs/extract.log; exit 1; }
	@grep "^extract:" $(FLAT_OUT)/logs/extract.log
	@for corner in $(FLAT_CORNERS); do \
	    python3 scripts/flat_timing/ground_ports.py $(call flat_tile_spef,$$corner) \
	        $(FLAT_OUT)/ope_tile_$${corner}_grounded.spef || exit 1; \
	done

# ------------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ------------------------------------------------------------------------------
# A failed session leaves no summary, which the comparison reports as missing.
# flat-timing runs the sessions and the comparison; make signoff runs them
# as two steps, flat-sessions and flat-compare, so that the sessions need
# not wait for the sign-off runs whose figures the comparison reads.
define flat_sessions
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    echo "sta scripts/flat_timing/flat_timing.tcl ($$mode $$corner) > $(FLAT_OUT)/logs/flat_$${mode}_$$corner.log"; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(abspath $(FLAT_OUT)) \
	        FLAT_TILE_SPEF=$(abspath $(FLAT_OUT))/ope_tile_$${corner}_grounded.spef \
	        FLAT_CLUSTER_SPEF=$(abspath $(FLAT_OUT))/ope_cluster_$$corner.spef \
	        FLAT_SDC=$(abspath $(FLAT_SDC_DIR))/ope_cluster_$$mode.sdc \
	        $(FLAT_STA) scripts/flat_timing/flat_timing.tcl > $(FLAT_OUT)/logs/flat_$${mode}_$$corner.log 2>&1 || \
	        { grep "^flat: missing\|^Error" $(FLAT_OUT)/logs/flat_$${mode}_$$corner.log; status=1; }; \
	done; done
endef

flat_compare = python3 scripts/flat_timing/compare.py --flat $(FLAT_OUT) $(FLAT_COMPARE) \
	    --sessions "$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner)))" \
	    --out $(FLAT_OUT)/flat_timing.txt

flat-timing: flat-inputs
	@status=0; $(flat_sessions); \
	$(flat_compare) || status=1; \
	exit $$status

flat-sessions: flat-inputs
	@status=0; $(flat_sessions); \
	exit $$status

flat-compare:
	$(flat_compare)

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------
# A copy of the functional SDC with core_clk at 500 ps must fail on negative
# flat slack, with the period read as 500 and a setup WNS below that of the
# clean run where one exists.
FLAT_FAULT_OUT = $(FLAT_OUT)/fault

flat-timing-fault: flat-inputs
	@rm -rf $(FLAT_FAULT_OUT)
	@mkdir -p $(FLAT_FAULT_OUT)
	sed 's/-period 1000 /-period 500 /' $(FLAT_SDC_DIR)/ope_cluster_func.sdc > $(FLAT_FAULT_OUT)/ope_cluster_func.sdc
	@grep -q -- '-period 500 ' $(FLAT_FAULT_OUT)/ope_cluster_func.sdc || { echo "fault not planted in the SDC copy"; exit 1; }
	@echo "sta scripts/flat_timing/flat_timing.tcl (fault func SS) > $(FLAT_FAULT_OUT)/flat_func_SS.log"
	@$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(abspath $(FLAT_FAULT_OUT)) \
	    FLAT_TILE_SPEF=$(abspath $(call flat_tile_read,SS)) \
	    FLAT_CLUSTER_SPEF=$(abspath $(call flat_cluster_spef,SS)) \
	    FLAT_SDC=$(abspath $(FLAT_FAULT_OUT))/ope_cluster_func.sdc \
	    $(FLAT_STA) scripts/flat_timing/flat_timing.tcl > $(FLAT_FAULT_OUT)/flat_func_SS.log 2>&1 || \
	    { tail -5 $(FLAT_FAULT_OUT)/flat_func_SS.log; exit 1; }
	@python3 scripts/flat_timing/compare.py --flat $(FLAT_FAULT_OUT) --sessions func:SS \
	    --out $(FLAT_FAULT_OUT)/flat_timing.txt > $(FLAT_FAULT_OUT)/compare.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "planted fault passed flat timing"; exit 1; fi; \
	if [ $$(( status & 1 )) -eq 0 ]; then cat $(FLAT_FAULT_OUT)/compare.log; \
	    echo "planted fault failed for another reason"; exit 1; fi
	@summary=$(FLAT_FAULT_OUT)/func_SS/summary.txt; clean=$(FLAT_OUT)/func_SS/summary.txt; \
	period=$$(awk '$$1 == "period_core_clk" {print $$2}' $$summary); \
	fault_wns=$$(awk '$$1 == "setup_wns" {print $$2}' $$summary); \
	[ "$$period" = "500.0" ] || { echo "fault session read a period of $$period ps"; exit 1; }; \
	if [ -f $$clean ]; then \
	    clean_wns=$$(awk '$$1 == "setup_wns" {print $$2}' $$clean); \
	    awk -v fault=$$fault_wns -v clean=$$clean_wns 'BEGIN {exit !(fault < clean)}' || \
	        { echo "fault setup WNS $$fault_wns ps is not below the clean $$clean_wns ps"; exit 1; }; \
	    echo "planted fault caught: setup WNS $$fault_wns ps at 500 ps, clean run $$clean_wns ps"; \
	else \
	    echo "planted fault caught: setup WNS $$fault_wns ps at 500 ps, no clean run to compare"; \
	fi

# ------------------------------------------------------------------------------
# Flat timing after the ECO
# ------------------------------------------------------------------------------
# The ECO tile's netlist and extracted parasitics in all four places of the
# ECO top.
FLAT_ECO_VARS = FLAT_OUT=build/flat_eco \
    FLAT_TILE_NETLIST=build/tile_eco/final.v FLAT_TILE_SPEF_DIR=build/tile_eco/views \
    FLAT_CLUSTER_NETLIST=build/cluster_eco/final.v FLAT_CLUSTER_DB=build/cluster_eco/final.odb \
    FLAT_COMPARE="--tile-signoff ope_tile_eco --cluster-signoff ope_cluster_eco --tile-build build/tile_eco --cluster-build build/cluster_eco"

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(FLAT_ECO_VARS)

flat-sessions-eco:
	$(MAKE) --no-print-directory flat-sessions $(FLAT_ECO_VARS)

flat-compare-eco:
	$(MAKE) --no-print-directory flat-compare $(FLAT_ECO_VARS)
