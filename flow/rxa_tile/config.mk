# ============================================================================
# config.mk : ORFS settings of rxa_tile
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = rxa_tile
export DESIGN_NICKNAME = rxa_tile
export BLOCK_DIR       = $(PROJECT_DIR)/flow/rxa_tile

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partition is hardened on its own, so its RTL is read only for its
# ports and it stays a black box here.
TILE_RTL ?= $(filter-out $(PROJECT_DIR)/rtl/rxa_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/rxa_*.sv)))

export VERILOG_FILES    = $(PROJECT_DIR)/rtl/rxa_pkg.sv $(TILE_RTL)
export SYNTH_BLACKBOXES = rxa_partition
export SDC_FILE         = $(PROJECT_DIR)/flow/sdc/rxa_tile_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
