# ============================================================================
# cluster.mk : cluster top through detailed placement
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
CLUSTER_BUILD   ?= build/ope_cluster
TILE_VIEWS      ?= build/ope_tile/views
CLUSTER_THREADS ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and would block the scan swap.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS     = $(abspath $(CLUSTER_BUILD))/orfs
CLUSTER_RESULTS  = $(CLUSTER_ORFS)/results/asap7/ope_cluster/base
CLUSTER_ENV      = CLUSTER_BUILD=$(abspath $(CLUSTER_BUILD)) \
                   TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                   CLUSTER_SDC=$(abspath constraints/ope_cluster_func.sdc) \
                   QT_QPA_PLATFORM=offscreen
CLUSTER_OPENROAD = $(CLUSTER_ENV) openroad -exit -no_init -no_splash -threads $(CLUSTER_THREADS)

CLUSTER_RTL      = $(wildcard rtl/*.sv)
# The tile's views step writes its Liberty files together with the LEF.
CLUSTER_VIEWS    = $(TILE_VIEWS)/ope_tile.lef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not on a touched file.
define cluster_stamp
	@mkdir -p $(@D)
	@cat $(1) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: cluster-stamps-force
cluster-stamps-force:

$(CLUSTER_BUILD)/stamps/synth: cluster-stamps-force
	$(call cluster_stamp,$(CLUSTER_RTL) constraints/ope_cluster_func.sdc flow/cluster/config.mk $(CLUSTER_VIEWS))

$(CLUSTER_BUILD)/stamps/floorplan: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/common/scan_insert.tcl)

$(CLUSTER_BUILD)/stamps/place: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/place.tcl flow/common/scan_insert.tcl constraints/ope_cluster_func.sdc $(CLUSTER_VIEWS))

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-clean

cluster-synth:     $(CLUSTER_BUILD)/1_synth.odb
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
cluster-place:     $(CLUSTER_BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/1_synth.odb: $(CLUSTER_BUILD)/stamps/synth $(CLUSTER_VIEWS)
	mkdir -p $(CLUSTER_BUILD)/synth $(CLUSTER_BUILD)/reports $(CLUSTER_BUILD)/logs
	rm -rf $(CLUSTER_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/cluster/config.mk) \
	    WORK_HOME=$(CLUSTER_ORFS) TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	    NUM_CORES=$(CLUSTER_THREADS) DONT_USE_CELLS='$(CLUSTER_DONT_USE)' synth
	cp $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_BUILD)/synth/ope_cluster.v
	cp $(CLUSTER_ORFS)/reports/asap7/ope_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/reports/synth_stat.txt
	cp $(CLUSTER_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Floorplan, pins and power grid
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/1_synth.odb $(CLUSTER_BUILD)/stamps/floorplan
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_1_floorplan.log flow/cluster/floorplan.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_2_pins.log flow/cluster/pins.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_3_pdn.log flow/cluster/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/2_floorplan.odb $(CLUSTER_BUILD)/stamps/place
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/3_place.log flow/cluster/place.tcl

cluster-clean:
	rm -rf $(CLUSTER_BUILD)
