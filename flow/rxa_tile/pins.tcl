# ============================================================================
# pins.tcl : tile ports on the west edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $micron}]
set core_ury [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Order by interface
# ----------------------------------------------------------------------------
# Every port faces the chip's DMA spine on the west edge, from north to south
# in the order of the interface's port table. North and south edges abut the
# sibling tiles and carry none.
set interfaces {
  core_clk core_rst_n
  in_valid in_ready in_data* in_last
  out_valid out_ready out_data* out_last
  fab_clk fab_rst_n fab_hsel fab_haddr* fab_htrans* fab_hwrite fab_hsize*
  fab_hburst* fab_hprot* fab_hwdata* fab_hready fab_hreadyout fab_hrdata*
  fab_hresp fab_irq
  scan_en test_mode scan_in* scan_out*
}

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
  if {[$term getSigType] eq "SIGNAL" && [lsearch -exact $ordered [$term getName]] < 0} {
    utl::error FLW 953 "port [$term getName] belongs to no pin group"
  }
}

# ----------------------------------------------------------------------------
# Placement on M4 and M6
# ----------------------------------------------------------------------------
# Neighbouring ports alternate between M4 and M6, so ports on one layer
# stand at least three tracks apart.
set track_offset {M4 0.012 M6 0.016}
set track_pitch  {M4 0.048 M6 0.064}
set pin_width    {M4 0.024 M6 0.032}

set top    [expr {$core_ury - 0.5}]
set bottom [expr {$core_lly + 0.5}]
set step   [expr {($top - $bottom) / ([llength $ordered] - 1)}]

set index 0
foreach name $ordered {
  set layer  [expr {$index % 2 ? "M6" : "M4"}]
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch $layer]
  set y [expr {$top - $index * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list 0.240 [dict get $pin_width $layer]] -force_to_die_boundary
  incr index
}
