# ============================================================================
# floorplan.tcl : partition field macros and scan swap
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $micron}]
set core_lly [expr {double([$core yMin]) / $micron}]
set core_urx [expr {double([$core xMax]) / $micron}]
set core_ury [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Field macros
# ----------------------------------------------------------------------------
# Macro m holds lanes 4m to 4m+3 and stands at m times FIELD_MACRO_PITCH
# percent of the core width, with its pins facing east into the logic of
# its lanes. Even macros sit on the core's south edge and odd ones on its
# north edge, so that no vertical line meets two macros. The macros block
# M1 to M4, and a column of two macros would leave only M6 and a gap of
# 3.3 um for the horizontal wires that cross it: at a pitch of 25% with
# such columns, global routing overflowed at the columns (run C5). The
# staggered order leaves at least 33 um of free height on every layer at
# any x. The strip east of the last macro also holds the shared logic
# beside the signal pins.
set field_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    regexp {(\d+)[^\d]*$} [$inst getName] -> index
    lappend field_macros [list $index $inst]
  }
}
set field_macros [lsort -integer -index 0 $field_macros]
if {[llength $field_macros] != 8} {
  utl::error FLW 901 "expected 8 field macros, found [llength $field_macros]"
}

set macro_step [expr {($core_urx - $core_llx) * $::env(FIELD_MACRO_PITCH) / 100.0}]
set macro_index 0
foreach entry $field_macros {
  set inst    [lindex $entry 1]
  set master  [$inst getMaster]
  set height  [expr {double([$master getHeight]) / $micron}]
  set x       [expr {$core_llx + $macro_index * $macro_step}]
  # The macro pins sit on M4 tracks (0.048 um), so y is snapped inwards to
  # them, and x to the placement sites.
  if {$macro_index % 2 == 0} {
    set y [expr {ceil($core_lly / 0.048) * 0.048}]
  } else {
    set y [expr {floor(($core_ury - $height) / 0.048) * 0.048}]
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  incr macro_index
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_LIB)/scan_replace.tcl
