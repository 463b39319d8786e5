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
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_canonicalize.tcl
export SDC_FILE         = $(PROJECT_DIR)/flow/sdc/rxa_tile_func.sdc

# The field macro's views are loaded too, because the partition's RTL that
# is read for its ports names it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
