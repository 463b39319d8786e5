# ============================================================================
# config.mk : ORFS settings of rxa_partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = rxa_partition
export DESIGN_NICKNAME = rxa_partition
export BLOCK_DIR       = $(PROJECT_DIR)/flow/rxa_partition

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PARTITION_RTL ?= $(PROJECT_DIR)/rtl/rxa_partition.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/rxa_part_*.sv))

export VERILOG_FILES = $(PROJECT_DIR)/rtl/rxa_pkg.sv \
                       $(PROJECT_DIR)/rtl/rxa_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/rxa_field_ram.sv \
                       $(PROJECT_DIR)/rtl/rxa_xorshift32.sv \
                       $(PARTITION_RTL)
export SDC_FILE      = $(PROJECT_DIR)/flow/sdc/rxa_partition_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PARTITION_UTILIZATION = 52
export PARTITION_ROWS        = 220
# Even macro columns placed better than columns packed to the west: at
# global placement a pitch of 20% gave -50 ps and 25% gave -23 ps.
export FIELD_COLUMN_PITCH    = 25
export PRE_FLOORPLAN_TCL     = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO      = 1.0 1.0
export MACRO_ROWS_HALO_X     = 0.5
# The rows in the 3.3 um between the two macros of a column are cut, since
# such short rows would trap cells away from their lanes.
export MACRO_ROWS_HALO_Y     = 1.7
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY             = 0.62
export POST_GLOBAL_PLACE_TCL     = $(BLOCK_DIR)/place.tcl
export SCAN_CHAINS               = 6
