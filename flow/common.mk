# ============================================================================
# common.mk : ORFS settings shared by partition and tile
# ============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM     = asap7
export NUM_CORES   ?= 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives flops and clock buffers and SLVT is allowed for speed. RVT is
# loaded only for the kit's clock gate and the port driving cell.
export ASAP7_USE_VT  = LVT SLVT RVT
export CORNER        = WC
export SYNTH_HDL_FRONTEND = slang

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders go to ABC as plain gates. ABC_AREA selects ORFS's abc_area script,
# which maps for delay with area recovery. On the partition it gave 22,800
# cells and -3 ps at the floorplan, against 28,300 cells and -39 ps with
# the speed script.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_HIERARCHICAL = 0

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export SKIP_REPORT_METRICS     = 1
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export TNS_END_PERCENT         = 100

# ----------------------------------------------------------------------------
# Project hooks
# ----------------------------------------------------------------------------
export FLOW_LIB = $(PROJECT_DIR)/flow/lib
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/padding.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_LIB)/padding.tcl
