# ============================================================================
# clock_repair.tcl : trunk, latency balance, scan order, repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# Each bank takes the leaf net of the nearest tree buffer that drives
# registers of its own clock, so it is clocked with the registers around it.
proc root_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $source
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$registers} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net [root_net $net] $x $y]
  }
}

foreach entry $::bank_clocks {
  lassign $entry bank clock
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net root x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$root eq $clock && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1003 "no leaf of $clock near bank [$bank getName]"
  }
  $pin connect $best
  utl::info FLW 1004 [format "Bank %s clocked from %s, %.1f um from its pin." \
    [$bank getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# The four partition clock pins face the middle channel, two at the west
# end of the store and two at its east end. A trunk of placed buffers runs
# from the clock port along the channel centre to a tap beside the east
# pins, and a second tap beside the west pins hangs off the trunk buffer
# nearest them. Buffers stand at most 150 um apart, only where the channel
# line crosses no bank, so the store's buffers sit in its pair channels.
set micron     [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell   BUFx16f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set trunk_span [expr {150 * $micron}]
set margin     [expr {2 * $micron}]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set north {}
set south {}
foreach entry $::partition_clocks {
  set box [[lindex $entry 0] getBBox]
  if {[$box yMin] > ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2} {
    lappend north $box
  } else {
    lappend south $box
  }
}
set channel_y [expr {([lindex [lsort -integer [lmap box $north {$box yMin}]] 0] \
                      + [lindex [lsort -integer -decreasing [lmap box $south {$box yMax}]] 0]) / 2}]

set west_pins {}
set east_pins {}
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach entry $::partition_clocks {
  set pin [[lindex $entry 0] findITerm core_clk]
  if {[[$pin getBBox] xMax] < $middle_x} {
    lappend west_pins $pin
  } else {
    lappend east_pins $pin
  }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} {
  utl::error FLW 1006 "expected two west and two east partition clock pins"
}
set west_tap_x [expr {[[[lindex $west_pins 0] getBBox] xMin] - $margin - 2 * $micron}]
set east_tap_x [expr {[[[lindex $east_pins 0] getBBox] xMax] + $margin}]

# Free stretches of the channel line, between the banks that it crosses
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $channel_y && [$box yMax] > $channel_y} {
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
proc free_x {x blocked} {
  foreach span $blocked {
    lassign $span low high
    if {$x > $low && $x < $high} {
      return [free_x $low $blocked]
    }
  }
  return $x
}

set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_x   [expr {[$port_box xMax] + 4 * $micron}]
set root_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set trunk_net [clock_net trunk_core_clk_0]
set root [clock_buffer trunk_root $trunk_cell $root_x $root_y $port_net $trunk_net]
set trunk [list [list $root $root_x $root_y]]
set x $root_x
set reach [expr {$trunk_span - abs($root_y - $channel_y)}]
while {$east_tap_x - $x > $trunk_span} {
  set x [free_x [expr {$x + $reach}] $blocked]
  set reach $trunk_span
  set net [clock_net trunk_core_clk_[llength $trunk]]
  set inst [clock_buffer trunk_[llength $trunk] $trunk_cell $x $channel_y $trunk_net $net]
  lappend trunk [list $inst $x $channel_y]
  set trunk_net $net
}

set east_net [clock_net tap_core_clk_east]
set east_tap [clock_buffer tap_east $tap_cell $east_tap_x $channel_y $trunk_net $east_net]

# The west tap hangs off the trunk buffer nearest to it.
set nearest ""
foreach entry $trunk {
  lassign $entry inst x y
  if {$nearest eq "" || abs($x - $west_tap_x) + abs($y - $channel_y) < $nearest_distance} {
    set nearest $inst
    set nearest_distance [expr {abs($x - $west_tap_x) + abs($y - $channel_y)}]
  }
}
set west_net [clock_net tap_core_clk_west]
set west_tap [clock_buffer tap_west $tap_cell $west_tap_x $channel_y [[$nearest findITerm Y] getNet] $west_net]

foreach pin $west_pins {
  $pin connect $west_net
}
foreach pin $east_pins {
  $pin connect $east_net
}

utl::info FLW 1007 [format "Partition trunk of %d buffers at x = %s um, taps at %.1f and %.1f um." \
  [llength $trunk] [join [lmap entry $trunk {format %.1f [expr {[lindex $entry 1] / double($micron)}]}] ", "] \
  [expr {$west_tap_x / double($micron)}] [expr {$east_tap_x / double($micron)}]]

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
# A partition's registers are reached through its own tree, whose insertion
# delay the timing view states as its clock pin's clock tree path. The
# top's registers are therefore aligned with the partition pins' arrival
# plus the middle of that range. The side that arrives early gets delay
# buffers ahead of it: the west tap against the east one, then the register
# tree's root or the trunk's root. With both corners loaded, a pin's
# early arrival is the fast corner's, so arrivals are compared late, at the
# slow corner, and the view's insertion gets the constraints' late derate.
proc view_insertion {library} {
  set source [open $library]
  set text [read $source]
  close $source
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp {cell_rise\(scalar\)[^"]*"([0-9.]+)"} [string range $text $start end] -> value]} {
      utl::error FLW 1008 "no $kind on the clock pin of $library"
    }
    lappend values $value
  }
  return $values
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_arrivals {} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {rxa_partition fakeram_256x128}} {
      continue
    }
    lappend values [arrival $pin]
  }
  return [lsort -real $values]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pins_arrival {pins} {
  return [mean [lmap pin $pins {arrival [get_pins [[$pin getInst] getName]/core_clk]}]]
}

# Each delay buffer goes right in front of the pins that it delays and
# drives them all, or at the given location.
proc add_delay {inst_pins name count {location ""}} {
  set first [lindex $inst_pins 0]
  set net   [$first getNet]
  lassign [[$first getInst] getLocation] x y
  if {$location ne ""} {
    lassign $location x y
  }
  set loads [lmap iterm $inst_pins {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  for {set index 0} {$index < $count} {incr index} {
    set options {}
    if {[llength $loads] > 1} {
      set options [list -net [get_nets [$net getName]]]
    }
    insert_buffer -buffer_cell $::delay_cell {*}$options -load_pins [get_pins $loads] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_delay -net_name ${name}_delay
    set net [$first getNet]
  }
}

set ::delay_cell $delay_cell
lassign [view_insertion [lindex [glob $::env(PARTITION_VIEWS)/rxa_partition_slow.lib] 0]] view_early view_late
set late_derate 1.05
set allowance   [expr {$late_derate * ($view_early + $view_late) / 2.0}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::west_tap   $west_tap
set ::east_tap   $east_tap
set ::west_pins  $west_pins
set ::east_pins  $east_pins
set ::trunk_root $root
# The register tree's root can stand far from the port (110 um in T23), and
# the port then drove that wire and the trunk with a slew of 107 ps, which
# made the partition pins 50 ps later than in T14. Its delay buffers stand
# beside the port instead.
set ::port_side  [list $root_x $root_y]
set ::allowance  $allowance
set ::tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend ::tree_loads $iterm
  }
}

proc side_arrival {side} {
  switch $side {
    west       { return [pins_arrival $::west_pins] }
    east       { return [pins_arrival $::east_pins] }
    registers  { return [mean [register_arrivals]] }
    partitions { return [expr {max([pins_arrival $::west_pins], [pins_arrival $::east_pins]) + $::allowance}] }
  }
}

proc side_delay {side count} {
  switch $side {
    west       { add_delay [list [$::west_tap findITerm A]] tap_west $count }
    east       { add_delay [list [$::east_tap findITerm A]] tap_east $count }
    registers  { add_delay $::tree_loads register_root $count $::port_side }
    partitions { add_delay [list [$::trunk_root findITerm A]] trunk_root $count }
  }
  estimate_parasitics -placement
}

# The first round inserts one delay buffer, and each later round as many
# as the gap holds at the delay per buffer measured in the round before.
# The sides count as balanced within half a buffer's delay.
proc balance {first second} {
  set step 0.0
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {[side_arrival $second] - [side_arrival $first]}]
    if {$gap > 0} {
      lassign [list $first $second] early late
    } else {
      lassign [list $second $first] early late
    }
    set gap [expr {abs($gap)}]
    if {$gap < max(6.0, 0.5 * $step)} {
      return
    }
    set count [expr {$step == 0.0 ? 1 : max(1, int(round($gap / $step)))}]
    set before [side_arrival $early]
    side_delay $early $count
    set step [expr {max(([side_arrival $early] - $before) / $count, 1.0)}]
    utl::info FLW 1009 [format "%s ahead of %s by %.1f ps: %d delay buffers of %.1f ps." \
      $early $late $gap $count $step]
  }
}

balance west east
balance registers partitions

set registers [register_arrivals]
set pin_arrival [expr {max([pins_arrival $west_pins], [pins_arrival $east_pins])}]
utl::info FLW 1010 [format "Partition pins at %.1f and %.1f ps late, view insertion %.1f to %.1f ps." \
  [pins_arrival $west_pins] [pins_arrival $east_pins] $view_early $view_late]
utl::info FLW 1011 [format "Top registers at %.1f to %.1f ps late, mean %.1f ps." \
  [lindex $registers 0] [lindex $registers end] [mean $registers]]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The placement hook stitched each chain through stripes of the tile, so
# neighbours in a chain often hang on different leaves of the tree, and
# most hold buffers of T10's repair went to scan inputs (6,896 of 9,175).
# Each top chain is therefore reordered so that the flops of one leaf net
# follow each other, in their old order, and leaves follow by the mean
# position of their flops in the old chain. A chain keeps its flops, so its
# length and its inversion count stay as they were.
proc scan_successor {net} {
  set pending [list $net]
  set buffers {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $buffers]
      }
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $buffers]
}

# The pin that takes the chain's last flop: the port, or the input of the
# buffers that serve the port alone.
proc scan_output_pin {term} {
  set net [$term getNet]
  set pin $term
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

set reordered 0
set boundaries 0
set stale {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
    continue
  }
  set first_net [$term getNet]
  set flops {}
  set net $first_net
  while {[llength $flops] < 4000} {
    lassign [scan_successor $net] flop buffers
    set stale [concat $stale $buffers]
    if {$flop eq "" || [[$flop getMaster] isBlock]} {
      break
    }
    if {[llength $flops] == 0} {
      set first_net [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] < 2} {
    continue
  }
  set out_pin [scan_output_pin [$block findBTerm "scan_out\[$chain\]"]]

  set leaves [dict create]
  set index 0
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set groups {}
  dict for {leaf members} $leaves {
    lappend groups [list [mean [lmap member $members {lindex $member 0}]] $members]
  }
  # A synchroniser's first stage still leads its chain, which must not
  # end on it.
  set leading {}
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      set flop [lindex $member 1]
      if {[string match *sync.stage1* [$flop getName]]} {
        lappend leading $flop
      } else {
        lappend order $flop
      }
    }
  }
  set order [concat $leading $order]

  set previous $first_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # A port that leaves a net with other loads would leave the port's name
  # on that net, and the written netlist then drives the port twice (chain
  # 32 of T27, where repair had put the port inside a functional net's
  # repeater chain). That net is renamed.
  set end_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  if {[string match *dbBTerm* $out_pin] && $end_net ne $previous && [$end_net getName] eq [$out_pin getName]} {
    $end_net rename "scan_end_${chain}_loads"
  }
  incr reordered
  incr boundaries [expr {[dict size $leaves] - 1}]
}

# Buffers that only carried a chain link are left without loads.
set stale [lsort -unique [lmap inst $stale {$inst getName}]]
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach name $stale {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    } else {
      lappend kept $name
    }
  }
  set stale $kept
}
utl::info FLW 1012 "Reordered $reordered scan chains by clock leaf, $boundaries leaf changes, $removed link buffers removed."

# ----------------------------------------------------------------------------
# Scan links across a partition
# ----------------------------------------------------------------------------
# A chain that holds flops of the west column and of the store has one link
# that spans a west partition. The router took T32's link straight over
# partition 2 on its blocked M4 (299 gcells of overflow). Each such link
# gets two buffers at the height of the middle channel, one above each end,
# so that it runs up the column, along the channel and down the store.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxa_partition"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_y [lsort -integer -unique [concat {*}[lmap box $partition_boxes {list [$box yMin] [$box yMax]}]]]
set channel_y [expr {([lindex $partition_y 1] + [lindex $partition_y 2]) / 2.0 / [$block getDbUnitsPerMicron]}]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The reorder edited the chains in the database under the estimated
# parasitics, which the buffer insertion refuses (EST-0104) until they are
# estimated again.
estimate_parasitics -placement
set lane_links 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $si] x1 y1
  set spans 0
  foreach box $partition_boxes {
    set in_rows [expr {max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]}]
    if {$in_rows && min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax]} {
      set spans 1
    }
  }
  if {!$spans} {
    continue
  }
  set micron [$block getDbUnitsPerMicron]
  set name scan_lane_$lane_links
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/SI] \
    -location [list [expr {double($x1) / $micron}] $channel_y] -buffer_name ${name}_b -net_name ${name}_b
  # The tool may number the names it is given, so the new buffer is found
  # as the driver of the flop's scan input.
  set second ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "" || $second eq [$driver getInst]} {
    utl::error FLW 1013 "no buffer in front of [$inst getName]/SI after its insertion"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$second getName]/A] \
    -location [list [expr {double($x0) / $micron}] $channel_y] -buffer_name ${name}_a -net_name ${name}_a
  incr lane_links
}
utl::info FLW 1014 "$lane_links scan links across a partition sent along the middle channel."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The stream and AHB budgets follow the mean clock arrival at the
# registers, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $::env(BLOCK_DIR)/band_repeaters.tcl
source $::env(BLOCK_DIR)/partition_repeaters.tcl
source $::env(BLOCK_DIR)/store_padding.tcl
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
report_worst_slack -max
report_worst_slack -min
report_tns
