# ==============================================================================
# tile_eco.mk : round-half-even ECO on the routed ope_tile
# ==============================================================================
TILE_ECO_OUT     := build/tile_eco
TILE_ECO_ORFS    := $(TILE_ECO_OUT)/orfs
TILE_ECO_RESULTS := $(TILE_ECO_ORFS)/results/asap7/ope_tile/base
TILE_ECO_SRC     ?= build/eco/src
TILE_ECO_START   ?= $(TILE_OUT)/final.odb
TILE_ECO_RTL     := $(TILE_MODULES:%=$(TILE_ECO_SRC)/rtl/%.sv)

# The patched sources come from eco-src. A copy made by hand can stand in
# with TILE_ECO_SRC_TARGET left empty.
TILE_ECO_SRC_TARGET ?= eco-src

TILE_ECO_ENV = $(TILE_ENV) \
               TILE_ECO_OUT=$(abspath $(TILE_ECO_OUT)) \
               TILE_ECO_START=$(abspath $(TILE_ECO_START)) \
               TILE_ECO_SYNTH=$(abspath $(TILE_ECO_OUT))/synth/1_synth.odb

TILE_ECO_OPENROAD = $(TILE_ECO_ENV) openroad -no_init -exit -threads $(TILE_THREADS)

.PHONY: tile-eco tile-eco-synth tile-eco-patch tile-eco-place tile-eco-route \
        tile-eco-final tile-eco-views

tile-eco: tile-eco-views

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The frozen tile's settings are kept, and only the sources and the work
# folder differ.
tile-eco-synth: $(TILE_ECO_OUT)/synth/ope_tile.v

$(TILE_ECO_OUT)/stamps/synth: tile-stamps-force $(TILE_ECO_SRC_TARGET)
	$(call tile_stamp,$(TILE_ECO_RTL) $(TILE_CONFIG) constraints/ope_tile_flow.sdc,$(TILE_DONT_USE))

# Recipe of a patched RTL's synthesis: $(1) is the folder, $(2) the sources
define tile_eco_synth
	@mkdir -p $(1)/synth $(1)/reports $(1)/logs
	$(TILE_ORFS_MAKE) WORK_HOME=$(abspath $(1))/orfs VERILOG_FILES="$(abspath $(2))" clean_synth
	$(TILE_ORFS_MAKE) WORK_HOME=$(abspath $(1))/orfs VERILOG_FILES="$(abspath $(2))" synth
	cp $(1)/orfs/results/asap7/ope_tile/base/1_synth.odb $(1)/synth/1_synth.odb
	cp $(1)/orfs/reports/asap7/ope_tile/base/synth_stat.txt $(1)/reports/synth_stat.txt
	cp $(1)/orfs/results/asap7/ope_tile/base/1_2_yosys.v $(1)/synth/ope_tile.v
endef

$(TILE_ECO_OUT)/synth/ope_tile.v: $(TILE_ECO_OUT)/stamps/synth
	$(call tile_eco_synth,$(TILE_ECO_OUT),$(TILE_ECO_RTL))

# ------------------------------------------------------------------------------
# Patch, placement and routing on the routed database
# ------------------------------------------------------------------------------
tile-eco-patch: $(TILE_ECO_OUT)/eco_1_patch.odb
tile-eco-place: $(TILE_ECO_OUT)/eco_2_place.odb
tile-eco-route: $(TILE_ECO_OUT)/5_2_route.odb

$(TILE_ECO_OUT)/eco_1_patch.odb: $(TILE_ECO_OUT)/synth/ope_tile.v $(TILE_ECO_START) flow/tile_eco/patch.py
	@mkdir -p $(TILE_ECO_OUT)/logs
	@echo "openroad flow/tile_eco/patch.py > $(TILE_ECO_OUT)/logs/eco_1_patch.log"
	@$(TILE_ECO_ENV) openroad -python -no_init -exit -threads $(TILE_THREADS) flow/tile_eco/patch.py \
	    > $(TILE_ECO_OUT)/logs/eco_1_patch.log 2>&1 || { tail -20 $(TILE_ECO_OUT)/logs/eco_1_patch.log; exit 1; }
	@grep '^patch: ' $(TILE_ECO_OUT)/logs/eco_1_patch.log | grep -v 'patch: changed'

$(TILE_ECO_OUT)/eco_2_place.odb: $(TILE_ECO_OUT)/eco_1_patch.odb flow/tile_eco/place.tcl
	@echo "openroad flow/tile_eco/place.tcl > $(TILE_ECO_OUT)/logs/eco_2_place.log"
	@$(TILE_ECO_OPENROAD) -log $(TILE_ECO_OUT)/logs/eco_2_place.log flow/tile_eco/place.tcl > /dev/null

# A session stopped by a pin without an access point lists the net, and the
# next one takes it up too (route.tcl); at most four sessions run. $(1) is
# the folder, $(2) the command and $(3) the database that the route starts
# from. A fourth argument adds the Vt swap near setup on the routed patch,
# which a metal-only change leaves out.
define tile_eco_route_sessions
	@stuck=$(1)/reports/eco_stuck_nets.txt; rm -f $$stuck; \
	for session in 1 2 3 4; do \
	    listed=$$(cat $$stuck 2>/dev/null | wc -l); \
	    echo "openroad flow/tile_eco/route.tcl (patch, session $$session) > $(1)/logs/eco_route_patch_$$session.log"; \
	    TILE_ECO_STEP=patch TILE_ECO_IN=$(3) TILE_ECO_DB=eco_3_route.odb $(2) \
	        -log $(1)/logs/eco_route_patch_$$session.log flow/tile_eco/route.tcl > /dev/null && break; \
	    [ $$(cat $$stuck 2>/dev/null | wc -l) -gt $$listed ] && [ $$session -lt 4 ] || exit 1; \
	done
	@read markers antennas < $(1)/reports/eco_route_status.txt; \
	    [ $$markers -eq 0 ] && [ $$antennas -eq 0 ] || \
	    { echo "$(1): $$markers router markers and $$antennas antenna nets left"; exit 1; }
	$(if $(4),@echo "openroad flow/tile_eco/route.tcl (swap, apply) > $(1)/logs/eco_route_swap.log")
	$(if $(4),@TILE_ECO_STEP=swap TILE_ECO_IN=eco_3_route.odb TILE_ECO_DB=none $(2) \
	    -log $(1)/logs/eco_route_swap.log flow/tile_eco/route.tcl > /dev/null)
	$(if $(4),@TILE_ECO_STEP=apply TILE_ECO_IN=eco_3_route.odb TILE_ECO_DB=eco_4_swap.odb $(2) \
	    -log $(1)/logs/eco_route_apply.log flow/tile_eco/route.tcl > /dev/null)
	@echo "openroad flow/tile_eco/route.tcl (check) > $(1)/logs/eco_route_check.log"
	@TILE_ECO_STEP=check TILE_ECO_IN=$(if $(4),eco_4_swap.odb,eco_3_route.odb) TILE_ECO_DB=none $(2) \
	    -log $(1)/logs/eco_route_check.log flow/tile_eco/route.tcl > /dev/null
	cp $(1)/$(if $(4),eco_4_swap.odb,eco_3_route.odb) $(1)/5_2_route.odb
	@cat $(1)/reports/eco_route.txt
endef

$(TILE_ECO_OUT)/5_2_route.odb: $(TILE_ECO_OUT)/eco_2_place.odb flow/tile_eco/route.tcl flow/common/vt_swap.tcl
	$(call tile_eco_route_sessions,$(TILE_ECO_OUT),$(TILE_ECO_OPENROAD),eco_2_place.odb,swap)

# ------------------------------------------------------------------------------
# Fill, stream, views and report
# ------------------------------------------------------------------------------
# The frozen tile's finish, stream and view scripts run unchanged on this
# folder, because they take every path from TILE_OUT.
tile_eco_tile_env = $(TILE_ENV) TILE_OUT=$(abspath $(1))

# Recipes of a routed ECO folder $(1): fill and timing reports, stream and
# views
define tile_eco_finish
	@echo "openroad flow/tile/finish.tcl > $(1)/logs/6_final.log"
	@$(call tile_eco_tile_env,$(1)) openroad -no_init -exit -threads $(TILE_THREADS) \
	    -log $(1)/logs/6_final.log flow/tile/finish.tcl > /dev/null
	@for corner in SS FF; do for mode in func shift; do \
	    echo "openroad flow/tile/report.tcl (final $$mode $$corner) > $(1)/logs/report_final_$${mode}_$$corner.log"; \
	    $(call tile_eco_tile_env,$(1)) TILE_STAGE=final TILE_DB=final.odb TILE_MODE=$$mode TILE_CORNER=$$corner \
	        TILE_THREADS=1 openroad -no_init -exit -threads 1 \
	        -log $(1)/logs/report_final_$${mode}_$$corner.log flow/tile/report.tcl > /dev/null & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
endef

define tile_eco_stream
	@echo "klayout flow/tile/stream.py > $(1)/logs/6_stream.log"
	@klayout -zz -r flow/tile/stream.py \
	    -rd tech_file=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TILE_LEFS)" -rd gds_files="$(TILE_GDS)" \
	    -rd in_def=$(1)/final.def -rd out_file=$(1)/final.gds \
	    -rd report=$(1)/reports/final_gds.txt > $(1)/logs/6_stream.log 2>&1 \
	    || { tail -20 $(1)/logs/6_stream.log; exit 1; }
endef

define tile_eco_views
	@mkdir -p $(1)/views
	@for corner in SS FF TT; do \
	    echo "openroad flow/tile/views_routed.tcl ($$corner) > $(1)/logs/views_$$corner.log"; \
	    $(call tile_eco_tile_env,$(1)) TILE_CORNER=$$corner openroad -no_init -exit -threads $(TILE_THREADS) \
	        -log $(1)/logs/views_$$corner.log flow/tile/views_routed.tcl > /dev/null || exit 1; \
	done
endef

tile-eco-final: $(TILE_ECO_OUT)/final.gds

$(TILE_ECO_OUT)/final.odb: $(TILE_ECO_OUT)/5_2_route.odb flow/tile/finish.tcl
	$(call tile_eco_finish,$(TILE_ECO_OUT))

$(TILE_ECO_OUT)/final.gds: $(TILE_ECO_OUT)/final.odb flow/tile/stream.py
	$(call tile_eco_stream,$(TILE_ECO_OUT))

tile-eco-views: $(TILE_ECO_OUT)/views/ope_tile.lef $(TILE_ECO_OUT)/reports/eco_summary.txt

$(TILE_ECO_OUT)/views/ope_tile.lef: $(TILE_ECO_OUT)/final.gds flow/tile/views_routed.tcl $(TILE_VIEW_FILES)
	$(call tile_eco_views,$(TILE_ECO_OUT))

$(TILE_ECO_OUT)/reports/eco_summary.txt: $(TILE_ECO_OUT)/final.odb flow/tile_eco/report.py
	@$(TILE_ECO_ENV) openroad -python -no_init -exit -threads $(TILE_THREADS) flow/tile_eco/report.py \
	    > $(TILE_ECO_OUT)/logs/eco_report.log 2>&1 || { tail -20 $(TILE_ECO_OUT)/logs/eco_report.log; exit 1; }
	@cat $@
