# ============================================================================
# clock_balance.tcl : delay early leaf nets to the latest branch
# ============================================================================

# The tree builder balances each gated net on its own, so registers behind
# one gate, or on the free tree, arrive up to 80 ps before those behind
# another. A buffer is put in front of the registers of every early leaf net,
# one round at a time, while a whole buffer fits below the latest branch.
# The target stays that of the first round, so no branch passes it.

set block          [ord::get_db_block]
set ::balance_cell $::env(CLOCK_BALANCE_CELL)
set balance_rounds $::env(CLOCK_BALANCE_ROUNDS)

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# Register clock pins are grouped by the net that drives them. Macros keep
# their place on the tree.
proc leaf_nets {} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc leaf_means {leaves} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {net pins} $leaves {
    dict set means $net [mean_arrival $pins]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
set leaves [leaf_nets]
if {![dict size $leaves]} {
  utl::error FLW 941 "no clock net drives a register"
}
set means  [leaf_means $leaves]
set target [tcl::mathfunc::max {*}[dict values $means]]
set start  [tcl::mathfunc::min {*}[dict values $means]]
utl::info FLW 942 [format "Leaf nets before balancing: %d, %.1f to %.1f ps." \
  [dict size $leaves] $start $target]

# The buffer stands at the leaf's driver, so the net above it is only a stub.
# That net reaches no register and so counts as a trunk, which is held to
# the trunk layers: a long one there took M6 from the signals.
#
# A leaf of more than 12 registers driven by a tree buffer gets a buffer of
# the same master, which the tree builder sized for that load. The BUFx4 of
# run C11 drove leaves of 30 registers with up to 111 ps of clock slew at
# the typical corner. Smaller leaves keep the BUFx4, since the strong
# buffers add little delay a stage and C12's first trial, with them on
# every leaf, needed twice the stages and moved cells 1.1 um on average
# in legalisation.
proc delay_leaf {net pins name} {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  set cell   $::balance_cell
  if {[llength $driver]} {
    set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$source getMaster] getName]
    if {[llength $pins] > 12 && [string match BUF* $master]} {
      set cell $master
    }
  } else {
    set source [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  }
  lassign [$source getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# What a buffer adds depends on the leaf's load, so each round tries one on
# every early leaf and takes back those that pass the target by more than
# the tolerance. A leaf that overshot once is left alone.
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set settled   {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set leaves [leaf_nets]
  set means  [leaf_means $leaves]
  set tried  {}
  dict for {net mean} $means {
    if {$target - $mean < $tolerance} continue
    set pins [dict get $leaves $net]
    set key  [get_full_name [lindex $pins 0]]
    if {$key in $settled} continue
    set name clock_balance_${round}_[llength $tried]_
    delay_leaf $net $pins $name
    lappend tried [list $name $pins $key]
  }
  if {![llength $tried]} break

  estimate_parasitics -placement
  set undone {}
  foreach entry $tried {
    lassign $entry name pins key
    if {[mean_arrival $pins] > $target + $tolerance} {
      lappend undone [get_cells $name*]
      lappend settled $key
    }
  }
  if {[llength $undone]} {
    remove_buffers {*}$undone
  }
  utl::info FLW 943 [format "Clock balance round %d: %d leaf nets delayed, %d taken back." \
    $round [llength $tried] [llength $undone]]
}
set means [leaf_means [leaf_nets]]
utl::info FLW 945 [format "Leaf nets after balancing: %.1f to %.1f ps." \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
