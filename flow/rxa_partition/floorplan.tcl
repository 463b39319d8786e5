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
# its lanes. All macros stand in one row on the core's south edge, so the
# 30 um above them are free on every layer at any x and the horizontal
# buses between the lanes and the shared logic run straight. With the
# macros staggered south and north (run C9), the only band free at every x
# was the 3.3 um between the two rows, and the detailed route left all its
# 3,224 violations there. Columns of two macros had overflowed wherever
# wires crossed them (run C5). The strip east of the last macro holds the
# shared logic beside the signal pins.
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
  set x       [expr {$core_llx + $macro_index * $macro_step}]
  # The macro pins sit on M4 tracks (0.048 um), so y is snapped inwards to
  # them, and x to the placement sites.
  set y [expr {ceil($core_lly / 0.048) * 0.048}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  incr macro_index
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_LIB)/scan_replace.tcl
