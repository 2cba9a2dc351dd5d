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

$(TILE_ECO_OUT)/synth/ope_tile.v: $(TILE_ECO_OUT)/stamps/synth
	@mkdir -p $(TILE_ECO_OUT)/synth $(TILE_ECO_OUT)/reports $(TILE_ECO_OUT)/logs
	$(TILE_ORFS_MAKE) WORK_HOME=$(abspath $(TILE_ECO_ORFS)) \
	    VERILOG_FILES="$(abspath $(TILE_ECO_RTL))" clean_synth
	$(TILE_ORFS_MAKE) WORK_HOME=$(abspath $(TILE_ECO_ORFS)) \
	    VERILOG_FILES="$(abspath $(TILE_ECO_RTL))" synth
	cp $(TILE_ECO_RESULTS)/1_synth.odb $(TILE_ECO_OUT)/synth/1_synth.odb
	cp $(TILE_ECO_ORFS)/reports/asap7/ope_tile/base/synth_stat.txt $(TILE_ECO_OUT)/reports/synth_stat.txt
	cp $(TILE_ECO_RESULTS)/1_2_yosys.v $@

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

# Each step is a session of its own: the patch, then a check of the routed
# patch's timing on extracted parasitics, which changes nothing.
define tile_eco_route
	@echo "openroad flow/tile_eco/route.tcl ($(1)) > $(TILE_ECO_OUT)/logs/eco_route_$(4).log"
	@TILE_ECO_STEP=$(1) TILE_ECO_IN=$(2) TILE_ECO_DB=$(3) $(TILE_ECO_OPENROAD) \
	    -log $(TILE_ECO_OUT)/logs/eco_route_$(4).log flow/tile_eco/route.tcl > /dev/null
endef

# A session stopped by a pin without an access point lists the net, and the
# next one takes it up too (route.tcl); at most four sessions run.
$(TILE_ECO_OUT)/5_2_route.odb: $(TILE_ECO_OUT)/eco_2_place.odb flow/tile_eco/route.tcl
	@stuck=$(TILE_ECO_OUT)/reports/eco_stuck_nets.txt; rm -f $$stuck; \
	for session in 1 2 3 4; do \
	    listed=$$(cat $$stuck 2>/dev/null | wc -l); \
	    echo "openroad flow/tile_eco/route.tcl (patch, session $$session) > $(TILE_ECO_OUT)/logs/eco_route_patch_$$session.log"; \
	    TILE_ECO_STEP=patch TILE_ECO_IN=eco_2_place.odb TILE_ECO_DB=eco_3_route.odb $(TILE_ECO_OPENROAD) \
	        -log $(TILE_ECO_OUT)/logs/eco_route_patch_$$session.log flow/tile_eco/route.tcl > /dev/null && break; \
	    [ $$(cat $$stuck 2>/dev/null | wc -l) -gt $$listed ] && [ $$session -lt 4 ] || exit 1; \
	done
	@read markers antennas < $(TILE_ECO_OUT)/reports/eco_route_status.txt; \
	    [ $$markers -eq 0 ] && [ $$antennas -eq 0 ] || \
	    { echo "tile-eco: $$markers router markers and $$antennas antenna nets left"; exit 1; }
	$(call tile_eco_route,check,eco_3_route.odb,none,check)
	cp $(TILE_ECO_OUT)/eco_3_route.odb $@
	@cat $(TILE_ECO_OUT)/reports/eco_route.txt

# ------------------------------------------------------------------------------
# Fill, stream, views and report
# ------------------------------------------------------------------------------
# The frozen tile's finish, stream and view scripts run unchanged on this
# folder, because they take every path from TILE_OUT.
TILE_ECO_TILE_ENV = $(TILE_ENV) TILE_OUT=$(abspath $(TILE_ECO_OUT))

tile-eco-final: $(TILE_ECO_OUT)/final.gds

$(TILE_ECO_OUT)/final.odb: $(TILE_ECO_OUT)/5_2_route.odb flow/tile/finish.tcl
	@echo "openroad flow/tile/finish.tcl > $(TILE_ECO_OUT)/logs/6_final.log"
	@$(TILE_ECO_TILE_ENV) openroad -no_init -exit -threads $(TILE_THREADS) \
	    -log $(TILE_ECO_OUT)/logs/6_final.log flow/tile/finish.tcl > /dev/null
	@for corner in SS FF; do for mode in func shift; do \
	    echo "openroad flow/tile/report.tcl (final $$mode $$corner) > $(TILE_ECO_OUT)/logs/report_final_$${mode}_$$corner.log"; \
	    $(TILE_ECO_TILE_ENV) TILE_STAGE=final TILE_DB=final.odb TILE_MODE=$$mode TILE_CORNER=$$corner \
	        TILE_THREADS=1 openroad -no_init -exit -threads 1 \
	        -log $(TILE_ECO_OUT)/logs/report_final_$${mode}_$$corner.log flow/tile/report.tcl > /dev/null & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

$(TILE_ECO_OUT)/final.gds: $(TILE_ECO_OUT)/final.odb flow/tile/stream.py
	@echo "klayout flow/tile/stream.py > $(TILE_ECO_OUT)/logs/6_stream.log"
	@klayout -zz -r flow/tile/stream.py \
	    -rd tech_file=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(TILE_LEFS)" -rd gds_files="$(TILE_GDS)" \
	    -rd in_def=$(TILE_ECO_OUT)/final.def -rd out_file=$(TILE_ECO_OUT)/final.gds \
	    -rd report=$(TILE_ECO_OUT)/reports/final_gds.txt > $(TILE_ECO_OUT)/logs/6_stream.log 2>&1 \
	    || { tail -20 $(TILE_ECO_OUT)/logs/6_stream.log; exit 1; }

tile-eco-views: $(TILE_ECO_OUT)/views/ope_tile.lef $(TILE_ECO_OUT)/reports/eco_summary.txt

$(TILE_ECO_OUT)/views/ope_tile.lef: $(TILE_ECO_OUT)/final.gds flow/tile/views_routed.tcl $(TILE_VIEW_FILES)
	@mkdir -p $(TILE_ECO_OUT)/views
	@for corner in SS FF TT; do \
	    echo "openroad flow/tile/views_routed.tcl ($$corner) > $(TILE_ECO_OUT)/logs/views_$$corner.log"; \
	    $(TILE_ECO_TILE_ENV) TILE_CORNER=$$corner openroad -no_init -exit -threads $(TILE_THREADS) \
	        -log $(TILE_ECO_OUT)/logs/views_$$corner.log flow/tile/views_routed.tcl > /dev/null || exit 1; \
	done

$(TILE_ECO_OUT)/reports/eco_summary.txt: $(TILE_ECO_OUT)/final.odb flow/tile_eco/report.py
	@$(TILE_ECO_ENV) openroad -python -no_init -exit -threads $(TILE_THREADS) flow/tile_eco/report.py \
	    > $(TILE_ECO_OUT)/logs/eco_report.log 2>&1 || { tail -20 $(TILE_ECO_OUT)/logs/eco_report.log; exit 1; }
	@cat $@
