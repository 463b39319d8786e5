# ============================================================================
# partition_repeaters.tcl : repair cells off the partitions
# ============================================================================

# Repair puts repeaters on the straight line of their nets, and on the nets
# between the west column and the store that line runs over the partitions.
# Each is moved north or south at the same x into the middle channel or an
# edge band, whichever lies nearer the mean height of the ends of its
# repeater tree, so that all repeaters of one net go the same way. Moved by
# the pins of their own nets alone, or to the nearer side of the partition
# under them, the repeaters of one readout net went partly into the channel
# and partly into the south edge band (T23, T24), and the net between them
# crossed partition 2 on M3 and M5. Left to legalisation after a later
# repair, one readout chain of T32 had repeaters at y = 4, 68 and 5 um.
# This script therefore runs after every repair, after band_repeaters.tcl,
# whose procedures it uses, and it also moves a repeater that a repair put
# in the wrong lane (T33: the middle repeater of that chain stood in the
# channel, between two in the south band). Clock tree cells keep their
# places.
proc pin_center_y {inst} {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [$other getBBox]
        set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxa_partition"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The free lanes of one partition column are counted from the south: the
# edge band under the lower partition, the middle channel, the band above.
proc lane_of {column y height} {
  set lane 0
  foreach box $column {
    if {[$box yMax] <= $y + $height / 2} {
      incr lane
    }
  }
  return $lane
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set column {}
  set over 0
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend column $box
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        set over 1
      }
    }
  }
  set repeater [expr {[is_repeater $inst] && [$inst findITerm A] ne "NULL"}]
  if {![llength $column] || (!$over && !$repeater)} {
    continue
  }
  set targets {}
  foreach box $column {
    lappend targets [expr {[$core yMin] + int(floor(double([$box yMin] - $height - [$core yMin]) / $row_height)) * $row_height}]
    lappend targets [expr {[$core yMin] + int(ceil(double([$box yMax] - [$core yMin]) / $row_height)) * $row_height}]
  }
  if {$repeater} {
    set ends [tree_ends $inst]
    set center [expr {[llength $ends] ? [tcl::mathop::+ {*}$ends] / double([llength $ends]) : ""}]
  } else {
    set center [pin_center_y $inst]
  }
  if {$center eq ""} {
    set center $y
  }
  set target ""
  foreach candidate $targets {
    if {$candidate >= [$core yMin] && $candidate + $height <= [$core yMax]
        && ($target eq "" || abs($center - $candidate) < abs($center - $target))} {
      set target $candidate
    }
  }
  # A repeater that stands in a lane already stays unless its tree belongs
  # to another lane.
  if {!$over && [lane_of $column $y $height] == [lane_of $column $target $height]} {
    continue
  }
  $inst setLocation $x $target
  incr moved
}
utl::info FLW 985 "Moved $moved repair cells off the partitions or into the lane of their tree."
