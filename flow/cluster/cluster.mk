# ============================================================================
# cluster.mk : cluster top from synthesis to GDS
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
CLUSTER_BUILD   ?= build/ope_cluster
TILE_VIEWS      ?= build/ope_tile/views
CLUSTER_THREADS := $(THREADS)
# Empty reads the tile's insertion from its views. Views of a tile placed
# without a tree need 0 here.
CLUSTER_TILE_INSERTION ?=
# The tile's tap master (the first of its Vt flavours, as in
# flow/tile/floorplan.tcl), placed at the top too.
CLUSTER_TAP_MASTER := TAPCELL_ASAP7_75t_$(subst VT,,$(firstword $(TILE_VT)))
# Spare cells take the same flavour as the tile's.
CLUSTER_SPARE_FLAVOUR := $(subst VT,,$(firstword $(TILE_VT)))
# 0 skips the repair at global route, for a trial top whose slack is not met.
CLUSTER_GRT_REPAIR     ?= 1

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and would block the scan swap.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS     = $(abspath $(CLUSTER_BUILD))/orfs
CLUSTER_RESULTS  = $(CLUSTER_ORFS)/results/asap7/ope_cluster/base
CLUSTER_ENV      = CLUSTER_BUILD=$(abspath $(CLUSTER_BUILD)) \
                   CLUSTER_ROOT=$(CURDIR) \
                   TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
                   PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                   CLUSTER_SDC=$(abspath constraints/ope_cluster_func.sdc) \
                   CLUSTER_TILE_INSERTION=$(CLUSTER_TILE_INSERTION) \
                   CLUSTER_GRT_REPAIR=$(CLUSTER_GRT_REPAIR) \
                   CLUSTER_TAP_MASTER=$(CLUSTER_TAP_MASTER) \
                   CLUSTER_SPARE_FLAVOUR=$(CLUSTER_SPARE_FLAVOUR) \
                   QT_QPA_PLATFORM=offscreen
CLUSTER_CPUS    ?=
CLUSTER_OPENROAD = $(CLUSTER_ENV) $(if $(CLUSTER_CPUS),taskset -c $(CLUSTER_CPUS)) \
                   openroad -exit -no_init -no_splash -threads $(CLUSTER_THREADS)

CLUSTER_RTL      = $(wildcard rtl/*.sv)
# The tile's views step writes its Liberty files together with the LEF.
CLUSTER_VIEWS    = $(TILE_VIEWS)/ope_tile.lef
CLUSTER_TILE_LIBS = $(wildcard $(TILE_VIEWS)/ope_tile_*.lib)
CLUSTER_TILE_CLOCK = $(wildcard $(TILE_VIEWS)/ope_tile_clock_*.txt)

# Layouts merged into the GDS. The tile's is taken once its run has written
# it, and the platform ships no layout for the fakeram banks.
CLUSTER_PLATFORM = $(FLOW_HOME)/platforms/asap7
CLUSTER_LEFS     = $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(CLUSTER_PLATFORM)/lef/fakeram_256x64.lef \
                   $(abspath $(TILE_VIEWS))/ope_tile.lef
CLUSTER_TILE_GDS ?= build/ope_tile/final.gds
CLUSTER_GDS      = $(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(wildcard $(CLUSTER_PLATFORM)/gds/fakeram*.gds) \
                   $(wildcard $(CLUSTER_TILE_GDS))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not on a touched file.
# The temporary file is named by the shell's process, so two makes that
# check one stamp side by side in make signoff don't meet.
define cluster_stamp
	@mkdir -p $(@D)
	@cat $(1) | sha1sum > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

.PHONY: cluster-stamps-force
cluster-stamps-force:

# Synthesis reads the tile as a black box, but its database keeps the tile's
# master from the LEF of that moment, so it follows the views too (cluster-r7
# kept the obstructions of tile-r7's LEF on the views of tile-r8).
$(CLUSTER_BUILD)/stamps/synth: cluster-stamps-force
	$(call cluster_stamp,$(CLUSTER_RTL) constraints/ope_cluster_func.sdc flow/cluster/config.mk $(CLUSTER_VIEWS))

$(CLUSTER_BUILD)/stamps/floorplan: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/cluster/spares.tcl flow/common/spares.tcl flow/common/scan_insert.tcl flow/tile/config.mk $(CLUSTER_VIEWS))

$(CLUSTER_BUILD)/stamps/place: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/place.tcl flow/common/scan_insert.tcl constraints/ope_cluster_func.sdc $(CLUSTER_VIEWS))

# The tree balances against the tile's port register arrival, so the views
# count.
$(CLUSTER_BUILD)/stamps/cts: cluster-stamps-force
	@mkdir -p $(@D)
	@echo "$(CLUSTER_TILE_INSERTION)" > $@.insertion
	$(call cluster_stamp,flow/cluster/cts.tcl flow/common/clock_trim.tcl flow/common/scan_insert.tcl flow/common/scan_reorder.tcl constraints/ope_cluster_func.sdc $(CLUSTER_VIEWS) $(CLUSTER_TILE_LIBS) $(CLUSTER_TILE_CLOCK) $@.insertion)

$(CLUSTER_BUILD)/stamps/route: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/route.tcl constraints/ope_cluster_func.sdc $(CLUSTER_TILE_LIBS))

$(CLUSTER_BUILD)/stamps/eco: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/eco.tcl flow/cluster_eco/slew.tcl constraints/ope_cluster_func.sdc $(CLUSTER_TILE_LIBS))

$(CLUSTER_BUILD)/stamps/final: cluster-stamps-force
	$(call cluster_stamp,flow/cluster/finish.tcl flow/cluster/stream.py $(CLUSTER_LEFS) $(CLUSTER_GDS))

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt \
        cluster-route cluster-eco cluster-final cluster-clean

cluster-synth:     $(CLUSTER_BUILD)/1_synth.odb
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
cluster-place:     $(CLUSTER_BUILD)/3_place.odb
cluster-cts:       $(CLUSTER_BUILD)/4_cts.odb
cluster-grt:       $(CLUSTER_BUILD)/5_1_grt.odb
cluster-route:     $(CLUSTER_BUILD)/5_2_route.odb
cluster-eco:       $(CLUSTER_BUILD)/5_3_eco.odb
cluster-final:     $(CLUSTER_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/1_synth.odb: $(CLUSTER_BUILD)/stamps/synth | $(CLUSTER_VIEWS)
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
# Floorplan, pins, power grid and spare cells
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/1_synth.odb $(CLUSTER_BUILD)/stamps/floorplan
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_1_floorplan.log flow/cluster/floorplan.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_2_pins.log flow/cluster/pins.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_3_pdn.log flow/cluster/pdn.tcl
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/2_4_spares.log flow/cluster/spares.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/2_floorplan.odb $(CLUSTER_BUILD)/stamps/place
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/3_place.log flow/cluster/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/3_place.odb $(CLUSTER_BUILD)/stamps/cts
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/4_cts.log flow/cluster/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/5_1_grt.odb: $(CLUSTER_BUILD)/4_cts.odb $(CLUSTER_BUILD)/stamps/route
	CLUSTER_ROUTE=global $(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/5_1_grt.log flow/cluster/route.tcl

$(CLUSTER_BUILD)/5_2_route.odb: $(CLUSTER_BUILD)/5_1_grt.odb
	CLUSTER_ROUTE=detailed $(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/5_2_route.log flow/cluster/route.tcl

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# The ECO round's slew step follows: a driver that misses the slew limit on
# the routed wires takes its LVT twin, whose layout is the same (on the clean
# run at 82cb903, _21900_ drove lane_data[96] at 334.5 ps against 320 at SS).
$(CLUSTER_BUILD)/5_3_eco.odb: $(CLUSTER_BUILD)/5_2_route.odb $(CLUSTER_BUILD)/stamps/eco
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/5_3_eco.log flow/cluster/eco.tcl
	CLUSTER_ECO_OUT=$(abspath $(CLUSTER_BUILD)) CLUSTER_ECO_THREADS=$(CLUSTER_THREADS) \
	    CLUSTER_ECO_TILE_VIEWS=$(abspath $(TILE_VIEWS)) CLUSTER_ECO_SDC=$(abspath constraints/ope_cluster_func.sdc) \
	    $(CLUSTER_OPENROAD) \
	    -log $(CLUSTER_BUILD)/logs/5_4_slew.log flow/cluster_eco/slew.tcl
	@cat $(CLUSTER_BUILD)/reports/eco_slew.txt

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/5_3_eco.odb $(CLUSTER_BUILD)/stamps/final
	$(CLUSTER_OPENROAD) -log $(CLUSTER_BUILD)/logs/6_final.log flow/cluster/finish.tcl

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.odb
	klayout -zz -r flow/cluster/stream.py \
	    -rd tech_file=$(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(CLUSTER_LEFS)" -rd gds_files="$(CLUSTER_GDS)" \
	    -rd in_def=$(CLUSTER_BUILD)/final.def -rd out_file=$@ \
	    -rd report=$(CLUSTER_BUILD)/reports/final_gds.txt > $(CLUSTER_BUILD)/logs/6_stream.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/6_stream.log; exit 1; }

cluster-clean:
	rm -rf $(CLUSTER_BUILD)
