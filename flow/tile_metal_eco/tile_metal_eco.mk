# ==============================================================================
# tile_metal_eco.mk : metal-only ECO of the routed ECO tile
# ==============================================================================
TILE_METAL_OUT   := build/tile_metal_eco
TILE_METAL_START ?= $(TILE_ECO_OUT)/final.odb
TILE_METAL_RTL    = $(TILE_MODULES:%=$(ECO_METAL_SRC)/rtl/%.sv)

# The route and report scripts of the rounding ECO run on this folder.
# TILE_ECO_DIODES=0 keeps the antenna repair from adding cells.
TILE_METAL_ENV = $(TILE_ENV) \
                 TILE_ECO_OUT=$(abspath $(TILE_METAL_OUT)) \
                 TILE_ECO_START=$(abspath $(TILE_METAL_START)) \
                 TILE_METAL_START=$(abspath $(TILE_METAL_START)) \
                 TILE_ECO_DIODES=0

TILE_METAL_OPENROAD = $(TILE_METAL_ENV) openroad -no_init -exit -threads $(TILE_THREADS)

.PHONY: tile-metal-eco tile-metal-eco-synth tile-metal-eco-rewire tile-metal-eco-route tile-metal-eco-final

tile-metal-eco: $(TILE_METAL_OUT)/synth/ope_tile.v $(TILE_METAL_OUT)/views/ope_tile.lef \
                $(TILE_METAL_OUT)/reports/eco_summary.txt $(TILE_METAL_OUT)/reports/metal_paths.txt

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# Its netlist is the reference of the equivalence check, and no cell of it
# enters the layout.
tile-metal-eco-synth: $(TILE_METAL_OUT)/synth/ope_tile.v

$(TILE_METAL_OUT)/stamps/synth: tile-stamps-force eco-metal-src
	$(call tile_stamp,$(TILE_METAL_RTL) $(TILE_CONFIG) constraints/ope_tile_flow.sdc,$(TILE_DONT_USE))

$(TILE_METAL_OUT)/synth/ope_tile.v: $(TILE_METAL_OUT)/stamps/synth
	$(call tile_eco_synth,$(TILE_METAL_OUT),$(TILE_METAL_RTL))

# ------------------------------------------------------------------------------
# Rewiring and routing
# ------------------------------------------------------------------------------
tile-metal-eco-rewire: $(TILE_METAL_OUT)/eco_1_rewire.odb
tile-metal-eco-route: $(TILE_METAL_OUT)/5_2_route.odb

$(TILE_METAL_OUT)/eco_1_rewire.odb: $(TILE_METAL_START) flow/tile_metal_eco/rewire.tcl
	@mkdir -p $(TILE_METAL_OUT)/logs $(TILE_METAL_OUT)/reports
	@echo "openroad flow/tile_metal_eco/rewire.tcl > $(TILE_METAL_OUT)/logs/eco_1_rewire.log"
	@$(TILE_METAL_OPENROAD) -log $(TILE_METAL_OUT)/logs/eco_1_rewire.log flow/tile_metal_eco/rewire.tcl > /dev/null
	@grep "^rewire:" $(TILE_METAL_OUT)/logs/eco_1_rewire.log

$(TILE_METAL_OUT)/5_2_route.odb: $(TILE_METAL_OUT)/eco_1_rewire.odb flow/tile_eco/route.tcl flow/common/vt_swap.tcl
	$(call tile_eco_route_sessions,$(TILE_METAL_OUT),$(TILE_METAL_OPENROAD),eco_1_rewire.odb)

# ------------------------------------------------------------------------------
# Final database, stream, views and reports
# ------------------------------------------------------------------------------
# The start is filled, so the finish script finds no free site to fill, and
# the frozen check of the base layers holds it to that.
tile-metal-eco-final: $(TILE_METAL_OUT)/final.gds

$(TILE_METAL_OUT)/final.odb: $(TILE_METAL_OUT)/5_2_route.odb flow/tile/finish.tcl
	$(call tile_eco_finish,$(TILE_METAL_OUT))

$(TILE_METAL_OUT)/final.gds: $(TILE_METAL_OUT)/final.odb flow/tile/stream.py
	$(call tile_eco_stream,$(TILE_METAL_OUT))

$(TILE_METAL_OUT)/views/ope_tile.lef: $(TILE_METAL_OUT)/final.gds flow/tile/views_routed.tcl $(TILE_VIEW_FILES)
	$(call tile_eco_views,$(TILE_METAL_OUT))

$(TILE_METAL_OUT)/reports/eco_summary.txt: $(TILE_METAL_OUT)/final.odb flow/tile_eco/report.py
	@$(TILE_METAL_ENV) openroad -python -no_init -exit -threads $(TILE_THREADS) flow/tile_eco/report.py \
	    > $(TILE_METAL_OUT)/logs/eco_report.log 2>&1 || { tail -20 $(TILE_METAL_OUT)/logs/eco_report.log; exit 1; }
	@cat $@

# Worst paths through the rewired cells, one session a corner
$(TILE_METAL_OUT)/reports/metal_paths.txt: $(TILE_METAL_OUT)/final.odb flow/tile_metal_eco/paths.tcl
	@for corner in SS FF; do \
	    echo "openroad flow/tile_metal_eco/paths.tcl ($$corner) > $(TILE_METAL_OUT)/logs/metal_paths_$$corner.log"; \
	    TILE_CORNER=$$corner $(TILE_METAL_ENV) openroad -no_init -exit -threads 1 \
	        -log $(TILE_METAL_OUT)/logs/metal_paths_$$corner.log flow/tile_metal_eco/paths.tcl > /dev/null || exit 1; \
	done
	@cat $(TILE_METAL_OUT)/reports/metal_paths_SS.txt $(TILE_METAL_OUT)/reports/metal_paths_FF.txt > $@
	@grep "^worst" $@
