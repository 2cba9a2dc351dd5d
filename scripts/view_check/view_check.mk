# ==============================================================================
# view_check.mk : each level's Liberty views against flat timing
# ==============================================================================
VIEW_CHECK_OUT     ?= build/view_check
VIEW_CHECK_JOBS    ?= 4
VIEW_CHECK_MODES   ?= func shift
VIEW_CHECK_CORNERS ?= SS FF

# Frozen design, after flat-timing has extracted the top and grounded the
# tile's port couplings (scripts/flat_timing/flat.mk)
VIEW_TILE_VIEWS    ?= build/ope_tile/views
VIEW_TILE_NETLIST  ?= build/ope_tile/final.v
VIEW_CLUSTER       ?= build/ope_cluster
VIEW_CLUSTER_SPEF  ?= build/flat
# Empty writes the cluster's views into the check's folder with the
# hand-off's script; else the folder of the views to check
VIEW_CLUSTER_VIEWS ?=

view_check_cluster_views = $(or $(VIEW_CLUSTER_VIEWS),$(VIEW_CHECK_OUT)/cluster_views)

VIEW_CHECK_ENV = CHECK_ROOT=$(CURDIR) \
                 CHECK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
                 CHECK_TILE_NETLIST=$(abspath $(VIEW_TILE_NETLIST)) \
                 CHECK_CLUSTER_NETLIST=$(abspath $(VIEW_CLUSTER))/final.v

# One session: level, source, mode, corner
define view_check_session
CHECK_LEVEL=$(1) CHECK_SOURCE=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) \
CHECK_OUT=$(abspath $(VIEW_CHECK_OUT))/$(1)_$(2)_$(3)_$(4) \
CHECK_TILE_LIB=$(abspath $(VIEW_TILE_VIEWS))/ope_tile_$(4).lib \
CHECK_TILE_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_tile_$(4)_grounded.spef \
CHECK_CLUSTER_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_cluster_$(4).spef \
CHECK_CLUSTER_LIB=$(abspath $(view_check_cluster_views))/ope_cluster_$(4).lib
endef

VIEW_CHECK_SESSIONS = $(foreach level,tile cluster,$(foreach source,view flat,$(foreach mode,$(VIEW_CHECK_MODES), \
                        $(foreach corner,$(VIEW_CHECK_CORNERS),$(level):$(source):$(mode):$(corner)))))

.PHONY: view-check view-check-eco view-check-fault view-check-cluster-views

# ------------------------------------------------------------------------------
# Cluster views of the frozen top
# ------------------------------------------------------------------------------
# The hand-off's model script on the frozen top, with the parasitics that
# flat timing extracted.
view-check-cluster-views:
	@mkdir -p $(VIEW_CHECK_OUT)/cluster_views
	@rm -f $(VIEW_CHECK_OUT)/cluster_views/*.lib
	@for corner in $(VIEW_CHECK_CORNERS); do \
	    echo "sta flow/cluster_eco/model.tcl ($$corner) > $(VIEW_CHECK_OUT)/cluster_views/model_$$corner.log"; \
	    MODEL_ROOT=$(CURDIR) MODEL_PLATFORM=$(FLOW_HOME)/platforms/asap7 MODEL_CORNER=$$corner \
	    MODEL_WORK=$(abspath $(VIEW_CHECK_OUT))/cluster_views/work \
	    MODEL_TILE_NETLIST=$(abspath $(VIEW_TILE_NETLIST)) MODEL_CLUSTER_NETLIST=$(abspath $(VIEW_CLUSTER))/final.v \
	    MODEL_CLUSTER_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_cluster_$$corner.spef \
	    MODEL_TILE_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_tile_$${corner}_grounded.spef \
	    MODEL_LIB=$(abspath $(VIEW_CHECK_OUT))/cluster_views/ope_cluster_$$corner.lib \
	    sta -no_init -exit -threads 4 flow/cluster_eco/model.tcl > $(VIEW_CHECK_OUT)/cluster_views/model_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    [ -f $(VIEW_CHECK_OUT)/cluster_views/ope_cluster_$$corner.lib ] || \
	        { tail -5 $(VIEW_CHECK_OUT)/cluster_views/model_$$corner.log; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Sessions and comparison
# ------------------------------------------------------------------------------
# A failed session leaves no ports.tsv, which the comparison reports as
# missing, so the check fails.
view-check: $(if $(VIEW_CLUSTER_VIEWS),,view-check-cluster-views)
	@mkdir -p $(VIEW_CHECK_OUT)
	@rm -rf $(addprefix $(VIEW_CHECK_OUT)/,tile_* cluster_*_func_* cluster_*_shift_*)
	@status=0; for session in $(VIEW_CHECK_SESSIONS); do echo $$session; done | \
	    xargs -P $(VIEW_CHECK_JOBS) -I{} bash -c 'IFS=: read level source mode corner <<< "{}"; \
	        log=$(VIEW_CHECK_OUT)/$${level}_$${source}_$${mode}_$${corner}.log; \
	        echo "sta scripts/view_check/session.tcl ($$level $$source $$mode $$corner) > $$log"; \
	        env $(VIEW_CHECK_ENV) CHECK_LEVEL=$$level CHECK_SOURCE=$$source CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            CHECK_OUT=$(abspath $(VIEW_CHECK_OUT))/$${level}_$${source}_$${mode}_$${corner} \
	            CHECK_TILE_LIB=$(abspath $(VIEW_TILE_VIEWS))/ope_tile_$${corner}.lib \
	            CHECK_TILE_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_tile_$${corner}_grounded.spef \
	            CHECK_CLUSTER_SPEF=$(abspath $(VIEW_CLUSTER_SPEF))/ope_cluster_$${corner}.spef \
	            CHECK_CLUSTER_LIB=$(abspath $(view_check_cluster_views))/ope_cluster_$${corner}.lib \
	            sta -no_init -exit -threads 2 scripts/view_check/session.tcl > $$log 2>&1 || \
	            { grep "^check:\|^Error" $$log; exit 1; }' || status=1; \
	python3 scripts/view_check/compare.py --check $(VIEW_CHECK_OUT) --modes "$(VIEW_CHECK_MODES)" \
	    --corners "$(VIEW_CHECK_CORNERS)" --out $(VIEW_CHECK_OUT)/view_check.txt \
	    --title "Views of $(VIEW_TILE_VIEWS) and $(view_check_cluster_views) against flat timing" > /dev/null || status=1; \
	sed -n '/^failures/,$$p' $(VIEW_CHECK_OUT)/view_check.txt | head -20; \
	exit $$status

# ------------------------------------------------------------------------------
# After the ECO: the hand-off's views of the ECO tile and the ECO top
# ------------------------------------------------------------------------------
view-check-eco: $(HANDOFF_WORK)/cluster.txt
	$(MAKE) --no-print-directory view-check VIEW_CHECK_OUT=build/view_check_eco \
	    VIEW_TILE_VIEWS=build/tile_eco/views VIEW_TILE_NETLIST=build/tile_eco/final.v \
	    VIEW_CLUSTER=build/cluster_eco VIEW_CLUSTER_SPEF=build/flat_eco \
	    VIEW_CLUSTER_VIEWS=$(HANDOFF_OUT)/ope_cluster

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------
# The frozen tile's FF view with every hold constraint 5 ps lower must fail
# the comparison against the frozen check's flat session, on optimistic hold.
VIEW_FAULT_OUT = $(VIEW_CHECK_OUT)/fault

view-check-fault:
	@[ -f $(VIEW_CHECK_OUT)/tile_flat_func_FF/ports.tsv ] || { echo "no flat session of the frozen check to compare with"; exit 1; }
	@rm -rf $(VIEW_FAULT_OUT); mkdir -p $(VIEW_FAULT_OUT)/views
	python3 tests/cases/view_fault.py $(VIEW_TILE_VIEWS)/ope_tile_FF.lib $(VIEW_FAULT_OUT)/views/ope_tile_FF.lib --hold-ps -5
	@ln -s $(abspath $(VIEW_CHECK_OUT))/tile_flat_func_FF $(VIEW_FAULT_OUT)/tile_flat_func_FF
	@echo "sta scripts/view_check/session.tcl (fault tile view func FF) > $(VIEW_FAULT_OUT)/tile_view_func_FF.log"
	@env $(VIEW_CHECK_ENV) $(call view_check_session,tile,view,func,FF) \
	    CHECK_OUT=$(abspath $(VIEW_FAULT_OUT))/tile_view_func_FF \
	    CHECK_TILE_LIB=$(abspath $(VIEW_FAULT_OUT))/views/ope_tile_FF.lib \
	    sta -no_init -exit -threads 4 scripts/view_check/session.tcl > $(VIEW_FAULT_OUT)/tile_view_func_FF.log 2>&1 || \
	    { tail -5 $(VIEW_FAULT_OUT)/tile_view_func_FF.log; exit 1; }
	@if python3 scripts/view_check/compare.py --check $(VIEW_FAULT_OUT) --levels tile --modes func --corners FF \
	        --out $(VIEW_FAULT_OUT)/view_check.txt > /dev/null; then \
	    echo "planted fault passed the view check"; exit 1; fi
	@grep -q "hold: .* reads +" $(VIEW_FAULT_OUT)/view_check.txt || \
	    { sed -n '/^failures/,$$p' $(VIEW_FAULT_OUT)/view_check.txt | head; echo "planted fault failed for another reason"; exit 1; }
	@echo "planted fault caught: $$(sed -n 's/^failures //p' $(VIEW_FAULT_OUT)/view_check.txt) failures, hold optimistic on the views"
