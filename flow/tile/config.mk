# ==============================================================================
# config.mk : ORFS synthesis settings of ope_tile
# ==============================================================================
TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME       = ope_tile
export PLATFORM          = asap7

TILE_MODULES             = ope_tile ope_link_stage ope_cmd_queue ope_load_unit \
                           ope_bank ope_bank_sched ope_operand_read \
                           ope_secded_enc ope_secded_dec ope_cmac ope_acc_rf \
                           ope_readout ope_clock_gate ope_fifo
export VERILOG_FILES     = $(foreach module,$(TILE_MODULES),$(TILE_ROOT)/rtl/$(module).sv)
export SDC_FILE          = $(TILE_ROOT)/constraints/ope_tile_flow.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT comes first, so flops, ties and clock buffers are LVT and SLVT is only
# taken where repair asks for it.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock FAx1/HAxp5 adder map gives slow multipliers on this kit, so
# arithmetic is left to ABC.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
export SKIP_REPORT_METRICS     = 1
