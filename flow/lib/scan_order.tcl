# ============================================================================
# scan_order.tcl : scan chains regrouped by leaf clock net after the tree
# ============================================================================

# A shift path is a bare wire from QN to the next SI, so it fails hold
# wherever the next flop is clocked later than the one before it. Flops on
# one leaf clock net are clocked within a few ps of each other, so each
# chain keeps its flops and ports and visits its leaf nets one after the
# other, west to east by their mean position, and the flops of a net west
# to east. Only the seams between leaf nets then need hold buffers, and the
# chain stays inside its band.
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]

  # Tail: the pin that takes the last flop's QN, through any port buffer.
  set tail_pin $port
  set driver [driver_of [$port getNet]]
  while {$driver ne "" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set tail_pin $iterm
        break
      }
    }
    set driver [driver_of [$tail_pin getNet]]
  }

  # Flops from the tail back to the head.
  set flops {}
  while {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set flop [$driver getInst]
    if {[lsearch -exact $flops $flop] >= 0} {
      break
    }
    set flops [linsert $flops 0 $flop]
    set driver [driver_of [[$flop findITerm SI] getNet]]
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # New order: leaf nets by mean x, flops of a net by x.
  set groups {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list [lindex [$flop getLocation] 0] $flop]
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] [lsort -integer -index 0 $members]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # Rewire SI pins and the tail.
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  utl::info FLW 923 "Chain $chain: [llength $order] flops on [dict size $groups] leaf nets."
}
