# ============================================================================
# clock_figures.tcl : clock insertion delay and skew at the registers
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIGURES_ODB)

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Register arrivals by corner
# ----------------------------------------------------------------------------
# Arrivals are the mean of early and late at each register clock pin, as
# the port budgets count them. Clock gates and macros are left out.
set clock  [get_name [lindex [all_clocks] 0]]
set report [open $::env(FIGURES_REPORT) w]
puts $report [format "%-8s %8s %8s %8s %8s %8s %8s" corner registers min_ps mean_ps max_ps skew_ps spread_ps]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
  dict for {corner seconds} $corners {
    dict lappend arrivals $corner [expr {$seconds * 1e12}]
  }
}
dict for {corner values} $arrivals {
  set values [lsort -real $values]
  set count  [llength $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low    [lindex $values [expr {$count / 100}]]
  set high   [lindex $values [expr {$count * 99 / 100}]]
  puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $count [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [expr {$high - $low}]]
}
puts $report "spread_ps: 1st to 99th percentile"
close $report
puts [exec cat $::env(FIGURES_REPORT)]
