# ============================================================================
# eco.tcl : setup repair on the routed tile by threshold swaps
# ============================================================================

# The tile's ECO stage follows the partition's: the routed database is
# extracted, setup is repaired by threshold swaps alone, and the swaps are
# written out for apply_swaps.py, which makes them on the routed database
# outside any tool. The kit's flavours of one cell share a layout, so every
# wire stays and no route runs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slacks {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The kit has one set of extraction rules, read for both corners.
set results $::env(RESULTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_0_eco_start.spef
}
report_slacks "ECO start"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A master swap reports its nets to the global router, which crashes when
# no route was started, so an incremental route is opened and never closed.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -verbose

  # The swap also picks stronger cells of another width, whose pins would
  # no longer meet the wires: each such cell keeps its old size in the new
  # flavour, or its old master where the kit has no such cell.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old_master [dict get $before $name]
    set new_master [$inst getMaster]
    if {[$new_master getWidth] == [$old_master getWidth]} {
      continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$new_master getName] -> flavour
    regsub {_ASAP7_75t_[A-Z]+$} [$old_master getName] "_ASAP7_75t_$flavour" same_size
    set master [[ord::get_db] findMaster $same_size]
    if {$master eq "NULL" || [$master getWidth] != [$old_master getWidth]} {
      set master $old_master
    }
    $inst swapMaster $master
    incr restored
  }
  utl::info FLW 973 "$restored resized cells kept their old size."

  # A round that leaves the tile slower than it came in is dropped whole,
  # as in the partition's ECO stage.
  set end_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$end_slack < $setup_slack} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] ne [$inst getMaster]} {
        $inst swapMaster [dict get $before $name]
      }
    }
    utl::info FLW 975 "The swaps left setup at $end_slack ps against $setup_slack ps before and were dropped."
  }
}

# Every instance that this session created or removed would need a route,
# which this stage does not make.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
if {$added > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "the ECO changed the cell list ($added cells added)"
}

set swaps [open $results/6_0_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $before $name] ne [$inst getMaster]} {
    puts $swaps "$name [[$inst getMaster] getName]"
    incr swapped
  }
}
close $swaps
utl::info FLW 974 "$swapped threshold swaps written."
report_slacks "ECO end"

write_sdc $results/6_1_fill.sdc
