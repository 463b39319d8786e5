# ============================================================================
# store_padding.tcl : placement padding, and two sites on every cell below the banks
# ============================================================================

# The detailed route of T41 left 3,166 violations, 3,108 of them in the
# store's rows below the banks (y = 20 to 30 um), in two spots west of the
# first two pair channels. There the top's signal pins stood 200 to 242 to
# a bin of 4 by 2 um on the global route database, against at most 187 in
# the rows north of the banks, which are fuller by area (52% against 31% in
# global placement) and had no violation. Every cell below the banks
# therefore keeps two free sites on each side, whatever its pin count, so
# that legalisation spreads those spots into the emptier rows nearer the
# core edge. Legalising that database again with this padding brought the
# fullest bin there from 242 pins to 192 (one site: 219; three: 178) for 3%
# more wire (three sites: 5%). The set is taken from the cells' places when
# this script runs, so the stages source it again before each legalisation
# that follows a repair.
source $::env(FLOW_LIB)/padding.tcl

set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend bank_boxes [$inst getBBox]
  }
}
if {[llength $bank_boxes] != 8} {
  utl::error FLW 1015 "expected 8 banks, found [llength $bank_boxes]"
}
set strip_west  [lindex [lsort -integer [lmap box $bank_boxes {$box xMin}]] 0]
set strip_east  [lindex [lsort -integer [lmap box $bank_boxes {$box xMax}]] end]
set strip_north [lindex [lsort -integer [lmap box $bank_boxes {$box yMin}]] 0]

set strip_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || ![$master isCore]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $strip_west && $x < $strip_east && $y < $strip_north} {
    dpl::set_padding_inst $inst 2 2
    incr strip_cells
  }
}
utl::info FLW 1016 "Padding of two sites on $strip_cells cells below the banks."
