# ==============================================================================
# handoff_check.mk : hand-off SDCs timed alone against sign-off
# ==============================================================================
HANDOFF_CHECK_OUT     ?= build/handoff_check
HANDOFF_CHECK_JOBS    ?= 4
HANDOFF_CHECK_LEVELS  ?= ope_tile ope_cluster
HANDOFF_CHECK_MODES   ?= func shift
HANDOFF_CHECK_CORNERS  = SS FF

# Sign-off runs of the levels that the hand-off carries
HANDOFF_CHECK_SIGNOFF ?= ope_tile=build/signoff/ope_tile_eco ope_cluster=build/signoff/ope_cluster_eco

HANDOFF_CHECK_ENV = CHECK_HANDOFF=$(abspath $(HANDOFF_OUT)) \
                    CHECK_PLATFORM=$(FLOW_HOME)/platforms/asap7

# Sessions as LEVEL:MODE:CORNER:SDC, into the folder given
handoff_check_sessions = $(foreach level,$(1),$(foreach mode,$(2),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                           $(level):$(mode):$(corner):$(if $(3),$(3)/$(level)_$(mode).sdc,$(abspath $(HANDOFF_OUT))/$(level)/$(level)_$(mode)_$(corner).sdc))))

# Runs the sessions in folder 4. A failed session leaves no table, which the
# comparison reports as missing.
define handoff_check_run
	@mkdir -p $(4)
	@rm -f $(4)/*.tsv $(4)/*.log
	@for session in $(call handoff_check_sessions,$(1),$(2),$(3)); do echo $$session; done | \
	    xargs -P $(HANDOFF_CHECK_JOBS) -I{} bash -c 'IFS=: read level mode corner sdc <<< "{}"; \
	        log=$(4)/$${level}_$${mode}_$$corner.log; \
	        echo "sta scripts/handoff_check/session.tcl ($$level $$mode $$corner) > $$log"; \
	        env $(HANDOFF_CHECK_ENV) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	            CHECK_OUT=$(abspath $(4))/$${level}_$${mode}_$$corner.tsv \
	            sta -no_init -exit -threads 1 scripts/handoff_check/session.tcl > $$log 2>&1 || \
	            { grep "^check:\|^Error" $$log; exit 1; }' || true
endef

handoff_check_compare = python3 scripts/handoff_check/compare.py --check $(1) --levels "$(2)" --modes "$(3)" \
                            $(foreach run,$(HANDOFF_CHECK_SIGNOFF),--signoff $(run)) --out $(1)/handoff_check.txt

.PHONY: handoff-check handoff-check-fault

# ------------------------------------------------------------------------------
# Sessions and comparison
# ------------------------------------------------------------------------------
# Reads the hand-off as it is. make handoff builds it.
handoff-check:
	$(call handoff_check_run,$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_MODES),,$(HANDOFF_CHECK_OUT))
	@$(call handoff_check_compare,$(HANDOFF_CHECK_OUT),$(HANDOFF_CHECK_LEVELS),$(HANDOFF_CHECK_MODES))

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# The project's own tile SDC of the functional mode in place of the resolved
# one. Read alone it leaves the clocks ideal and counts the budgets from the
# clock edge at the port, so the comparison must fail on slack and on ideal
# clocks.
HANDOFF_FAULT_OUT = $(HANDOFF_CHECK_OUT)/fault

handoff-check-fault:
	$(call handoff_check_run,ope_tile,func,$(CURDIR)/constraints,$(HANDOFF_FAULT_OUT))
	@if $(call handoff_check_compare,$(HANDOFF_FAULT_OUT),ope_tile,func); then \
	    echo "the unresolved SDC passed the hand-off check"; exit 1; fi
	@grep -q ": .* ps fresh .* ps at sign-off" $(HANDOFF_FAULT_OUT)/handoff_check.txt && \
	    grep -q "clock ideal in the fresh session" $(HANDOFF_FAULT_OUT)/handoff_check.txt || \
	    { echo "the unresolved SDC failed the hand-off check for another reason"; exit 1; }
	@echo "unresolved SDC caught: $$(sed -n 's/^failures //p' $(HANDOFF_FAULT_OUT)/handoff_check.txt) failures"
