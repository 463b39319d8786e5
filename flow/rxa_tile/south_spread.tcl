# ============================================================================
# south_spread.tcl : the rows below the banks stretched down to the core edge
# ============================================================================

# Global placement packs the store's logic below the banks against their
# south edge at the target density and leaves the rows along the core edge
# empty. In T42 the rows below banks 1 and 2 (x = 244 to 272 um,
# y = 14 to 26 um) held 1,543 cells at 67% of their area after route repair,
# 403 of them with five signal pins or more (the register block's read
# multiplexer and select arrays, run control's counters and stamps), while
# the rows under y = 8 um there stood empty; the detailed route left 2,213
# violations on that spot. Padding at legalisation only brought it to 60%.
#
# Here, before any repair, every column 8 um wide below the banks is
# stretched downwards about the banks' south edge, so that its lowest cells
# (the fifth percentile) come to the row above the core edge. The factor is
# at most TILE_SOUTH_STRETCH (default 1.8), and a column that already
# reaches the edge is left. The x order and each cell's neighbours are kept;
# legalisation follows in the flow.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend bank_boxes [$inst getBBox]
  }
}
if {[llength $bank_boxes] != 8} {
  utl::error FLW 1017 "expected 8 banks, found [llength $bank_boxes]"
}
set spread_west  [lindex [lsort -integer [lmap box $bank_boxes {$box xMin}]] 0]
set spread_east  [lindex [lsort -integer [lmap box $bank_boxes {$box xMax}]] end]
set spread_north [lindex [lsort -integer [lmap box $bank_boxes {$box yMin}]] 0]

set stretch_limit 1.8
if {[info exists ::env(TILE_SOUTH_STRETCH)]} {
  set stretch_limit $::env(TILE_SOUTH_STRETCH)
}
set column_width [expr {8 * $micron}]
# The lowest cell centre aimed at: one row above the core's lower edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set aim [expr {[$core yMin] + $row_height + $row_height / 2}]

set columns [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || ![$master isCore] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $spread_west || $x >= $spread_east || $y >= $spread_north} {
    continue
  }
  dict lappend columns [expr {($x - $spread_west) / $column_width}] [list $inst $y]
}

set moved 0
set stretched 0
foreach column [lsort -integer [dict keys $columns]] {
  set members [lsort -integer -index 1 [dict get $columns $column]]
  set low [lindex $members [expr {[llength $members] / 20}] 1]
  if {$low <= $aim || [llength $members] < 20} {
    continue
  }
  set factor [expr {min($stretch_limit, double($spread_north - $aim) / ($spread_north - $low))}]
  incr stretched
  foreach member $members {
    lassign $member inst y
    set box [$inst getBBox]
    set new_y [expr {round($spread_north - ($spread_north - $y) * $factor)}]
    set new_y [expr {max($new_y, [$core yMin] + [$box getDY] / 2)}]
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x0 [expr {$y0 + $new_y - $y}]
    incr moved
  }
}
utl::info FLW 1018 "Rows below the banks: $moved cells in $stretched columns stretched towards the core edge."
