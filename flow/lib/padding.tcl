# ============================================================================
# padding.tcl : one site of padding beside complex cells
# ============================================================================

# Every core master with five or more signal pins gets one site on each
# side. The masters are found in the loaded LEF, so new flavours and drives
# are covered without a list.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 931 "Padding of one site on [llength $padded] masters."
