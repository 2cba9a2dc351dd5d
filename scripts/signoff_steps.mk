# ==============================================================================
# signoff_steps.mk : the steps of make signoff and the order they need
# ==============================================================================
# Run by make signoff with -j: a step starts as soon as the steps it reads
# have ended, so independent steps run side by side. Each step calls the
# project's Makefile serially (-j1) and writes build/signoff_steps/NAME.log
# and NAME.result. A step runs even when one before it failed, and the
# Makefile's signoff target fails at the end if any step did.
SHELL             := /bin/bash
SIGNOFF_STEP_LOGS ?= build/signoff_steps
S                 := $(SIGNOFF_STEP_LOGS)

# Listed with the longest chain first: make starts ready steps in this order.
SIGNOFF_STEPS = tile-final tile-views cluster-final tile-eco \
                cluster-eco-round signoff-cluster-eco flat-sessions-eco view-check-eco flat-compare-eco \
                signoff-cluster flat-sessions view-check flat-timing-fault view-check-fault flat-compare \
                signoff-tile signoff-tile-eco \
                check-reset check-floorplan check-floorplan-cluster check-floorplan-final \
                check-scan check-scan-final check-ir-sources check-wells

step = $(S)/$(1).result

.PHONY: all
all: $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name)))

$(S)/%.result:
	@start=$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory -f Makefile $* TILE_VIEWS_SOURCE=route > $(S)/$*.log 2>&1; \
	then result=pass; else result=fail; fi; \
	echo "signoff step $*: $$result, $$(( $$(date +%s) - start )) s" | tee $@

# Tiles: the routed tile, its views, its sign-off and its ECO round, which
# reads only the routed tile and builds only build/tile_eco.
$(call step,tile-views):        $(call step,tile-final)
$(call step,signoff-tile):      $(call step,tile-views)
$(call step,tile-eco):          $(call step,tile-views)
$(call step,signoff-tile-eco):  $(call step,tile-eco)

# The top on the views of the routed tile, and its ECO round on the ECO
# tile's views, which keeps the frozen top as it is.
$(call step,cluster-final):     $(call step,tile-views)
$(call step,cluster-eco-round): $(call step,cluster-final) $(call step,tile-eco)
$(call step,signoff-cluster):   $(call step,cluster-final)
$(call step,signoff-cluster-eco): $(call step,cluster-eco-round)

# Flat timing, frozen: the sessions extract the top into build/flat; the
# view check reads that extraction; the planted flat fault extracts into
# build/flat again, so it follows the view check, and the planted view fault
# reads the view check's flat session. The comparison sets the flat figures
# beside each level's sign-off report, so it follows both sign-off runs.
$(call step,flat-sessions):     $(call step,cluster-final)
$(call step,view-check):        $(call step,flat-sessions)
$(call step,flat-timing-fault): $(call step,view-check)
$(call step,view-check-fault):  $(call step,flat-timing-fault)
$(call step,flat-compare):      $(call step,flat-sessions) $(call step,signoff-tile) $(call step,signoff-cluster)

# Flat timing after the ECO, in build/flat_eco, in the same order.
$(call step,flat-sessions-eco): $(call step,cluster-eco-round)
$(call step,view-check-eco):    $(call step,flat-sessions-eco)
$(call step,flat-compare-eco):  $(call step,flat-sessions-eco) $(call step,signoff-tile-eco) $(call step,signoff-cluster-eco)

# Own checks: the reset check reads only the RTL, the floorplan check of
# the tile its placed database, the rest both routed levels.
$(call step,check-floorplan):   $(call step,tile-final)
$(foreach name,check-floorplan-cluster check-floorplan-final check-scan check-scan-final check-ir-sources check-wells, \
    $(eval $(call step,$(name)): $(call step,cluster-final)))

.PHONY: print-steps
print-steps:
	@echo $(SIGNOFF_STEPS)
