export DESIGN_NAME = script_engine
export DESIGN_NICKNAME = script_engine
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_DIR)../common/partition.mk

export VERILOG_FILES = $(sort $(wildcard $(LEVEL_DIR)../../rtl/script_engine.sv $(LEVEL_DIR)../../rtl/engine_*.sv \
  $(LEVEL_DIR)../../rtl/sram_64x256.sv $(LEVEL_DIR)../../rtl/sram_256x64.sv $(LEVEL_DIR)../../rtl/clock_gate.sv))
export SDC_FILE ?= $(LEVEL_DIR)../../constraints/script_engine_func.sdc

# macros
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
DESIGN_WIDTH = $(OUTLINE_ENGINE_WIDTH)
DESIGN_HEIGHT = $(OUTLINE_ENGINE_HEIGHT)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)macro_place.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)pins.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)post_global_place.tcl

# The scan ports stand at the southeast corner. Split north and south, chain
# 0 began and ended 107 um from its ports, in the middle of the block, and its
# first flip-flop missed setup from scan_in by 8 ps at sign-off.
export SCAN_CHAIN_SPLIT = x

# floorplan targets, held by scripts/check_floorplan.tcl
export STARTING_UTILIZATION = 52
export MACRO_ORIENTATIONS = R0 MY
export PIN_SIDE_RULES = tx_* west * east
