# ============================================================================
# eco.tcl : timing repair on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The incremental route and the router need the flow's layers and reserves,
# which a fresh session does not have.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BLOCK_DIR)/route_setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_0_eco_start.spef
}

puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only cells that the repair adds or resizes move. Every net on their pins
# loses its wires and is routed again, since the router keeps the rest.
if {$setup_slack < 0 || $hold_slack < $::env(HOLD_SLACK_MARGIN)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental

  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 971 "ECO reroutes [dict size $touched] nets."

  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
