# ==============================================================================
# hold_survey.mk : hold buffers of a build by class and pass
# ==============================================================================
HOLD_SURVEY_BUILD   ?=
HOLD_SURVEY_OUT     ?=
HOLD_SURVEY_SDC     ?= constraints/ope_cluster_func.sdc
HOLD_SURVEY_THREADS ?= 2
HOLD_SURVEY_TIMEOUT ?= 3600
HOLD_SURVEY_WORK     = $(HOLD_SURVEY_OUT)/work
HOLD_SURVEY_TILE     = $(HOLD_SURVEY_BUILD)/ope_tile
HOLD_SURVEY_CLUSTER  = $(HOLD_SURVEY_BUILD)/ope_cluster
HOLD_SURVEY_SPEF     = $(HOLD_SURVEY_CLUSTER)/5_3_eco_after.spef

# The first database of each list comes before any hold repair, each one
# between is the output of one repair, and the last is surveyed.
HOLD_SURVEY_TILE_STAGES       = 4_1_tree 4_cts 5_1_grt final
HOLD_SURVEY_CLUSTER_STAGES    = 4_1_tree 4_cts 5_1_grt 5_3_eco final
HOLD_SURVEY_TILE_DATABASES    = $(HOLD_SURVEY_TILE_STAGES:%=$(HOLD_SURVEY_TILE)/%.odb)
HOLD_SURVEY_CLUSTER_DATABASES = $(HOLD_SURVEY_CLUSTER_STAGES:%=$(HOLD_SURVEY_CLUSTER)/%.odb)

HOLD_SURVEY_OPENROAD = timeout $(HOLD_SURVEY_TIMEOUT) openroad -no_init -exit -threads $(HOLD_SURVEY_THREADS)

# Runs one script with its environment into work/NAME.log
define hold_survey_run
	@echo "openroad $(2) > $(HOLD_SURVEY_WORK)/$(1).log"
	@$(3) $(HOLD_SURVEY_OPENROAD) flow/hold_survey/$(2) > $(HOLD_SURVEY_WORK)/$(1).log 2>&1 || \
	    { status=$$?; tail -n 5 $(HOLD_SURVEY_WORK)/$(1).log; \
	      echo "hold-survey: $(2) failed with status $$status (124 is the time limit)"; exit 1; }
endef

.PHONY: hold-survey

hold-survey:
	@test -n "$(HOLD_SURVEY_BUILD)" -a -n "$(HOLD_SURVEY_OUT)" || \
	    { echo "hold-survey: give HOLD_SURVEY_BUILD and HOLD_SURVEY_OUT"; exit 1; }
	@test -d "$(HOLD_SURVEY_BUILD)" || { echo "hold-survey: $(HOLD_SURVEY_BUILD) is not a folder"; exit 1; }
	@rm -rf $(HOLD_SURVEY_WORK) $(HOLD_SURVEY_OUT)/tile.tsv $(HOLD_SURVEY_OUT)/cluster.tsv $(HOLD_SURVEY_OUT)/classes.rst
	@mkdir -p $(HOLD_SURVEY_WORK)
	$(call hold_survey_run,tile_names,hold_names.tcl, \
	    HOLD_SURVEY_DATABASES="$(HOLD_SURVEY_TILE_DATABASES)" \
	    HOLD_SURVEY_NAMES=$(HOLD_SURVEY_WORK)/tile_names.tsv HOLD_SURVEY_STAGES=$(HOLD_SURVEY_WORK)/tile_stages.tsv)
	$(call hold_survey_run,tile_paths,tile_paths.tcl, \
	    HOLD_SURVEY_DB=$(lastword $(HOLD_SURVEY_TILE_DATABASES)) HOLD_SURVEY_PATHS=$(HOLD_SURVEY_WORK)/tile_paths.tsv)
	$(call hold_survey_run,cluster_names,hold_names.tcl, \
	    HOLD_SURVEY_DATABASES="$(HOLD_SURVEY_CLUSTER_DATABASES)" \
	    HOLD_SURVEY_NAMES=$(HOLD_SURVEY_WORK)/cluster_names.tsv HOLD_SURVEY_STAGES=$(HOLD_SURVEY_WORK)/cluster_stages.tsv)
	$(call hold_survey_run,cluster_paths,cluster_paths.tcl, \
	    HOLD_SURVEY_DB=$(lastword $(HOLD_SURVEY_CLUSTER_DATABASES)) HOLD_SURVEY_SPEF=$(HOLD_SURVEY_SPEF) \
	    HOLD_SURVEY_SDC=$(HOLD_SURVEY_SDC) HOLD_SURVEY_TILE_VIEWS=$(HOLD_SURVEY_TILE)/views \
	    HOLD_SURVEY_PLATFORM=$(FLOW_HOME)/platforms/asap7 HOLD_SURVEY_PATHS=$(HOLD_SURVEY_WORK)/cluster_paths.tsv)
	python3 flow/hold_survey/hold_survey.py $(HOLD_SURVEY_BUILD) $(HOLD_SURVEY_OUT) $(HOLD_SURVEY_SPEF) \
	    "$(HOLD_SURVEY_TILE_STAGES)" "$(HOLD_SURVEY_CLUSTER_STAGES)"
