# ============================================================================
# pins.tcl : partition pins on the east edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_urx  [expr {double([$die xMax]) / $micron}]
set core_lly [expr {double([$core yMin]) / $micron}]
set core_ury [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Order by interface
# ----------------------------------------------------------------------------
# Signal pins face the coupling store on the east edge, from north to south
# in the order below. The clock pin takes the south-east corner, next to the
# top's middle channel, and the test pins sit beside it.
set interfaces {xchg_* ctl_* mem_* row_req_* row_slice_* core_rst_n scan_en test_mode scan_*}

set ordered {}
foreach pattern $interfaces {
  set group {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
      lappend group $name
    }
  }
  lappend ordered {*}[lsort -dictionary $group]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ne "core_clk" \
        && [lsearch -exact $ordered [$term getName]] < 0} {
    utl::error FLW 902 "port [$term getName] belongs to no pin group"
  }
}

# ----------------------------------------------------------------------------
# Placement on M4
# ----------------------------------------------------------------------------
# Every pin is on M4, whose tracks (0.048 um from 0.012) stay on the grid in
# all four orientations of the abstract. M6 pins fell off the M6 grid in the
# mirrored copies, whose origin moves by the die height.
set offset 0.012
set pitch  0.048

set top    [expr {$core_ury - 0.5}]
set bottom [expr {$core_lly + 1.5}]
set step   [expr {($top - $bottom) / ([llength $ordered] - 1)}]
if {$step < 2 * $pitch} {
  utl::error FLW 903 "[llength $ordered] pins leave less than two M4 tracks a pin"
}

set index 0
foreach name $ordered {
  set y [expr {$top - $index * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_urx $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}

set clock_y [expr {0.012 + round(($core_lly + 0.3 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M4 -location [list $die_urx $clock_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary
