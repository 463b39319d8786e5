# ============================================================================
# eco.tcl : threshold swaps on the routed tile for clock, setup and hold
# ============================================================================

# The tile's ECO stage follows the partition's: the routed database is
# extracted, setup is repaired by threshold swaps alone, of data cells and
# of the clock buffers above the worst paths' registers, and the swaps are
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
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------
# The tree stage times its branches on estimated wires, and the routed
# wires make some branches later than it planned, which sets the spread
# of the top's registers and the paths that start or end at the latest
# of them. An SLVT buffer of the same size drives such a wire faster, so
# the latest top register's clock path is walked from its leaf upwards and
# each LVT buffer on it steps to SLVT. A step is kept when none of its
# registers becomes earlier than the earliest top register, the worst
# setup and hold slack at both corners stay where they were or above the
# margins, and the total negative hold slack does not fall. The walk ends
# when the latest register's path has no step left to keep.
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[regexp {/(A|CLK)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

proc branch_registers {cell} {
  set pins {}
  set pending [list $cell]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [get_pins -of_objects $current -filter "direction==output"] {
      # The tree's dummy loads drive no net.
      set net [get_nets -quiet -of_objects $output]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_cell [get_cells -of_objects $load]
        set master [get_property $load_cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          lappend pending $load_cell
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

set arrival [dict create]
set register_pin [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    dict set register_pin [get_full_name $pin] $pin
  }
}
set arrivals [lsort -real [dict values $arrival]]
set earliest [lindex $arrivals 0]
utl::info FLW 1021 [format "Top registers at %.1f to %.1f ps late before the clock steps." \
  $earliest [lindex $arrivals end]]

set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set clock_steps 0
set attempts    0
while {$attempts < 150} {
  set latest ""
  dict for {name value} $arrival {
    if {$latest eq "" || $value > [dict get $arrival $latest]} {
      set latest $name
    }
  }
  set kept 0
  set cell [clock_driver [dict get $register_pin $latest]]
  while {$cell ne "" && !$kept && $attempts < 150} {
    set inst [sta::sta_to_db_inst $cell]
    set old_master [$inst getMaster]
    set name [$old_master getName]
    set master "NULL"
    if {[string match *_ASAP7_75t_L $name] && ![string match ICG* $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    }
    if {$master ne "NULL" && [$master getWidth] == [$old_master getWidth]} {
      incr attempts
      $inst swapMaster $master
      set branch {}
      set branch_earliest 1e9
      foreach pin [branch_registers $cell] {
        set value [get_property $pin arrival_max_rise]
        dict set branch [get_full_name $pin] $value
        set branch_earliest [expr {min($branch_earliest, $value)}]
      }
      set setup_after   [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after    [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set hold_tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
      if {$branch_earliest >= $earliest
          && ($setup_after >= $setup_slack || $setup_after >= 0)
          && ($hold_after >= $hold_slack || $hold_after >= $hold_margin)
          && $hold_tns_after >= $hold_tns} {
        set arrival [dict merge $arrival $branch]
        set setup_slack $setup_after
        set hold_slack  $hold_after
        set hold_tns    $hold_tns_after
        incr clock_steps
        set kept 1
      } else {
        $inst swapMaster $old_master
      }
    }
    set input [clock_input $cell]
    set cell [expr {$input eq "" ? "" : [clock_driver $input]}]
  }
  if {!$kept} {
    break
  }
}
set arrivals [lsort -real [dict values $arrival]]
utl::info FLW 1022 [format "%d clock buffers to SLVT in %d attempts, top registers at %.1f to %.1f ps late." \
  $clock_steps $attempts [lindex $arrivals 0] [lindex $arrivals end]]

# The tree stage balances the two partition taps on placement estimates,
# and on the routed tile one tap can arrive later than the other, which
# sets the hierarchy's skew and leaves hold misses at the later
# partitions' inputs. The later tap's path is therefore walked from its
# pin upwards in the same way, and a step is kept when that pin becomes
# earlier, it stays no earlier than the other tap's pins, and setup and
# hold stay as above.
proc partition_arrivals {} {
  set values {}
  foreach cell [get_cells -filter "ref_name==rxa_partition"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[regexp {/core_clk$} [get_full_name $pin]]} {
        lappend values [list [get_property $pin arrival_max_rise] $pin]
      }
    }
  }
  return [lsort -real -index 0 $values]
}

set tap_steps 0
set partition_pins [partition_arrivals]
set late_pin [lindex $partition_pins end 1]
set early_arrival [lindex $partition_pins 0 0]
set late_arrival  [lindex $partition_pins end 0]
utl::info FLW 1024 [format "Partition clock pins at %.1f to %.1f ps late before the tap steps." \
  $early_arrival $late_arrival]
set cell [clock_driver $late_pin]
while {$cell ne ""} {
  set inst [sta::sta_to_db_inst $cell]
  set old_master [$inst getMaster]
  set name [$old_master getName]
  set master "NULL"
  if {[string match *_ASAP7_75t_L $name]} {
    set master [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  }
  if {$master ne "NULL" && [$master getWidth] == [$old_master getWidth]} {
    $inst swapMaster $master
    set late_after [get_property $late_pin arrival_max_rise]
    set early_after [lindex [partition_arrivals] 0 0]
    set setup_after    [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after     [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    if {$late_after < $late_arrival && $late_after >= $early_after
        && ($setup_after >= $setup_slack || $setup_after >= 0)
        && ($hold_after >= $hold_slack || $hold_after >= $hold_margin)
        && $hold_tns_after >= $hold_tns} {
      set late_arrival $late_after
      set setup_slack  $setup_after
      set hold_slack   $hold_after
      set hold_tns     $hold_tns_after
      incr tap_steps
    } else {
      $inst swapMaster $old_master
    }
  }
  set input [clock_input $cell]
  set cell [expr {$input eq "" ? "" : [clock_driver $input]}]
}
set partition_pins [partition_arrivals]
utl::info FLW 1025 [format "%d tap buffers to SLVT, partition clock pins at %.1f to %.1f ps late." \
  $tap_steps [lindex $partition_pins 0 0] [lindex $partition_pins end 0]]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < 0} {
  # Pin swaps are left out, because apply_swaps.py carries masters alone,
  # and a round that counted them reads better slack than the database
  # that sign-off reads.
  set round_start {}
  foreach inst [$block getInsts] {
    dict set round_start [$inst getName] [$inst getMaster]
  }
  set start_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_pin_swap -verbose

  # The swap also picks stronger cells of another width, whose pins would
  # no longer meet the wires: each such cell keeps its old size in the new
  # flavour, or its old master where the kit has no such cell.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_start $name]} {
      continue
    }
    set old_master [dict get $round_start $name]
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

  # A round that leaves the worst slack more than 1 ps lower, or the total
  # negative slack lower, than it came in is dropped whole.
  set end_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set end_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  if {$end_slack < $setup_slack - 1.0 || $end_tns < $start_tns} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $round_start $name] && [dict get $round_start $name] ne [$inst getMaster]} {
        $inst swapMaster [dict get $round_start $name]
      }
    }
    utl::info FLW 975 [format "The swaps left setup at %.1f ps and %.2f ns against %.1f ps and %.2f ns before and were dropped." \
      $end_slack [expr {$end_tns / 1000.0}] $setup_slack [expr {$start_tns / 1000.0}]]
  } else {
    utl::info FLW 1023 [format "Setup after the swaps: %.1f ps and %.2f ns (before: %.1f ps and %.2f ns)." \
      $end_slack [expr {$end_tns / 1000.0}] $setup_slack [expr {$start_tns / 1000.0}]]
  }
}

# ----------------------------------------------------------------------------
# Setup by clock steps
# ----------------------------------------------------------------------------
# The worst paths that the swaps leave run between registers whose clocks
# leave the tree on different branches, such as the readout buffer's read
# pointer, on a late leaf, into its head register, on an early one. Such a
# path gains where the launching register's own branch becomes earlier or
# the capturing register's own branch later, and a flavour step of the
# same size does either without touching a wire. For the worst endpoint,
# each buffer of the launching register's clock path below the point where
# it meets the capturing register's path steps faster (LVT to SLVT), and
# each buffer of the capturing path below that point steps slower (SLVT to
# LVT, LVT to RVT). A step is kept when the worst setup slack rises, hold
# stays where it was or above the margin, the total negative hold slack
# does not fall, no top register below the buffer becomes earlier than the
# earliest or later than the latest top register, and, for a slower step,
# the slowest edge at the buffer's loads stays under 60 ps at SS or where
# it was. Ports and partition pins keep their side of the path. The walk
# moves to the new worst endpoint after each kept step and ends when an
# endpoint keeps no step.

# The slowest edge at the loads of a cell's outputs
proc output_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc clock_path_cells {clock_pin} {
  set cells {}
  set cell [clock_driver $clock_pin]
  while {$cell ne ""} {
    lappend cells $cell
    set input [clock_input $cell]
    set cell [expr {$input eq "" ? "" : [clock_driver $input]}]
  }
  return $cells
}
proc top_register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [clock_input $cell]
}
proc stepped_master {name faster} {
  set steps [expr {$faster ? {_ASAP7_75t_L _ASAP7_75t_SL} : {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}}]
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return "NULL"
}

set arrivals [lsort -real [dict values $arrival]]
set earliest [lindex $arrivals 0]
set latest_arrival [lindex $arrivals end]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set skew_steps 0
set attempts 0
utl::info FLW 1046 [format "Setup before the clock steps: %.1f ps." $setup_slack]
while {$setup_slack < 0 && $attempts < 80} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set launch_clock  [top_register_clock [get_property $path startpoint]]
  set capture_clock [top_register_clock [get_property $path endpoint]]
  set launch_cells  [expr {$launch_clock eq "" ? {} : [clock_path_cells $launch_clock]}]
  set capture_cells [expr {$capture_clock eq "" ? {} : [clock_path_cells $capture_clock]}]
  set moves {}
  foreach cell $launch_cells {
    if {[lsearch -exact $capture_cells $cell] < 0} {
      lappend moves [list $cell 1]
    }
  }
  foreach cell $capture_cells {
    if {[lsearch -exact $launch_cells $cell] < 0} {
      lappend moves [list $cell 0]
    }
  }
  set kept 0
  foreach move $moves {
    lassign $move cell faster
    if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set old_master [$inst getMaster]
    set master [stepped_master [$old_master getName] $faster]
    if {$master eq "NULL" || [$master getWidth] != [$old_master getWidth]} {
      continue
    }
    incr attempts
    set slew_before [output_slew $cell]
    $inst swapMaster $master
    set branch {}
    set branch_earliest 1e9
    set branch_latest -1e9
    foreach pin [branch_registers $cell] {
      set value [get_property $pin arrival_max_rise]
      dict set branch [get_full_name $pin] $value
      set branch_earliest [expr {min($branch_earliest, $value)}]
      set branch_latest   [expr {max($branch_latest, $value)}]
    }
    set setup_after    [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after     [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set slew_after     [output_slew $cell]
    if {$setup_after > $setup_slack
        && ($hold_after >= $hold_slack || $hold_after >= $hold_margin)
        && $hold_tns_after >= $hold_tns
        && $branch_earliest >= $earliest && $branch_latest <= $latest_arrival
        && ($faster || $slew_after <= 60.0 || $slew_after <= $slew_before)} {
      set arrival     [dict merge $arrival $branch]
      set setup_slack $setup_after
      set hold_slack  $hold_after
      set hold_tns    $hold_tns_after
      incr skew_steps
      set kept 1
      break
    }
    $inst swapMaster $old_master
  }
  if {!$kept} {
    break
  }
}
utl::info FLW 1047 [format "%d clock steps for setup in %d attempts, setup %.1f ps, hold %.1f ps." \
  $skew_steps $attempts $setup_slack $hold_slack]

# The stage loads both corners, and the SDC's port budgets then refer to a
# register nearer the mean of both than sign-off's, which times SS alone:
# on T47d's tile the stage referred to a register 14.7 ps earlier at SS,
# and read the paths from the readout port out_ready that much better.
# The walk above sees only the worst endpoint, so the endpoints within
# that margin of a miss are walked too, in order of slack: a step is kept
# on the same terms, except that it must raise that endpoint's slack and
# leave the worst setup slack no lower.
set endpoint_margin 20.0
set endpoint_steps 0
set paths [find_timing_paths -path_delay max -slack_max $endpoint_margin -group_path_count 1000 \
             -endpoint_path_count 1 -sort_by_slack]
set ends [lmap path $paths {list [get_property $path startpoint] [get_property $path endpoint]}]
foreach item $ends {
  if {$attempts >= 200} {
    break
  }
  lassign $item start end
  set launch_clock  [top_register_clock $start]
  set capture_clock [top_register_clock $end]
  set launch_cells  [expr {$launch_clock eq "" ? {} : [clock_path_cells $launch_clock]}]
  set capture_cells [expr {$capture_clock eq "" ? {} : [clock_path_cells $capture_clock]}]
  set moves {}
  foreach cell $launch_cells {
    if {[lsearch -exact $capture_cells $cell] < 0} {
      lappend moves [list $cell 1]
    }
  }
  foreach cell $capture_cells {
    if {[lsearch -exact $launch_cells $cell] < 0} {
      lappend moves [list $cell 0]
    }
  }
  foreach move $moves {
    lassign $move cell faster
    set end_slack [get_property $end slack_max]
    if {$end_slack >= $endpoint_margin || $attempts >= 200} {
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set old_master [$inst getMaster]
    set master [stepped_master [$old_master getName] $faster]
    if {$master eq "NULL" || [$master getWidth] != [$old_master getWidth]} {
      continue
    }
    incr attempts
    set slew_before [output_slew $cell]
    $inst swapMaster $master
    set branch {}
    set branch_earliest 1e9
    set branch_latest -1e9
    foreach pin [branch_registers $cell] {
      set value [get_property $pin arrival_max_rise]
      dict set branch [get_full_name $pin] $value
      set branch_earliest [expr {min($branch_earliest, $value)}]
      set branch_latest   [expr {max($branch_latest, $value)}]
    }
    set end_after      [get_property $end slack_max]
    set setup_after    [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after     [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set slew_after     [output_slew $cell]
    if {$end_after > $end_slack && $setup_after >= $setup_slack
        && ($hold_after >= $hold_slack || $hold_after >= $hold_margin)
        && $hold_tns_after >= $hold_tns
        && $branch_earliest >= $earliest && $branch_latest <= $latest_arrival
        && ($faster || $slew_after <= 60.0 || $slew_after <= $slew_before)} {
      set arrival     [dict merge $arrival $branch]
      set setup_slack $setup_after
      set hold_slack  $hold_after
      set hold_tns    $hold_tns_after
      incr endpoint_steps
    } else {
      $inst swapMaster $old_master
    }
  }
}
utl::info FLW 1048 [format "%d clock steps for endpoints within %.0f ps, %d attempts in all, setup %.1f ps, hold %.1f ps." \
  $endpoint_steps $endpoint_margin $attempts $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Hold by slower flavours
# ----------------------------------------------------------------------------
# The route repair meets hold on global route parasitics, and routed wires
# can leave paths under it at FF. Each cell on a path under the margin
# steps to a slower flavour of its own size (SLVT to LVT, LVT to RVT),
# which has the same layout. The capturing register is left alone, since a
# slower flavour there raises its own hold time, which can mend hold at FF
# and break it at SS. A step is taken back when the endpoint's hold slack
# does not rise, when the setup slack at the outputs of the cell and of its
# drivers falls under the setup guard and under what it was, or when the
# slowest slew on the nets that the cell drives rises over the slew guard
# (90% of the kit's 320 ps limit at SS) and over what it was, since a
# slower flavour gives its nets slower edges and sign-off counts every pin
# over the limit.
set setup_guard 5.0
set slew_guard  288.0
set hold_swaps  0
proc slower_master {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set master [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
      return ""
    }
  }
  return ""
}
# A cell that drives a clock net is left alone, since it would move the
# clock of every register below it.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc local_setup {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

for {set round 0} {$round < 12 && $hold_slack < $hold_margin} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 \
               -endpoint_path_count 1]
  set ends {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        if {[lindex $cells end] ne $cell} {
          lappend cells $cell
        }
      }
    }
    lappend ends [list [get_property $path endpoint] $cells]
  }
  set round_swaps 0
  foreach item $ends {
    lassign $item endpoint cells
    set capture [expr {[get_property $endpoint is_port] ? "" : [get_cells -of_objects $endpoint]}]
    foreach cell [lreverse $cells] {
      set hold_before [get_property $endpoint slack_min]
      if {$hold_before >= $hold_margin} {
        break
      }
      if {$cell eq $capture} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set old_master [$inst getMaster]
      set master [slower_master [$old_master getName]]
      if {$master eq "" || [clock_cell $inst]} {
        continue
      }
      set setup_before [local_setup $cell]
      set slew_before [output_slew $cell]
      $inst swapMaster $master
      set setup_after [local_setup $cell]
      set slew_after [output_slew $cell]
      if {[get_property $endpoint slack_min] <= $hold_before
          || ($setup_after < $setup_guard && $setup_after < $setup_before)
          || ($slew_after > $slew_guard && $slew_after > $slew_before)} {
        $inst swapMaster $old_master
      } else {
        incr round_swaps
      }
    }
  }
  incr hold_swaps $round_swaps
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 976 "Hold round $round: [llength $ends] endpoints under the margin, $round_swaps slower cells, hold $hold_slack ps."
  if {!$round_swaps} {
    break
  }
}
utl::info FLW 977 "$hold_swaps slower cells for hold."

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
