# ============================================================================
# pins.tcl : tile ports on the west edge
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $micron}]
set core_ury [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Bands by interface
# ----------------------------------------------------------------------------
# Every port faces the chip's DMA spine on the west edge. North and south
# edges abut the sibling tiles and carry none. The stream ports stand in a
# dense band centred on the middle channel, which carries their data to the
# store, with AHB-Lite and the clocks north of it and the test ports south.
set bands {
  north  {fab_clk fab_rst_n fab_hsel fab_haddr* fab_htrans* fab_hwrite fab_hsize*
          fab_hburst* fab_hprot* fab_hwdata* fab_hready fab_hreadyout fab_hrdata*
          fab_hresp fab_irq core_clk core_rst_n}
  centre {in_valid in_ready in_data* in_last out_valid out_ready out_data* out_last}
  south  {scan_en test_mode scan_in* scan_out*}
}

set placed {}
set band_ports [dict create]
foreach {band patterns} $bands {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend group $name
        lappend placed $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  dict set band_ports $band $ordered
}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [lsearch -exact $placed [$term getName]] < 0} {
    utl::error FLW 953 "port [$term getName] belongs to no pin group"
  }
}

# ----------------------------------------------------------------------------
# Band limits
# ----------------------------------------------------------------------------
# Stream pins stand 0.192 um apart, four M4 or three M6 tracks between pins
# of one layer. The channel lies between the partition rows, as the floorplan
# script places them.
set channel_centre [expr {($core_lly + $core_ury) / 2}]
set centre_count   [llength [dict get $band_ports centre]]
set centre_top     [expr {$channel_centre + ($centre_count - 1) * 0.192 / 2}]
set centre_bottom  [expr {$channel_centre - ($centre_count - 1) * 0.192 / 2}]

set limits [dict create \
  north  [list [expr {$core_ury - 0.5}] [expr {$centre_top + 0.6}]] \
  centre [list $centre_top $centre_bottom] \
  south  [list [expr {$centre_bottom - 0.6}] [expr {$core_lly + 0.5}]]]

# ----------------------------------------------------------------------------
# Placement on M4 and M6
# ----------------------------------------------------------------------------
# Neighbouring ports alternate between M4 and M6, so ports on one layer
# stand at least three tracks apart.
set track_offset {M4 0.012 M6 0.016}
set track_pitch  {M4 0.048 M6 0.064}
set pin_width    {M4 0.024 M6 0.032}

set index 0
foreach band {north centre south} {
  set names [dict get $band_ports $band]
  lassign [dict get $limits $band] top bottom
  set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
  set position 0
  foreach name $names {
    set layer  [expr {$index % 2 ? "M6" : "M4"}]
    set offset [dict get $track_offset $layer]
    set pitch  [dict get $track_pitch $layer]
    set y [expr {$top - $position * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] \
      -pin_size [list 0.240 [dict get $pin_width $layer]] -force_to_die_boundary
    incr index
    incr position
  }
}
