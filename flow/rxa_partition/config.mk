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
# The flow repairs to the functional constraints with the test pins left
# free (rxa_partition_flow.sdc); sign-off reads the mode files.
export PARTITION_FUNC_SDC = $(PROJECT_DIR)/flow/sdc/rxa_partition_func.sdc
export SDC_FILE      = $(PROJECT_DIR)/flow/sdc/rxa_partition_flow.sdc
# ORFS reads the synthesis period from SDC_FILE's text, and the flow file
# only sources the functional one, so run C10 was mapped without it.
export ABC_CLOCK_PERIOD_IN_PS = 937

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PARTITION_UTILIZATION = 52
export PARTITION_ROWS        = 220
# Macros stand alternately south and north at this pitch from the west
# edge, so the shared logic east of the last macro has 31 um free of them.
# At 12.5% the wires between the shared logic and the lanes overflowed over
# the macro nearest it (1,234 cells after ten iterations, run C6); at 11%
# 23 cells were left (run C7). Columns of two macros overflowed wherever
# wires crossed them (run C5).
export FIELD_MACRO_PITCH     = 11
export PRE_FLOORPLAN_TCL     = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO      = 1.0 1.0
export MACRO_ROWS_HALO_X     = 0.5
export MACRO_ROWS_HALO_Y     = 1.0
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.62 the logic gathered east of the two eastern macro columns and
# global routing overflowed there in 2,800 cells of horizontal layers.
export PLACE_DENSITY             = 0.56
export POST_GLOBAL_PLACE_TCL     = $(BLOCK_DIR)/place.tcl
export SCAN_CHAINS               = 6
# Routed slews of run C11 came out up to 1.95 times their placement
# estimate (547 ps against 281 ps at repeater place4560, on nets of NOR2x1
# drivers), so repair keeps the estimate within half the 320 ps limit.
export SLEW_MARGIN               = 50

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repair sees the slow and the fast corner together, so hold is repaired
# at the fast corner. The field macro has one typical view for both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired after the tree on placement estimates. C11's hold at
# sign-off came within 2 ps of its figure after the tree, and flat timing
# in the tile reads hold inside a block 4 to 6 ps worse than the block
# alone, so the margin is 15 ps. C10's misses on scan links with a margin
# of 8 ps came from repair stopping early, which the endpoint rounds of
# clock_repair.tcl now take up. With 25 ps, run C12 put up to six hold
# buffers on port inputs and lost their setup.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so timing is repaired
# after the tree with the SDC read again (clock_repair.tcl).
export PARTITION_SDC          = $(PROJECT_DIR)/flow/sdc/rxa_partition_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers: the LVT tree of run C9 reached its leaves at 404 to
# 447 ps, and the top's tree adds about 230 ps, against 600 ps in all.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Clusters of up to 30 sinks within 60 um gave a register spread of 100 ps
# at the slow corner, against 132 ps with the builder's own choice.
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60
export CLOCK_TRUNK_LAYERS     = M5 M6
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_setup.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock_repair.tcl
# Early leaf nets are delayed by whole buffers towards the latest one. On the
# tree of run C6 this took the register spread at the slow corner from 128
# to 68 ps in five rounds.
export CLOCK_BALANCE_CELL      = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS    = 8
export CLOCK_BALANCE_TOLERANCE = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_setup.tcl
# Congestion is allowed so that a global route that still overflows is
# written with its congestion report and can be judged.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
# Slew, setup and hold are repaired again on the global route's parasitics.
# Without it, C13 routed a 112 um net from one BUFx3 to the write data
# multiplexers of three field macros, which cost 450 ps at SS (setup
# -256 ps), and scan links whose routed clocks came 82 ps apart missed hold
# by 40.8 ps. C5's repair here reran an overflowing router for half an
# hour; the partition's global route now has no overflow and takes 90 s.
export SKIP_INCREMENTAL_REPAIR = 0
# The field macro has no layout in the kit.
export GDS_ALLOW_EMPTY      = fake.*
