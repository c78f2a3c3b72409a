# ============================================================================
# config.mk
# Synthesis settings for the flat tdec block
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = ihp-sg13g2
export DESIGN_NAME        = tdec
export DESIGN_NICKNAME    = tdec

export VERILOG_FILES     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE          ?= $(FLOW_ROOT)/constraints/tdec_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist   \
              RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Naming the macro views here makes the slang reader blackbox every Liberty
# cell, so the clock gates that the RTL instantiates resolve to the kit cell.
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis at the slow corner
# ----------------------------------------------------------------------------

export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_HIERARCHICAL   = 0

# Naming the operations replaces the stock Kogge-Stone carry map. Its generic
# ABC pass once ran for 40 minutes on the trellis logic, against half a
# minute without it on the same RTL, within 1% of the cells.
export SYNTH_OPERATIONS_ARGS = -top $(DESIGN_NAME)
