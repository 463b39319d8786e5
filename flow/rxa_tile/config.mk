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
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rxa_tile_func.sdc

# The partition is hardened on its own and placed as its abstract, timed by
# its slow view. Its RTL is then left out, because the view's cell has none
# of the parameters that the elaborated RTL would carry.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/rxa_partition/views
PARTITION_RTL    = $(PROJECT_DIR)/rtl/rxa_partition.sv $(wildcard $(PROJECT_DIR)/rtl/rxa_part_*.sv) \
                   $(PROJECT_DIR)/rtl/rxa_field_ram.sv
TILE_RTL        ?= $(filter-out $(PROJECT_DIR)/rtl/rxa_pkg.sv $(PARTITION_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/rxa_*.sv)))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

ifneq ($(wildcard $(PARTITION_VIEWS)/rxa_partition_slow.lib),)
export VERILOG_FILES    = $(PROJECT_DIR)/rtl/rxa_pkg.sv $(TILE_RTL)
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/rxa_partition.lef
export ADDITIONAL_LIBS += $(PARTITION_VIEWS)/rxa_partition_slow.lib
else
# Without views (synthesis only), the partition's RTL is read for its ports
# and kept as a black box, and the field macro's views come with it.
export VERILOG_FILES    = $(PROJECT_DIR)/rtl/rxa_pkg.sv $(TILE_RTL) $(PARTITION_RTL)
export SYNTH_BLACKBOXES = rxa_partition
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_canonicalize.tcl
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A middle channel of 44 rows (11.88 um) stays inside the 12 um limit. The
# pair channels take the bank pins of both banks and one crossbar stage, and
# each store edge strip the slice registers and arbiter outputs. The west
# column makes the tile about 560 um long.
export TILE_CHANNEL_ROWS    = 44
export TILE_PAIR_CHANNEL    = 10.80
export TILE_STORE_EDGE      = 8.64
export TILE_COLUMN_WIDTH    = 32.40

export PRE_FLOORPLAN_TCL    = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL        = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export PDN_TCL              = $(BLOCK_DIR)/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
# Timing-driven placement is off, and ports get no buffers before it. Both
# add cells that belong to no region, which global placement can only put
# outside both regions. The placement hook repairs once the regions are
# removed.
export GPL_TIMING_DRIVEN     = 0
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
