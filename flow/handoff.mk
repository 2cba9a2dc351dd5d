# ============================================================================
# handoff.mk : hand-off views of the ECO tile and the ECO cluster
# ============================================================================

HANDOFF_OUT      ?= build/handoff
HANDOFF_WORK      = $(HANDOFF_OUT)/work
HANDOFF_THREADS  ?= $(CLUSTER_ECO_THREADS)
HANDOFF_TILE     ?= $(CLUSTER_ECO_TILE)
HANDOFF_CLUSTER  ?= $(CLUSTER_ECO_OUT)
HANDOFF_CORNERS   = SS TT FF
HANDOFF_MODES     = func shift
HANDOFF_ECO      ?= ECO

# The ECO stages' outputs, so that make handoff builds them first. A frozen
# tile standing in (CLUSTER_ECO_TILE_TARGET left empty) is taken as it is,
# because its files belong to the frozen flow's rules.
HANDOFF_TILE_DEPENDS    ?= $(if $(CLUSTER_ECO_TILE_TARGET),$(HANDOFF_TILE)/final.gds $(HANDOFF_TILE)/views/ope_tile.lef)
HANDOFF_CLUSTER_DEPENDS ?= $(HANDOFF_CLUSTER)/final.gds $(HANDOFF_CLUSTER)/reports/eco_summary.txt

# Copies as destination=source
HANDOFF_TILE_COPIES = ope_tile.gds=$(HANDOFF_TILE)/final.gds \
                      ope_tile.lef=$(HANDOFF_TILE)/views/ope_tile.lef \
                      ope_tile.v=$(HANDOFF_TILE)/final.v \
                      $(foreach corner,$(HANDOFF_CORNERS),ope_tile_$(corner).lib=$(HANDOFF_TILE)/views/ope_tile_$(corner).lib) \
                      $(foreach corner,$(HANDOFF_CORNERS),ope_tile_$(corner).spef=$(HANDOFF_TILE)/views/ope_tile_$(corner).spef)
HANDOFF_CLUSTER_COPIES = ope_cluster.gds=$(HANDOFF_CLUSTER)/final.gds \
                         ope_cluster.v=$(HANDOFF_CLUSTER)/final.v

HANDOFF_ENV = CLUSTER_ROOT=$(CURDIR) \
              PLATFORM_DIR=$(CLUSTER_PLATFORM) \
              HANDOFF_DB=$(abspath $(HANDOFF_CLUSTER))/final.odb \
              HANDOFF_TILE_VIEWS=$(abspath $(HANDOFF_TILE))/views \
              HANDOFF_VIEWS=$(abspath $(HANDOFF_OUT))/ope_cluster \
              HANDOFF_THREADS=$(HANDOFF_THREADS) \
              QT_QPA_PLATFORM=offscreen

# Copies each destination=source pair into a level's folder and notes where
# it came from.
define handoff_copy
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)
	@rm -f $@.new
	@for pair in $(2); do \
	    cp $${pair#*=} $(HANDOFF_OUT)/$(1)/$${pair%%=*} || exit 1; \
	    echo "$(1)/$${pair%%=*} $${pair#*=}" >> $@.new; \
	done
endef

.PHONY: handoff handoff-force handoff-clean
handoff-force:

handoff: $(HANDOFF_OUT)/manifest.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(HANDOFF_OUT)/stamps/tile: handoff-force $(HANDOFF_TILE_DEPENDS)
	$(call cluster_eco_stamp,$(foreach pair,$(HANDOFF_TILE_COPIES),$(lastword $(subst =, ,$(pair)))),$(HANDOFF_TILE_COPIES))

$(HANDOFF_OUT)/stamps/cluster: handoff-force $(HANDOFF_CLUSTER_DEPENDS) $(HANDOFF_TILE_DEPENDS)
	$(call cluster_eco_stamp,$(foreach pair,$(HANDOFF_CLUSTER_COPIES),$(lastword $(subst =, ,$(pair)))) \
	    $(HANDOFF_CLUSTER)/final.odb flow/cluster_eco/views.tcl flow/cluster_eco/model.tcl $(TILE_VIEW_FILES) \
	    scripts/flat_timing/ground_ports.py $(HANDOFF_TILE)/final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/views/ope_tile_$(corner).lib),$(HANDOFF_CLUSTER_COPIES))

# ----------------------------------------------------------------------------
# Tile: copies of the ECO tile's layout, netlist and views
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/tile.txt: $(HANDOFF_OUT)/stamps/tile
	@rm -rf $(HANDOFF_OUT)/ope_tile
	$(call handoff_copy,ope_tile,$(HANDOFF_TILE_COPIES))
	@mv -f $@.new $@
	@echo "handoff: ope_tile from $(HANDOFF_TILE)"

# ----------------------------------------------------------------------------
# Cluster: layout and netlist copied, views written from the ECO top
# ----------------------------------------------------------------------------
# flow/cluster_eco/views.tcl extracts the top and writes its abstract. The
# timing models are then written flat with the ECO tiles by
# flow/cluster_eco/model.tcl, from the tile's parasitics with its port
# couplings grounded (scripts/flat_timing/ground_ports.py), one corner a
# session and the three side by side.
HANDOFF_MODEL_ENV = MODEL_ROOT=$(CURDIR) MODEL_PLATFORM=$(CLUSTER_PLATFORM) \
                    MODEL_WORK=$(abspath $(HANDOFF_WORK))/model \
                    MODEL_TILE_NETLIST=$(abspath $(HANDOFF_TILE))/final.v \
                    MODEL_CLUSTER_NETLIST=$(abspath $(HANDOFF_CLUSTER))/final.v

$(HANDOFF_WORK)/cluster.txt: $(HANDOFF_OUT)/stamps/cluster
	@rm -rf $(HANDOFF_OUT)/ope_cluster
	$(call handoff_copy,ope_cluster,$(HANDOFF_CLUSTER_COPIES))
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "openroad flow/cluster_eco/views.tcl ($$corner) > $(HANDOFF_WORK)/views_$$corner.log"; \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) \
	        -log $(HANDOFF_WORK)/views_$$corner.log flow/cluster_eco/views.tcl > /dev/null || exit 1; \
	    python3 scripts/flat_timing/ground_ports.py $(HANDOFF_TILE)/views/ope_tile_$$corner.spef \
	        $(HANDOFF_WORK)/ope_tile_$${corner}_grounded.spef > /dev/null || exit 1; \
	    echo "ope_cluster/ope_cluster_$$corner.spef flow/cluster_eco/views.tcl($(HANDOFF_CLUSTER)/final.odb)" >> $@.new; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "sta flow/cluster_eco/model.tcl ($$corner) > $(HANDOFF_WORK)/model_$$corner.log"; \
	    $(HANDOFF_MODEL_ENV) MODEL_CORNER=$$corner \
	        MODEL_CLUSTER_SPEF=$(abspath $(HANDOFF_OUT))/ope_cluster/ope_cluster_$$corner.spef \
	        MODEL_TILE_SPEF=$(abspath $(HANDOFF_WORK))/ope_tile_$${corner}_grounded.spef \
	        MODEL_LIB=$(abspath $(HANDOFF_OUT))/ope_cluster/ope_cluster_$$corner.lib \
	        sta -no_init -exit -threads 4 flow/cluster_eco/model.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
	    if [ -f $(HANDOFF_OUT)/ope_cluster/ope_cluster_$$corner.lib ]; then \
	        echo "ope_cluster/ope_cluster_$$corner.lib flow/cluster_eco/model.tcl($(HANDOFF_CLUSTER)/final.v, $(HANDOFF_TILE)/final.v)" >> $@.new; \
	    else tail -5 $(HANDOFF_WORK)/model_$$corner.log; status=1; fi; \
	done; exit $$status
	@echo "ope_cluster/ope_cluster.lef flow/cluster_eco/views.tcl($(HANDOFF_CLUSTER)/final.odb)" >> $@.new
	@mv -f $@.new $@
	@echo "handoff: ope_cluster from $(HANDOFF_CLUSTER)"

# ----------------------------------------------------------------------------
# SDCs resolved on the routed databases
# ----------------------------------------------------------------------------
# flow/common/handoff_sdc.tcl reads a level's routed database with the
# hand-off's Liberty and SPEF of one corner, sources the project's SDC of
# one mode after the clock tree and writes it resolved: clocks propagated
# and every port budget on the reference pin that sign-off measures at that
# corner. One corner a session, several sessions side by side.
HANDOFF_SDC_JOBS    ?= 3
HANDOFF_SDC_THREADS ?= 1
HANDOFF_SDC_SCRIPTS  = flow/common/handoff_sdc.tcl /opt/signoff/sdc.tcl

HANDOFF_SDC_ENV = HANDOFF_ROOT=$(CURDIR) \
                  HANDOFF_PLATFORM=$(CLUSTER_PLATFORM) \
                  HANDOFF_THREADS=$(HANDOFF_SDC_THREADS) \
                  QT_QPA_PLATFORM=offscreen

# Macro Liberty of a level at a corner
handoff_sdc_macros = $(if $(filter ope_tile,$(1)),$(CLUSTER_PLATFORM)/lib/NLDM/fakeram_256x64.lib,$(abspath $(HANDOFF_OUT))/ope_tile/ope_tile_$(2).lib)

# Level and database: one session a mode and corner, a manifest row a file
define handoff_sdc
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_OUT)/$(1)/$(1)_*_*.sdc $@.new
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo "$$mode $$corner"; done; done | \
	    xargs -P $(HANDOFF_SDC_JOBS) -L 1 bash -c 'mode=$$0 corner=$$1; \
	        log=$(HANDOFF_WORK)/sdc_$(1)_$${mode}_$$corner.log; \
	        echo "openroad flow/common/handoff_sdc.tcl ($(1) $$mode $$corner) > $$log"; \
	        $(HANDOFF_SDC_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_DB=$(abspath $(2)) \
	            HANDOFF_SPEF=$(abspath $(HANDOFF_OUT))/$(1)/$(1)_$$corner.spef \
	            HANDOFF_MACRO_LIBS="$(call handoff_sdc_macros,$(1),$$corner)" \
	            HANDOFF_SDC=$(abspath $(HANDOFF_OUT))/$(1)/$(1)_$${mode}_$$corner.sdc \
	            openroad -exit -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) \
	            flow/common/handoff_sdc.tcl > $$log 2>&1 || { grep -h "^handoff_sdc:\|^\[ERROR\|^Error" $$log | tail -5; exit 1; }' \
	    || status=1; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    file=$(1)/$(1)_$${mode}_$$corner.sdc; \
	    if [ -f $(HANDOFF_OUT)/$$file ]; then \
	        echo "$$file flow/common/handoff_sdc.tcl(constraints/$(1)_$$mode.sdc, $(2))" >> $@.new; \
	    else echo "handoff: no $$file"; status=1; fi; \
	done; done; exit $$status
	@mv -f $@.new $@
endef

$(HANDOFF_OUT)/stamps/tile_sdc: handoff-force $(HANDOFF_TILE_DEPENDS)
	$(call cluster_eco_stamp,$(HANDOFF_SDC_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),constraints/ope_tile_$(mode).sdc) \
	    $(HANDOFF_TILE)/final.odb,$(HANDOFF_TILE))

$(HANDOFF_OUT)/stamps/cluster_sdc: handoff-force $(HANDOFF_CLUSTER_DEPENDS)
	$(call cluster_eco_stamp,$(HANDOFF_SDC_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),constraints/ope_cluster_$(mode).sdc) \
	    $(HANDOFF_CLUSTER)/final.odb,$(HANDOFF_CLUSTER))

# Each reads the Liberty and SPEF that its level's copies and views put in
# place, so each follows them.
$(HANDOFF_WORK)/tile_sdc.txt: $(HANDOFF_OUT)/stamps/tile_sdc $(HANDOFF_WORK)/tile.txt
	$(call handoff_sdc,ope_tile,$(HANDOFF_TILE)/final.odb)
	@echo "handoff: ope_tile SDCs from $(HANDOFF_TILE)/final.odb"

$(HANDOFF_WORK)/cluster_sdc.txt: $(HANDOFF_OUT)/stamps/cluster_sdc $(HANDOFF_WORK)/cluster.txt $(HANDOFF_WORK)/tile.txt
	$(call handoff_sdc,ope_cluster,$(HANDOFF_CLUSTER)/final.odb)
	@echo "handoff: ope_cluster SDCs from $(HANDOFF_CLUSTER)/final.odb"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# One row a file: size, SHA-1, level, corner, mode and the file or script
# that made it.
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_WORK)/tile.txt $(HANDOFF_WORK)/tile_sdc.txt \
                              $(HANDOFF_WORK)/cluster.txt $(HANDOFF_WORK)/cluster_sdc.txt
	@{ echo "Hand-off views of ope_tile and ope_cluster after the $(HANDOFF_ECO)"; \
	   echo "commit     $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	   echo "written    $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	   echo "tile       $(HANDOFF_TILE)$(if $(CLUSTER_ECO_TILE_TARGET),, (frozen tile standing in for the ECO tile))"; \
	   echo "cluster    $(HANDOFF_CLUSTER), $$(cat $(HANDOFF_CLUSTER)/reports/round.txt) round"; \
	   echo; \
	   printf '%-38s %10s  %-40s  %-11s %-6s %-6s %s\n' file bytes sha1 level corner mode "made by"; \
	   cat $^ | while read file source; do \
	       base=$$(basename $$file); \
	       corner=$$(echo $$base | sed -n 's/.*_\(SS\|TT\|FF\)\..*/\1/p'); \
	       mode=$$(echo $$base | sed -n 's/.*_\(func\|shift\)[_.].*/\1/p'); \
	       printf '%-38s %10d  %-40s  %-11s %-6s %-6s %s\n' $$file \
	           $$(stat -c %s $(HANDOFF_OUT)/$$file) $$(sha1sum $(HANDOFF_OUT)/$$file | cut -d' ' -f1) \
	           $${file%%/*} $${corner:--} $${mode:--} "$$source"; \
	   done; } > $@.new
	@mv -f $@.new $@
	@cat $@

handoff-clean:
	rm -rf $(HANDOFF_OUT)
