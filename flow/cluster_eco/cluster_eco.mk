# ============================================================================
# cluster_eco.mk : ECO round of the frozen top on the ECO tile
# ============================================================================

CLUSTER_ECO_OUT     ?= build/cluster_eco
CLUSTER_ECO_FROZEN  ?= build/ope_cluster
CLUSTER_ECO_THREADS ?= $(THREADS)

# The ECO tile's folder and the target that builds it. The frozen tile
# (build/ope_tile, with the target left empty) has the same interface and
# stands in until the ECO tile exists.
CLUSTER_ECO_TILE        ?= build/tile_eco
CLUSTER_ECO_TILE_TARGET ?= tile-eco
CLUSTER_ECO_TILE_VIEWS   = $(CLUSTER_ECO_TILE)/views
CLUSTER_ECO_TILE_GDS     = $(CLUSTER_ECO_TILE)/final.gds
CLUSTER_ECO_TILE_LIBS    = $(foreach corner,SS FF,$(CLUSTER_ECO_TILE_VIEWS)/ope_tile_$(corner).lib)

CLUSTER_ECO_MODES   = func shift
CLUSTER_ECO_CORNERS = SS FF

CLUSTER_ECO_ENV = CLUSTER_ROOT=$(CURDIR) \
                  PLATFORM_DIR=$(CLUSTER_PLATFORM) \
                  CLUSTER_ECO_OUT=$(abspath $(CLUSTER_ECO_OUT)) \
                  CLUSTER_ECO_TILE_VIEWS=$(abspath $(CLUSTER_ECO_TILE_VIEWS)) \
                  CLUSTER_ECO_TILE_GDS=$(abspath $(CLUSTER_ECO_TILE_GDS)) \
                  CLUSTER_ECO_FROZEN_DB=$(abspath $(CLUSTER_ECO_FROZEN))/final.odb \
                  CLUSTER_ECO_THREADS=$(CLUSTER_ECO_THREADS) \
                  QT_QPA_PLATFORM=offscreen
CLUSTER_ECO_OPENROAD = $(CLUSTER_ECO_ENV) openroad -exit -no_init -no_splash

# The stream takes the ECO tile's abstract and layout in place of the frozen
# tile's.
CLUSTER_ECO_LEFS = $(filter-out %/ope_tile.lef,$(CLUSTER_LEFS)) $(abspath $(CLUSTER_ECO_TILE_VIEWS))/ope_tile.lef
CLUSTER_ECO_GDS  = $(filter-out $(CLUSTER_TILE_GDS),$(CLUSTER_GDS)) $(CLUSTER_ECO_TILE_GDS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# As in the frozen flow, a stamp changes only with the hash of its inputs. A
# missing input fails the stamp.
define cluster_eco_stamp
	@mkdir -p $(@D)
	@set -o pipefail; { cat $(1) && echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: cluster-eco-round cluster-eco-check cluster-eco-clean cluster-eco-force
cluster-eco-force:

$(CLUSTER_ECO_OUT)/stamps/check: cluster-eco-force $(CLUSTER_ECO_TILE_TARGET)
	$(call cluster_eco_stamp,flow/cluster_eco/extract.tcl flow/cluster_eco/timing.tcl \
	    $(CLUSTER_ECO_MODES:%=constraints/ope_cluster_%.sdc) $(CLUSTER_ECO_TILE_LIBS) \
	    $(CLUSTER_ECO_FROZEN)/final.odb,$(abspath $(CLUSTER_ECO_TILE)))

$(CLUSTER_ECO_OUT)/stamps/eco: cluster-eco-force $(CLUSTER_ECO_TILE_TARGET)
	$(call cluster_eco_stamp,flow/cluster_eco/eco.tcl flow/cluster_eco/slew.tcl flow/cluster_eco/assemble.tcl \
	    flow/cluster/finish.tcl constraints/ope_cluster_func.sdc $(CLUSTER_ECO_TILE_LIBS) $(CLUSTER_ECO_TILE_VIEWS)/ope_tile.lef \
	    $(CLUSTER_ECO_FROZEN)/5_3_eco.odb $(CLUSTER_ECO_FROZEN)/final.def,$(CLUSTER_ECO_LEFS))

$(CLUSTER_ECO_OUT)/stamps/stream: cluster-eco-force $(CLUSTER_ECO_TILE_TARGET)
	$(call cluster_eco_stamp,flow/cluster/stream.py $(CLUSTER_ECO_LEFS) $(CLUSTER_ECO_GDS),$(CLUSTER_ECO_GDS))

# ----------------------------------------------------------------------------
# Timing of a database
# ----------------------------------------------------------------------------
# One extraction, then one session a mode and corner, as the sign-off command
# times them. The four sessions run side by side on one thread each.
define cluster_eco_timing
	@echo "openroad flow/cluster_eco/extract.tcl ($(1)) > $(CLUSTER_ECO_OUT)/logs/$(1)_extract.log"
	@CLUSTER_ECO_DB=$(abspath $(2)) CLUSTER_ECO_SPEF=$(abspath $(CLUSTER_ECO_OUT))/$(1).spef \
	    $(CLUSTER_ECO_OPENROAD) -threads $(CLUSTER_ECO_THREADS) \
	    -log $(CLUSTER_ECO_OUT)/logs/$(1)_extract.log flow/cluster_eco/extract.tcl > /dev/null
	@for mode in $(CLUSTER_ECO_MODES); do for corner in $(CLUSTER_ECO_CORNERS); do \
	    echo "openroad flow/cluster_eco/timing.tcl ($(1) $$mode $$corner) > $(CLUSTER_ECO_OUT)/logs/$(1)_timing_$${mode}_$$corner.log"; \
	    CLUSTER_ECO_DB=$(abspath $(2)) CLUSTER_ECO_SPEF=$(abspath $(CLUSTER_ECO_OUT))/$(1).spef \
	        CLUSTER_ECO_STAGE=$(1) CLUSTER_ECO_MODE=$$mode CLUSTER_ECO_CORNER=$$corner \
	        $(CLUSTER_ECO_OPENROAD) -threads 1 \
	        -log $(CLUSTER_ECO_OUT)/logs/$(1)_timing_$${mode}_$$corner.log flow/cluster_eco/timing.tcl > /dev/null & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	@cat $(foreach mode,$(CLUSTER_ECO_MODES),$(foreach corner,$(CLUSTER_ECO_CORNERS),$(CLUSTER_ECO_OUT)/reports/$(1)_timing_$(mode)_$(corner).txt)) > $@
	@rm -f $(CLUSTER_ECO_OUT)/$(1).spef
endef

# ----------------------------------------------------------------------------
# Frozen top on the ECO tile's views
# ----------------------------------------------------------------------------
cluster-eco-check: $(CLUSTER_ECO_OUT)/reports/frozen_timing.txt

$(CLUSTER_ECO_OUT)/reports/frozen_timing.txt: $(CLUSTER_ECO_OUT)/stamps/check
	@mkdir -p $(CLUSTER_ECO_OUT)/logs $(CLUSTER_ECO_OUT)/reports
	$(call cluster_eco_timing,frozen,$(CLUSTER_ECO_FROZEN)/final.odb)
	@grep -h "^frozen\|worst slack\|^timing" $@

# ----------------------------------------------------------------------------
# Repair round, fill and final database
# ----------------------------------------------------------------------------
# A top that meets timing on the ECO tile's views keeps its cells and wires:
# its database is read again from its DEF against the ECO tile's abstract
# (assemble.tcl). Its repair start is copied too, so that a later round can
# start from this folder.
# Otherwise the round repairs the frozen top's routed database before fill,
# upsizes drivers that miss the slew limit once routed, and the frozen
# finish script fills it in this folder.
$(CLUSTER_ECO_OUT)/final.odb: $(CLUSTER_ECO_OUT)/reports/frozen_timing.txt $(CLUSTER_ECO_OUT)/stamps/eco
	@rm -f $(CLUSTER_ECO_OUT)/5_3_eco.odb $(CLUSTER_ECO_OUT)/reports/eco_slack.txt $(CLUSTER_ECO_OUT)/reports/eco_slew.txt
	@if grep -q "^timing *missed" $<; then \
	    echo "openroad flow/cluster_eco/eco.tcl > $(CLUSTER_ECO_OUT)/logs/5_3_eco.log"; \
	    CLUSTER_ECO_START=$(abspath $(CLUSTER_ECO_FROZEN))/5_3_eco.odb \
	    CLUSTER_ECO_SDC=$(abspath constraints/ope_cluster_func.sdc) \
	        $(CLUSTER_ECO_OPENROAD) -threads $(CLUSTER_ECO_THREADS) \
	        -log $(CLUSTER_ECO_OUT)/logs/5_3_eco.log flow/cluster_eco/eco.tcl > /dev/null || exit 1; \
	    cat $(CLUSTER_ECO_OUT)/reports/eco_slack.txt; \
	    echo "openroad flow/cluster_eco/slew.tcl > $(CLUSTER_ECO_OUT)/logs/5_4_slew.log"; \
	    CLUSTER_ECO_SDC=$(abspath constraints/ope_cluster_func.sdc) \
	        $(CLUSTER_ECO_OPENROAD) -threads $(CLUSTER_ECO_THREADS) \
	        -log $(CLUSTER_ECO_OUT)/logs/5_4_slew.log flow/cluster_eco/slew.tcl > /dev/null || exit 1; \
	    cat $(CLUSTER_ECO_OUT)/reports/eco_slew.txt; \
	    echo "openroad flow/cluster/finish.tcl > $(CLUSTER_ECO_OUT)/logs/6_final.log"; \
	    CLUSTER_BUILD=$(abspath $(CLUSTER_ECO_OUT)) $(CLUSTER_ECO_OPENROAD) -threads $(CLUSTER_ECO_THREADS) \
	        -log $(CLUSTER_ECO_OUT)/logs/6_final.log flow/cluster/finish.tcl > /dev/null || exit 1; \
	    echo "repaired" > $(CLUSTER_ECO_OUT)/reports/round.txt; \
	else \
	    echo "timing met on the tile's views: frozen top kept"; \
	    echo "openroad flow/cluster_eco/assemble.tcl > $(CLUSTER_ECO_OUT)/logs/6_assemble.log"; \
	    CLUSTER_ECO_LEF_FILES="$(CLUSTER_ECO_LEFS)" $(CLUSTER_ECO_OPENROAD) -threads $(CLUSTER_ECO_THREADS) \
	        -log $(CLUSTER_ECO_OUT)/logs/6_assemble.log flow/cluster_eco/assemble.tcl > /dev/null || exit 1; \
	    grep "^assemble:" $(CLUSTER_ECO_OUT)/logs/6_assemble.log; \
	    cp $(CLUSTER_ECO_FROZEN)/final.def $(CLUSTER_ECO_FROZEN)/final.v $(CLUSTER_ECO_FROZEN)/5_3_eco.odb $(CLUSTER_ECO_OUT)/; \
	    echo "unchanged" > $(CLUSTER_ECO_OUT)/reports/round.txt; \
	fi

$(CLUSTER_ECO_OUT)/final.def $(CLUSTER_ECO_OUT)/final.v: $(CLUSTER_ECO_OUT)/final.odb

$(CLUSTER_ECO_OUT)/reports/final_timing.txt: $(CLUSTER_ECO_OUT)/final.odb
	$(call cluster_eco_timing,final,$(CLUSTER_ECO_OUT)/final.odb)

# ----------------------------------------------------------------------------
# GDS and report
# ----------------------------------------------------------------------------

$(CLUSTER_ECO_OUT)/final.gds: $(CLUSTER_ECO_OUT)/final.odb $(CLUSTER_ECO_OUT)/stamps/stream
	@echo "klayout flow/cluster/stream.py > $(CLUSTER_ECO_OUT)/logs/6_stream.log"
	@klayout -zz -r flow/cluster/stream.py \
	    -rd tech_file=$(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(CLUSTER_ECO_LEFS)" -rd gds_files="$(CLUSTER_ECO_GDS)" \
	    -rd in_def=$(CLUSTER_ECO_OUT)/final.def -rd out_file=$@ \
	    -rd report=$(CLUSTER_ECO_OUT)/reports/final_gds.txt > $(CLUSTER_ECO_OUT)/logs/6_stream.log 2>&1 \
	    || { tail -20 $(CLUSTER_ECO_OUT)/logs/6_stream.log; exit 1; }
	@grep "tile from" $(CLUSTER_ECO_OUT)/reports/final_gds.txt

$(CLUSTER_ECO_OUT)/reports/eco_summary.txt: $(CLUSTER_ECO_OUT)/reports/final_timing.txt $(CLUSTER_ECO_OUT)/final.gds \
        flow/cluster_eco/report.py
	@echo "openroad flow/cluster_eco/report.py > $(CLUSTER_ECO_OUT)/logs/report.log"
	@$(CLUSTER_ECO_ENV) openroad -python -no_init -exit flow/cluster_eco/report.py \
	    > $(CLUSTER_ECO_OUT)/logs/report.log 2>&1 || { tail -20 $(CLUSTER_ECO_OUT)/logs/report.log; exit 1; }
	@cat $@

cluster-eco-round: $(CLUSTER_ECO_OUT)/final.gds $(CLUSTER_ECO_OUT)/reports/eco_summary.txt

cluster-eco-clean:
	rm -rf $(CLUSTER_ECO_OUT)
