# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed block
# ============================================================================

# Reads the placed database with the committed SDC and writes what the
# floorplan check and the timing reading need into CHECK_JSON. It stops
# with an error on any of the four faults that CI must catch.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern that matches nothing is only a warning in OpenSTA, so the SDC is
# read with its messages captured and searched.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|no (ports|pins|cells|nets|clocks) matched} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages

# Two kinds of endpoint have no check by design. The first SI of a chain
# follows a scan input under its written false path, and the first stage of
# a synchroniser samples an asynchronous port, which has no clock. Any other
# endpoint without a check is a fault.
proc port_behind {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set unconstrained {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    set excused 0
    if {$pin ne ""} {
      set lib_pin [get_property $pin lib_pin_name]
      set cell    [get_full_name [get_cells -of_objects $pin]]
      set port    [port_behind $pin]
      if {$lib_pin eq "SI"} {
        set excused [string match scan_in* $port]
      } elseif {$lib_pin eq "D" && [string match *sync.stage1* $cell]} {
        set excused [expr {$port ne "" && [lsearch -exact $clock_ports $port] < 0}]
      }
    }
    if {!$excused} {
      lappend unconstrained $pin_name
    }
    continue
  }
  set listing 0
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_supply
        if {$open_supply <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend faults "supply net $name has no grid or no pin"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(CHECK_TIMING)
report_tns >> $::env(CHECK_TIMING)
report_wns >> $::env(CHECK_TIMING)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc microns {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set cell_area 0.0
set macro_area 0.0
set flavours {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}

set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  set layer ""
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  lappend pins [format {{"name": %s, "use": "%s", "layer": "%s", "x": %s, "y": %s}} \
    [quote [$term getName]] [$term getSigType] $layer [microns [$box xCenter]] [microns [$box yCenter]]]
}

set macro_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_rows [format {{"name": %s, "master": "%s", "orient": "%s", "x": %s, "y": %s, "width": %s, "height": %s}} \
    [quote [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] \
    [microns [$box yMin]] [microns [$box getDX]] [microns [$box getDY]]]
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [format {[%s, %s, %s, %s]} [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> chain]} {
    continue
  }
  set length 0
  set net [$term getNet]
  set seen {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Repair may buffer a chain's links, so buffers are stepped over.
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] ||
        [dict exists $seen [$driver getName]]} {
      break
    }
    dict set seen [$driver getName] 1
    incr length
    set net [[$driver findITerm SI] getNet]
  }
  lappend chains [format {{"chain": %d, "length": %d}} $chain $length]
}

set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set json [open $::env(CHECK_JSON) w]
puts $json "{"
puts $json "  \"design\": \"[$block getName]\","
puts $json "  \"die\": \[[microns [$die xMin]], [microns [$die yMin]], [microns [$die xMax]], [microns [$die yMax]]\],"
puts $json "  \"core\": \[[microns [$core xMin]], [microns [$core yMin]], [microns [$core xMax]], [microns [$core yMax]]\],"
puts $json "  \"cell_area_um2\": [format %.1f $cell_area],"
puts $json "  \"macro_area_um2\": [format %.1f $macro_area],"
puts $json "  \"utilization_pct\": [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]],"
puts $json "  \"max_routing_layer\": \"$::env(MAX_ROUTING_LAYER)\","
puts $json "  \"scan_flops\": $scan_flops,"
puts $json "  \"flavours\": {[join [lmap {key value} $flavours {format {"%s": %d} $key $value}] {, }]},"
puts $json "  \"wns_ps\": [format %.1f $wns],"
puts $json "  \"tns_ps\": [format %.1f $tns],"
puts $json "  \"macros\": \[[join $macro_rows {, }]\],"
puts $json "  \"blockages\": \[[join $blockages {, }]\],"
puts $json "  \"chains\": \[[join $chains {, }]\],"
puts $json "  \"pins\": \[[join $pins {, }]\],"
puts $json "  \"faults\": \[[join [lmap fault $faults {quote $fault}] {, }]\]"
puts $json "}"
close $json

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
