# ============================================================================
# clock_setup.tcl : bank clocks held back, wire model before the tree
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl

# Trunks run on M6 and M7 only, so the tree is sized with M6 wire. The
# platform's clock estimate is far more resistive than M6.
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own and clocks them well
# before the registers that they exchange data with. The banks' clock pins
# are therefore taken off the net here, and the clock repair hook hangs each
# on the register tree beside it. The partitions stay sinks of the builder,
# which balances them by the insertion delay of their timing view.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "bank [$inst getName] has no clock net"
  }
  lappend ::bank_clocks [list $inst [$net getName]]
  $pin disconnect
}
utl::info FLW 1002 "Clock pins of [llength $::bank_clocks] banks held back from the tree."
