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
# Placement on M4 and M6
# ----------------------------------------------------------------------------
# Neighbouring pins alternate between M4 and M6, so pins on one layer stand
# at least three tracks apart.
set track_offset {M4 0.012 M6 0.016}
set track_pitch  {M4 0.048 M6 0.064}
set pin_width    {M4 0.024 M6 0.032}

set top    [expr {$core_ury - 0.5}]
set bottom [expr {$core_lly + 1.5}]
set step   [expr {($top - $bottom) / ([llength $ordered] - 1)}]

set index 0
foreach name $ordered {
  set layer  [expr {$index % 2 ? "M6" : "M4"}]
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch $layer]
  set y [expr {$top - $index * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $die_urx $y] \
    -pin_size [list 0.240 [dict get $pin_width $layer]] -force_to_die_boundary
  incr index
}

set clock_y [expr {0.012 + round(($core_lly + 0.3 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M4 -location [list $die_urx $clock_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary
