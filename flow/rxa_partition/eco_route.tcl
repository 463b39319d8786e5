# ============================================================================
# eco_route.tcl : hold repair on the routed partition, routed incrementally
# ============================================================================

# One ECO round on the routed database after the threshold swaps: extracted
# parasitics for both corners, repair of slew, setup and hold, legalisation
# of the new and resized cells alone, and a detailed route of the nets whose
# pins changed, with every other net's wires kept. Without a miss the
# database passes unchanged.
source $::env(BLOCK_DIR)/eco_session.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

extract_corners $results/6_0_eco_hold.spef
report_slacks "ECO route start"

set margin $::env(ECO_HOLD_MARGIN)
set repairs [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin
                   || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0
                   || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

if {$repairs} {
  # --------------------------------------------------------------------------
  # Slew, setup and hold
  # --------------------------------------------------------------------------
  # The routed wires of C11 drove some repair buffers from placement with
  # up to 547 ps of slew against the 320 ps limit, which the threshold swaps
  # cannot mend. Slew and capacitance are repaired first, then setup by
  # every move, then hold.
  remove_fillers
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(BLOCK_DIR)/route_setup.tcl
  global_route -start_incremental

  # Each cell's master, place and nets before the repair
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [lsort $nets]]
  }

  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $margin -setup_margin 0 -skip_pin_swap -verbose

  # Repair can stop with endpoints left (RSZ-0064), where a buffer at the
  # driver would delay a load that has no setup slack to give. Each such
  # endpoint gets a delay buffer of its own in front of its pin, where its
  # setup slack allows one.
  set delay_cell   BUFx2_ASAP7_75t_L
  set added        0
  for {set round 0} {$round < 4} {incr round} {
    # The paths are read out before any other query, which frees them.
    set ends [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 \
                           -endpoint_path_count 1] {get_property $path endpoint}]
    if {![llength $ends]} {
      break
    }
    set round_added 0
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < 25.0} {
        continue
      }
      set name [get_full_name $pin]
      regsub -all {[^A-Za-z0-9_]} $name _ tag
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_${tag} -net_name eco_hold_${tag}
      incr round_added
    }
    incr added $round_added
    if {!$round_added} {
      break
    }
  }
  utl::info FLW 974 "$added delay buffers in front of single hold endpoints."

  # Only new and resized cells move in legalisation. The others are locked
  # around it and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_LIB)/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of every new, resized, moved or reconnected cell lose their
  # wires and are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set nets [lsort $nets]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location old_nets
      if {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $old_nets eq $nets} {
        continue
      }
      set nets [lsort -unique [concat $nets $old_nets]]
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
  utl::info FLW 973 "[dict size $touched] nets touched by the repairs, $destroyed routed nets cleared."
  global_route -end_incremental

  # --------------------------------------------------------------------------
  # Detailed route of the cleared nets
  # --------------------------------------------------------------------------
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/6_0_eco_route_drc.rpt -output_maze $results/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_corners $results/6_0_eco_routed.spef
}

report_slacks "ECO route end"

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
