# ============================================================================
# netlist.tcl : Verilog netlist of a database for scan simulation
# ============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
