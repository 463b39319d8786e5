# ============================================================================
# band_repeaters.tcl : repeaters out of the bank band
# ============================================================================

# Over the banks M6 is the only east-west layer, and the rows north and
# south of them are free on every layer. Repair puts repeaters on the
# straight line of their nets, so a long net between the rows was pulled
# into the band and then crossed the banks on M6. A repeater in the store's
# band stays there only when every end of its tree, from the first driver
# that is no repeater to every load behind repeaters, lies in the band (the
# slice chains, the write data, the bank inputs). Any other is moved at the
# same x to the mean height of those ends, or to the band's edge nearer that
# mean when it lies in the band.
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [expr {[$inst getMaster] ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc pin_y {term} {
  set box [$term getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_ends {inst} {
  set root $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$root findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set root [$driver getInst]
  }
  set ends {}
  if {$driver ne ""} {
    lappend ends [pin_y $driver]
  }
  foreach term [$net getBTerms] {
    lappend ends [pin_y $term]
  }
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] ne "INPUT"} {
        lappend ends [pin_y $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load] && [$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend ends [pin_y $iterm]
      }
    }
  }
  return $ends
}

set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set band_west  [lindex [lsort -integer [lmap box $bank_boxes {$box xMin}]] 0]
set band_east  [lindex [lsort -integer [lmap box $bank_boxes {$box xMax}]] end]
set band_south [lindex [lsort -integer [lmap box $bank_boxes {$box yMin}]] 0]
set band_north [lindex [lsort -integer [lmap box $bank_boxes {$box yMax}]] end]

# With ::band_moves set to 0 only the procedures above are defined, for
# partition_repeaters.tcl, and no repeater is moved.
if {[info exists ::band_moves] && !$::band_moves} {
  return
}

set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![is_repeater $inst] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"
      || [[[$inst findITerm A] getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$x < $band_west || $x >= $band_east || $y + $height <= $band_south || $y >= $band_north} {
    continue
  }
  set ends [tree_ends $inst]
  if {![llength $ends]} {
    continue
  }
  set outside 0
  foreach end $ends {
    if {$end <= $band_south || $end >= $band_north} {
      set outside 1
    }
  }
  if {!$outside} {
    continue
  }
  set center [expr {[tcl::mathop::+ {*}$ends] / double([llength $ends])}]
  set below [expr {[$core yMin] + int(floor(double($band_south - $height - [$core yMin]) / $row_height)) * $row_height}]
  set above [expr {[$core yMin] + int(ceil(double($band_north - [$core yMin]) / $row_height)) * $row_height}]
  # A repeater whose ends lie on average outside the band goes to the row of
  # that mean. T41 put all 1,146 moved repeaters on the first row outside
  # the band, and the rows just below the banks ended 98% and 112% full.
  set center_row [expr {[$core yMin] + int(floor(double($center - $height / 2 - [$core yMin]) / $row_height)) * $row_height}]
  if {$center < $band_south} {
    set y [expr {max([$core yMin], min($below, $center_row))}]
  } elseif {$center > $band_north} {
    set y [expr {min([$core yMax] - $height, max($above, $center_row))}]
  } else {
    set y [expr {abs($center - $band_south) < abs($center - $band_north) ? $below : $above}]
  }
  $inst setLocation $x $y
  incr band_moved
}
utl::info FLW 986 "Moved $band_moved repeaters out of the bank band."
