# Synthesis settings for rcor on ihp-sg13g2

export DESIGN_NAME = rcor
export DESIGN_NICKNAME = rcor
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(abspath $(RTL_DIR))/*.sv))
# Synthesis needs only the clocks, and a change to the functional SDC must not rerun it
export SDC_FILE = $(PROJECT_DIR)/flow/synth.sdc

# Front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Booth multipliers and Kogge-Stone carry chains for the lanes' and peak tracker's
# multiply-add stages: 5,300 fewer cells than the stock map, and a faster E6 stage
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ABC maps with its area script, which gave faster logic on this kit than the speed script
export ABC_AREA = 1

# Memories
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners, with the memory views in each
export CORNERS = slow fast
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
# The memory's fast view is characterized at -55 C, the cells' at -40 C
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(TYP_LIB_FILES)

# Buffers from ABC are stripped at the floorplan, so cells are counted without them
export REMOVE_ABC_BUFFERS = 1

export NUM_CORES ?= 8
