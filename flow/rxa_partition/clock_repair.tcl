# ============================================================================
# clock_repair.tcl : timing repair against the built tree
# ============================================================================

# The port budgets follow the mean clock arrival at the registers, so the
# SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_LIB)/clock_balance.tcl
source $::env(FLOW_LIB)/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
