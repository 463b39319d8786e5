# ============================================================================
# reserve_tracks.tcl : every fourth M7 track left to the chip
# ============================================================================

# The chip routes over the tile on every fourth M7 track, counted from the
# first M7 track of the outline. The track grid is rebuilt without those
# tracks, and each one is covered by a routing obstruction of its own width,
# so that neither router puts a tile wire on it. Power lines are placed off
# these tracks by the grid script.
set block  [ord::get_db_block]
set layer  [[[ord::get_db] getTech] findLayer M7]
set grid   [$block findTrackGrid $layer]
set period 4

if {[$grid getNumGridPatternsX] != 1} {
  utl::error FLW 961 "M7 has [$grid getNumGridPatternsX] track patterns, expected the kit's one"
}
lassign [$grid getGridPatternX 0] origin count step
set patterns_y {}
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
  lappend patterns_y [$grid getGridPatternY $index]
}

# ----------------------------------------------------------------------------
# Track grid without the reserved tracks
# ----------------------------------------------------------------------------
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
for {set lane 1} {$lane < $period} {incr lane} {
  set lines [expr {($count - $lane + $period - 1) / $period}]
  $grid addGridPatternX [expr {$origin + $lane * $step}] $lines [expr {$period * $step}]
}
foreach pattern $patterns_y {
  $grid addGridPatternY {*}$pattern
}

# ----------------------------------------------------------------------------
# Obstructions over the reserved tracks
# ----------------------------------------------------------------------------
set die       [$block getDieArea]
set half_wire [expr {[$layer getWidth] / 2}]
set reserved  0
for {set x $origin} {$x < [$die xMax]} {incr x [expr {$period * $step}]} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_wire}] [$die yMin] \
    [expr {$x + $half_wire}] [$die yMax]
  incr reserved
}
utl::info FLW 962 "Reserved $reserved of $count M7 tracks for the chip."
