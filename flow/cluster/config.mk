# ============================================================================
# config.mk : ORFS synthesis settings of the cluster top
# ============================================================================

REPOSITORY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_VIEWS      ?= $(REPOSITORY_ROOT)/build/ope_tile/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = ope_cluster
export DESIGN_NICKNAME        = ope_cluster

# Spine modules only. The tile's sources are left out because slang checks
# every module it reads, and the tile's SRAM has no model here.
SPINE_MODULES = ope_cluster ope_axi_regs ope_desc_queue ope_dispatch \
                ope_load_split ope_result_merge ope_fifo ope_link_stage \
                ope_clock_gate

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(SPINE_MODULES:%=$(REPOSITORY_ROOT)/rtl/%.sv)
export SDC_FILE               = $(REPOSITORY_ROOT)/constraints/ope_cluster_func.sdc

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

# The tile enters as a macro, declared by its Liberty cell.
export ADDITIONAL_LEFS        = $(TILE_VIEWS)/ope_tile.lef
export ADDITIONAL_LIBS        = $(TILE_VIEWS)/ope_tile_SS.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map leaves ripple chains of FAx1 and HAxp5 in the dispatch
# and counter arithmetic. Without it ABC maps those adders for speed.
export ADDER_MAP_FILE         =

# The spine modules are small and the top is timed flat, so the netlist is
# flattened. Register names keep their module path.
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
