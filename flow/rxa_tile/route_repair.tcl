# ============================================================================
# route_repair.tcl : tile repair on global route parasitics
# ============================================================================

# The incremental routes of the stock stage stop on the tile's overflow
# (GRT-0116), so the repair here is followed by a second global route of
# the whole tile, with congestion allowed as in the first.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
repair_design_helper
repair_timing_helper
source $::env(BLOCK_DIR)/band_repeaters.tcl
source $::env(BLOCK_DIR)/partition_repeaters.tcl
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Second global route
# ----------------------------------------------------------------------------
set route_command [expr {[info commands ::stage_global_route] ne "" ? "::stage_global_route" : "global_route"}]
$route_command -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
