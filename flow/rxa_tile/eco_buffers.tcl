# ============================================================================
# eco_buffers.tcl : buffers on the routed tile for slew and hold
# ============================================================================
# The second part of the tile's ECO stage, after the threshold swaps. The
# swaps mend neither a long wire nor a hold path without a cell to slow:
# the route stage's last global route takes some nets around the banks
# after the route repair has sized them for the way over the banks, and
# the partitions' inputs whose launching registers sit next to them have
# no cell to swap. On the routed, extracted database:
#
#   - repair_design buffers every net over the slew, capacitance or fanout
#     limit;
#   - each net with a pin still over the slew limit, most often a wire
#     that runs round the banks, gets a buffer half way along it, and
#     repair_design runs again for the nets that those buffers make;
#   - each hold endpoint still under the margin gets a delay buffer of its
#     own in front of its pin, where its setup slack allows one;
#   - only the new and resized cells move in legalisation;
#   - the nets of every new, resized or moved cell, and the nets that a
#     reconnected cell left or joined, lose their wires, and the
#     incremental global route gives them guides.
#
# The detailed route of those nets runs in a session of its own
# (eco_route.tcl), which keeps every routed net.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set margin  $::env(ECO_HOLD_MARGIN)

proc report_state {title} {
  # OpenROAD 26Q2 stopped in sta::max_fanout_violation_count on this
  # database (signal 11), so fanout is not counted here.
  utl::info FLW 1040 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." \
    $title [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
set ::env(TILE_ECO) 1
source $::env(BLOCK_DIR)/route_setup.tcl
global_route -start_incremental

# The swaps changed masters alone, so the threshold stage's extraction of
# the same wires still holds, and it is read rather than made again: a
# database written after an extraction in its session makes the next
# detailed route rework every net of the tile. The placement estimate is
# made first and then overwritten by the extraction: it makes placement
# the repairs' source of parasitics, so that a net that they change is
# estimated again rather than left without wire. Both come after the
# edits above, which the estimate would otherwise count as changes.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_state "Buffers start"

# Each cell's master, place and signal nets before the repairs
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [list [$inst getMaster] [$inst getLocation] [lsort $nets]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "After the design repair"

# ----------------------------------------------------------------------------
# Long routed wires
# ----------------------------------------------------------------------------
# repair_design plans its repeaters on each net's Steiner tree, so a net
# whose routed wire runs round the banks at several times that length keeps
# its slow edges. On the routed wires read above, each net with a pin still
# over the kit's 320 ps limit gets one buffer half way between its driver
# and the pins over the limit, which then drives those pins alone. Where
# the driver's own output is over the limit, its far loads (at least half
# the distance of its farthest load) move to the buffer. The nets that the
# buffers make are estimated on placement, and a second design repair
# buffers any of them that is too long.
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The pins over the limit, read from the slew check's report. A line that
# is neither a heading nor a pin stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "slew check line not understood: $line"
    }
    lappend names $name
  }
  set pins {}
  foreach name [lsort -unique $names] {
    # A bus bit of a partition pin matches as written, and a register
    # whose name holds brackets matches with them escaped.
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      regsub -all {([][])} $name {\\\1} pattern
      set pin [get_pins -quiet $pattern]
    }
    if {[llength $pin] != 1} {
      error "slew check pin $name not found"
    }
    lappend pins $pin
  }
  return $pins
}

set far_nets [dict create]
foreach pin [slew_violators] {
  set net [get_nets -of_objects $pin]
  dict lappend far_nets [get_full_name $net] $pin
}
set far_buffers 0
foreach net_name [dict keys $far_nets] {
  set pins [dict get $far_nets $net_name]
  set net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 1043 "Net $net_name has [llength $driver] drivers and keeps its wire."
    continue
  }
  if {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
    utl::warn FLW 1045 "Clock net $net_name is over the slew limit and left to the clock checks."
    continue
  }
  set origin [pin_center $driver]
  set loads {}
  set farthest 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set distance [pin_distance $origin [pin_center $load]]
    lappend loads [list $load $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set moved {}
  foreach item $loads {
    lassign $item load distance
    if {[lsearch -exact $pins $load] >= 0 || ([lsearch -exact $pins $driver] >= 0 && $distance >= $farthest / 2)} {
      lappend moved $load
    }
  }
  if {![llength $moved]} {
    continue
  }
  set x 0
  set y 0
  foreach load $moved {
    lassign [pin_center $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set units [$block getDbUnitsPerMicron]
  set x [expr {([lindex $origin 0] + $x / [llength $moved]) / (2.0 * $units)}]
  set y [expr {([lindex $origin 1] + $y / [llength $moved]) / (2.0 * $units)}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $moved -location [list $x $y] \
    -buffer_name eco_far_$far_buffers -net_name eco_far_$far_buffers
  incr far_buffers
}
utl::info FLW 1044 "$far_buffers buffers half way along long routed wires."
report_state "After the long-wire buffers"
repair_design -slew_margin 10 -cap_margin 10
report_state "After the second design repair"

# ----------------------------------------------------------------------------
# Hold endpoints under the margin
# ----------------------------------------------------------------------------
# A delay buffer in front of the endpoint's pin delays that endpoint alone.
# It is added only where the pin's setup slack is at least 25 ps, what a
# BUFx2 and its wire take at SS, and the buffer stays when hold rises and
# setup stays at 5 ps or more.
set delay_cell BUFx2_ASAP7_75t_L
set added 0
for {set round 0} {$round < 4} {incr round} {
  # The paths are read out before any other query, which frees them.
  set ends [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
                         -endpoint_path_count 1] {get_property $path endpoint}]
  set round_added 0
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "INF" || $setup < 25.0 || $hold >= $margin} {
      continue
    }
    set name [get_full_name $pin]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_${round}_${tag} -net_name eco_hold_${round}_${tag}
    incr round_added
  }
  incr added $round_added
  if {!$round_added} {
    break
  }
}
utl::info FLW 1041 "$added delay buffers in front of hold endpoints under the margin."
report_state "After the hold buffers"

# ----------------------------------------------------------------------------
# Legalisation of the new and resized cells
# ----------------------------------------------------------------------------
# The padding is set before the other cells are locked, since the padding
# script leaves fixed cells out.
source $::env(BLOCK_DIR)/store_padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# check_placement is not run here: in this session it counts some
# repeaters of the route stage, which this stage does not move, against a
# padding that the flow's placement does not give them. Sign-off's
# placement check judges the final layout's legality and 'make
# tile-rules' its padding.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
set changes [dict create new 0 resized 0 moved 0 reconnected 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [cell_state $inst] master location nets
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location old_nets
    if {$master eq $old_master && $location eq $old_location && $nets eq $old_nets} {
      continue
    }
    if {$master ne $old_master} {
      dict incr changes resized
      set nets [lsort -unique [concat $nets $old_nets]]
    } elseif {$location ne $old_location} {
      dict incr changes moved
      set nets [lsort -unique [concat $nets $old_nets]]
    } else {
      # A cell that only changed nets keeps the wires of the nets that it
      # still has: the nets that it left or joined are routed again.
      dict incr changes reconnected
      set changed {}
      foreach net [lsort -unique [concat $nets $old_nets]] {
        if {($net in $nets) != ($net in $old_nets)} {
          lappend changed $net
        }
      }
      set nets $changed
    }
  } else {
    dict incr changes new
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 1042 [format "%d new, %d resized, %d moved and %d reconnected cells; %d nets touched, %d routed nets cleared." \
  [dict get $changes new] [dict get $changes resized] [dict get $changes moved] [dict get $changes reconnected] \
  [dict size $touched] $destroyed]
global_route -end_incremental
global_connect

write_db $results/6_0_buffers_grt.odb
