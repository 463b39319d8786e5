# ============================================================================
# outline.tcl : partition outline from cell area
# ============================================================================

# The height is fixed by the tile strip. The width gives the starting
# utilisation over cells and macros, with every flop counted at the size of
# its scan twin, since the swap comes after the floorplan.
set block       [ord::get_db_block]
set micron      [$block getDbUnitsPerMicron]
set row_height  0.270
set site_width  0.054
set margin      1.080
set scan_twin   [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan_twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set core_height [expr {$::env(PARTITION_ROWS) * $row_height}]
set core_width  [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width  [expr {ceil($core_width / $site_width / 8) * 8 * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Partition outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
        $cell_area $macro_area $core_width $core_height]
