# ============================================================================
# clock_setup.tcl : macro clocks held back, scan enable tree, wire model
# ============================================================================

source $::env(BLOCK_DIR)/store_padding.tcl

# Trunks run on M6 and M7 only, so the tree is sized with M6 wire. The
# platform's clock estimate is far more resistive than M6.
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own and clocks them well
# before the registers that they exchange data with. The banks' clock pins
# are therefore taken off the net here, and the clock repair hook hangs each
# on the register tree beside it. The partitions' clock pins come off too,
# because the builder put them on one tree with the 139 clock gates and
# reached them 345 to 387 ps after the port. The repair hook gives them a
# trunk of their own along the middle channel.
set ::bank_clocks {}
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram_256x128 { set pin [$inst findITerm clk] }
    rxa_partition   { set pin [$inst findITerm core_clk] }
    default         { continue }
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "[$inst getName] has no clock net"
  }
  if {$master eq "rxa_partition"} {
    lappend ::partition_clocks [list $inst [$net getName]]
  } else {
    lappend ::bank_clocks [list $inst [$net getName]]
  }
  $pin disconnect
}
utl::info FLW 1002 "Clock pins of [llength $::bank_clocks] banks and [llength $::partition_clocks] partitions held back from the tree."

# ----------------------------------------------------------------------------
# Scan enable and test mode
# ----------------------------------------------------------------------------
# Both are held by case analysis in the functional constraints that the
# flow repairs against, so no repair ever buffered them (scan_en reached
# 6,753 pins from the port). The case analysis is lifted for one
# repair_design, which buffers them for Liberty's slew and capacitance
# limits, and then set again. Their timing is a 10 ns shift cycle.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design

# Slew and capacitance as the shift mode sees them
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $test_ports

foreach name {scan_en test_mode} {
  set loads 0
  set buffers 0
  set pending [list [[[ord::get_db_block] findBTerm $name] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  utl::info FLW 1005 "$name reaches $loads pins through $buffers buffers."
}
