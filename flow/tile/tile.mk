# ==============================================================================
# tile.mk : implementation targets of ope_tile
# ==============================================================================
FLOW_HOME        ?= /opt/orfs/flow
TILE_THREADS     := $(THREADS)
TILE_CONFIG      := flow/tile/config.mk
TILE_OUT         := build/ope_tile
TILE_ORFS        := $(TILE_OUT)/orfs
TILE_RESULTS     := $(TILE_ORFS)/results/asap7/ope_tile/base
TILE_PLATFORM    := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so the list is given on make's
# command line. DFFHQx4 is barred because it has no scan twin. SLVT is left
# to timing repair after placement, because ABC mapped about 40% of the cells
# to it, over the specification's 35%.
TILE_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

TILE_VT          := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TILE_CONFIG))
TILE_MODULES     := $(shell awk '/^TILE_MODULES/{p=1} p{print} p&&!/\\$$/{exit}' $(TILE_CONFIG) | sed 's/^TILE_MODULES *=//; s/\\//g')
TILE_RTL         := $(or $(VERILOG_FILES),$(TILE_MODULES:%=rtl/%.sv))
TILE_SDC         := constraints/ope_tile_flow.sdc constraints/ope_tile_func.sdc constraints/ope_tile_shift.sdc

# ------------------------------------------------------------------------------
# Tool environment
# ------------------------------------------------------------------------------
TILE_LIB_DIR := $(TILE_PLATFORM)/lib/NLDM
tile_libs = $(foreach vt,$(TILE_VT), \
              $(TILE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(TILE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(TILE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(TILE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
            $(TILE_LIB_DIR)/fakeram_256x64.lib

TILE_ENV = TILE_OUT=$(abspath $(TILE_OUT)) \
           TILE_ROOT=$(CURDIR) \
           TILE_PLATFORM=$(TILE_PLATFORM) \
           TILE_VT="$(TILE_VT)" \
           TILE_LIBS_SS="$(strip $(call tile_libs,SS))" \
           TILE_LIBS_FF="$(strip $(call tile_libs,FF))" \
           TILE_LIBS_TT="$(strip $(call tile_libs,TT))" \
           TILE_THREADS=$(TILE_THREADS) \
           QT_QPA_PLATFORM=offscreen

TILE_OPENROAD = $(TILE_ENV) openroad -no_init -exit -threads $(TILE_THREADS)

TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
                 WORK_HOME=$(abspath $(TILE_ORFS)) \
                 NUM_CORES=$(TILE_THREADS) \
                 DONT_USE_CELLS="$(TILE_DONT_USE)"

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not on a touched file.
# The temporary file is named by the shell's process, so two makes that
# check one stamp side by side in make signoff don't meet.
define tile_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha1sum > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

.PHONY: tile-stamps-force
tile-stamps-force:

$(TILE_OUT)/stamps/synth: tile-stamps-force
	$(call tile_stamp,$(TILE_RTL) $(TILE_CONFIG) constraints/ope_tile_flow.sdc,$(TILE_DONT_USE))

$(TILE_OUT)/stamps/floorplan: tile-stamps-force
	$(call tile_stamp,flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/common/scan_insert.tcl flow/common/spares.tcl,$(TILE_VT))

$(TILE_OUT)/stamps/place: tile-stamps-force
	$(call tile_stamp,flow/tile/place.tcl flow/common/scan_insert.tcl flow/common/pin_cells.tcl $(TILE_SDC),$(TILE_VT))

# The top reads the tile from views/. They are written from the routed tile
# once it exists, and from the placed tile before (CI). A target of the top
# would otherwise replace the routed views with trial ones.
TILE_VIEWS_SOURCE ?= $(if $(wildcard $(TILE_OUT)/final.odb),route,place)
TILE_VIEWS_DB     := $(if $(filter route,$(TILE_VIEWS_SOURCE)),final.odb,3_3_place.odb)
TILE_VIEWS_SCRIPT := $(if $(filter route,$(TILE_VIEWS_SOURCE)),flow/tile/views_routed.tcl,flow/tile/views.tcl)

# Scripts that write the routed tile's Liberty views
TILE_VIEW_FILES = flow/common/write_view.tcl flow/common/model_arcs.tcl flow/common/model_fix.py flow/common/pin_load.py \
                  flow/common/at_port.tcl flow/common/sdc_copy.tcl

$(TILE_OUT)/stamps/views: tile-stamps-force
	$(call tile_stamp,$(TILE_VIEWS_SCRIPT) $(TILE_VIEW_FILES) flow/common/clock_trim.tcl constraints/ope_tile_func.sdc,$(TILE_VT) $(TILE_VIEWS_SOURCE))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-place tile-views

tile-synth: $(TILE_OUT)/1_synth.odb

$(TILE_OUT)/1_synth.odb: $(TILE_OUT)/stamps/synth
	@mkdir -p $(TILE_OUT)/synth $(TILE_OUT)/reports $(TILE_OUT)/logs
	$(TILE_ORFS_MAKE) clean_synth
	$(TILE_ORFS_MAKE) synth
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_OUT)/synth/ope_tile.v
	cp $(TILE_ORFS)/reports/asap7/ope_tile/base/synth_stat.txt $(TILE_OUT)/reports/synth_stat.txt
	cp $(TILE_RESULTS)/1_synth.odb $@

# ------------------------------------------------------------------------------
# Floorplan, placement and views
# ------------------------------------------------------------------------------
tile-floorplan: $(TILE_OUT)/2_floorplan.odb

$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/1_synth.odb $(TILE_OUT)/stamps/floorplan
	@mkdir -p $(TILE_OUT)/logs $(TILE_OUT)/reports
	@echo "openroad flow/tile/floorplan.tcl > $(TILE_OUT)/logs/2_floorplan.log"
	@$(TILE_OPENROAD) -log $(TILE_OUT)/logs/2_floorplan.log flow/tile/floorplan.tcl

tile-place: $(TILE_OUT)/3_3_place.odb

$(TILE_OUT)/3_3_place.odb: $(TILE_OUT)/2_floorplan.odb $(TILE_OUT)/stamps/place
	@mkdir -p $(TILE_OUT)/logs $(TILE_OUT)/reports
	@echo "openroad flow/tile/place.tcl > $(TILE_OUT)/logs/3_place.log"
	@$(TILE_OPENROAD) -log $(TILE_OUT)/logs/3_place.log flow/tile/place.tcl

tile-views: $(TILE_OUT)/views/ope_tile.lef

$(TILE_OUT)/views/ope_tile.lef: $(TILE_OUT)/$(TILE_VIEWS_DB) $(TILE_OUT)/stamps/views
	@mkdir -p $(TILE_OUT)/logs $(TILE_OUT)/views
	@for corner in SS FF TT; do \
	    echo "openroad $(TILE_VIEWS_SCRIPT) ($$corner) > $(TILE_OUT)/logs/views_$$corner.log"; \
	    TILE_CORNER=$$corner $(TILE_OPENROAD) -log $(TILE_OUT)/logs/views_$$corner.log $(TILE_VIEWS_SCRIPT) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------
.PHONY: tile-cts tile-grt tile-route tile-swap tile-final

TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(TILE_PLATFORM)/lef/fakeram_256x64.lef
TILE_GDS  = $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

# Timing of a stage is reported in one session per corner and mode, as the
# sign-off command times it. The four sessions run side by side on one
# thread each.
define tile_timing
	@for corner in SS FF; do for mode in func shift; do \
	    echo "openroad flow/tile/report.tcl ($(1) $$mode $$corner) > $(TILE_OUT)/logs/report_$(1)_$${mode}_$$corner.log"; \
	    $(TILE_ENV) TILE_STAGE=$(1) TILE_DB=$(2) TILE_MODE=$$mode TILE_CORNER=$$corner \
	        TILE_THREADS=1 openroad -no_init -exit -threads 1 \
	        -log $(TILE_OUT)/logs/report_$(1)_$${mode}_$$corner.log flow/tile/report.tcl > /dev/null & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
endef

$(TILE_OUT)/stamps/cts: tile-stamps-force
	$(call tile_stamp,flow/tile/cts.tcl flow/common/clock_trim.tcl flow/common/scan_insert.tcl flow/common/scan_reorder.tcl flow/common/pin_cells.tcl flow/tile/report.tcl $(TILE_SDC),$(TILE_VT))

$(TILE_OUT)/stamps/route: tile-stamps-force
	$(call tile_stamp,flow/tile/route.tcl flow/common/pin_cells.tcl flow/tile/report.tcl $(TILE_SDC),$(TILE_VT))

$(TILE_OUT)/stamps/swap: tile-stamps-force
	$(call tile_stamp,flow/tile/swap.tcl flow/common/vt_swap.tcl constraints/ope_tile_func.sdc,$(TILE_VT))

$(TILE_OUT)/stamps/final: tile-stamps-force
	$(call tile_stamp,flow/tile/finish.tcl flow/tile/stream.py flow/tile/report.tcl $(TILE_SDC),$(TILE_VT) $(TILE_LEFS) $(TILE_GDS))

tile-cts: $(TILE_OUT)/4_cts.odb

$(TILE_OUT)/4_cts.odb: $(TILE_OUT)/3_3_place.odb $(TILE_OUT)/stamps/cts
	@mkdir -p $(TILE_OUT)/logs $(TILE_OUT)/reports
	@echo "openroad flow/tile/cts.tcl > $(TILE_OUT)/logs/4_cts.log"
	@$(TILE_OPENROAD) -log $(TILE_OUT)/logs/4_cts.log flow/tile/cts.tcl
	$(call tile_timing,cts,4_cts.odb)

tile-grt: $(TILE_OUT)/5_1_grt.odb

$(TILE_OUT)/5_1_grt.odb: $(TILE_OUT)/4_cts.odb $(TILE_OUT)/stamps/route
	@mkdir -p $(TILE_OUT)/logs $(TILE_OUT)/reports
	@echo "openroad flow/tile/route.tcl (global) > $(TILE_OUT)/logs/5_1_grt.log"
	@TILE_ROUTE=global $(TILE_OPENROAD) -log $(TILE_OUT)/logs/5_1_grt.log flow/tile/route.tcl
	@grep -h -A11 'GRT-0096' $(TILE_OUT)/logs/5_1_grt.log > $(TILE_OUT)/reports/grt_usage.txt
	@grep -h 'GRT-0018\|GRT-0102' $(TILE_OUT)/logs/5_1_grt.log >> $(TILE_OUT)/reports/grt_usage.txt
	$(call tile_timing,grt,5_1_grt.odb)

tile-route: $(TILE_OUT)/5_2_route.odb

$(TILE_OUT)/5_2_route.odb: $(TILE_OUT)/5_1_grt.odb
	@echo "openroad flow/tile/route.tcl (detailed) > $(TILE_OUT)/logs/5_2_route.log"
	@TILE_ROUTE=detailed $(TILE_OPENROAD) -log $(TILE_OUT)/logs/5_2_route.log flow/tile/route.tcl
	$(call tile_timing,route,5_2_route.odb)

tile-swap: $(TILE_OUT)/5_3_swap.odb

$(TILE_OUT)/5_3_swap.odb: $(TILE_OUT)/5_2_route.odb $(TILE_OUT)/stamps/swap
	@echo "openroad flow/tile/swap.tcl (choose, apply) > $(TILE_OUT)/logs/5_3_swap_choose.log, 5_3_swap.log"
	@TILE_SWAP=choose $(TILE_OPENROAD) -log $(TILE_OUT)/logs/5_3_swap_choose.log flow/tile/swap.tcl > /dev/null
	@TILE_SWAP=apply $(TILE_OPENROAD) -log $(TILE_OUT)/logs/5_3_swap.log flow/tile/swap.tcl > /dev/null
	@cat $(TILE_OUT)/reports/route_swap_slack.txt

tile-final: $(TILE_OUT)/final.gds

$(TILE_OUT)/final.odb: $(TILE_OUT)/5_3_swap.odb $(TILE_OUT)/stamps/final
	@echo "openroad flow/tile/finish.tcl > $(TILE_OUT)/logs/6_final.log"
	@TILE_FINISH_IN=5_3_swap.odb $(TILE_OPENROAD) -log $(TILE_OUT)/logs/6_final.log flow/tile/finish.tcl
	$(call tile_timing,final,final.odb)

$(TILE_OUT)/final.gds: $(TILE_OUT)/final.odb
	@echo "klayout flow/tile/stream.py > $(TILE_OUT)/logs/6_stream.log"
	@klayout -zz -r flow/tile/stream.py \
	    -rd tech_file=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TILE_LEFS)" -rd gds_files="$(TILE_GDS)" \
	    -rd in_def=$(TILE_OUT)/final.def -rd out_file=$(TILE_OUT)/final.gds \
	    -rd report=$(TILE_OUT)/reports/final_gds.txt > $(TILE_OUT)/logs/6_stream.log 2>&1 \
	    || { tail -20 $(TILE_OUT)/logs/6_stream.log; exit 1; }
	@cat $(TILE_OUT)/reports/final_gds.txt
