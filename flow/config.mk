# =============================================================================
# config.mk : ORFS synthesis settings for vdp
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         = RM_IHPSG13_1P_256x32_c2_bm_bist

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME        = vdp
export DESIGN_NICKNAME    = vdp
export PLATFORM           = ihp-sg13g2

# The package must be read before every module that imports it.
export VERILOG_FILES      = $(RTL_DIR)/vdp_pkg.sv \
                            $(sort $(filter-out $(RTL_DIR)/vdp_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS     = $(SRAM_DIR)/gds/$(SRAM).gds
export SLOW_LIB_FILES     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS            = slow fast

# Map against the slow corner, where setup closes.
export LIB_FILES          = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL    = 0
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS    = 1

# ABC's delay script maps the packed ALU in 24 levels where the area script
# takes 57. After placement it gave a worst slack 0.9 ns better, with 8%
# fewer cells and 2% more cell area.
export ABC_AREA              = 0

# Clock gates are instantiated kit cells, so the flow infers none. Scan flops
# are swapped in after floorplanning, so synthesis must not pick them.
export DONT_USE_CELLS        = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                               sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                               sg13g2_sdfbbp_1

export NUM_CORES            ?= 4
