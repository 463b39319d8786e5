# ============================================================================
# eco.tcl : timing repair on the routed partition
# ============================================================================

source $::env(BLOCK_DIR)/eco_session.tcl
set results $::env(RESULTS_DIR)

extract_corners $results/6_0_eco_start.spef
report_slacks "ECO start"

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired by threshold swaps alone. The kit's threshold flavours
# of one cell share a layout, so every wire stays and no route runs. A repair that
# also resized and buffered (run C10) rerouted its 3,335 touched nets with
# the guides of every net, and the router began to route the whole block
# again over the existing wires (412,287 violations at 30% of the first
# pass). Hold buffers wait for an incremental route that keeps the other
# nets' wires.
# A master swap reports its nets to the global router, which crashes when
# no route was started (signal 11 in addDirtyNet), so an incremental route
# is opened and never closed.
if {$setup_slack < 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(BLOCK_DIR)/route_setup.tcl
  global_route -start_incremental

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -verbose

  # The threshold swap also picks stronger cells of another width (75 in
  # C10), whose pins no longer meet the wires. Each such cell keeps its old
  # size in the new flavour.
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
  utl::info FLW 972 "$restored resized cells kept their old size."

  # Keeping the old widths can leave the block slower than it came in (C14:
  # -8.8 ps before, -22.7 ps after one upsized cell went back to its old
  # size). Such a round is dropped whole and the database stays as routed.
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

  # A database written from this session has lost the wires of every net
  # on a swapped cell (3,183 open nets in C10), so the swaps are written
  # out and made on the routed database by apply_swaps.py, outside any tool.
  set swaps [open $results/6_0_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getMaster]} {
      puts $swaps "$name [[$inst getMaster] getName]"
    }
  }
  close $swaps
}

report_slacks "ECO end"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_sdc $results/6_1_fill.sdc
