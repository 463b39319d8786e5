# ============================================================================
# route_setup.tcl : padding, clock layers and capacity before routing
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl
source $::env(FLOW_LIB)/clock_layers.tcl

# The strips east of the macros carry the lanes' horizontal buses, and with
# the platform's 25% reserve on every layer global routing overflowed there.
# M2 keeps more of its reserve for pin access. M6 is 36% used on average but
# full over the macros, and its straps are already blockages, so it keeps
# little: at 10% it ended with an overflow of 75 (run C9).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M5 0.10
set_global_routing_layer_adjustment M6 0.03

# With repair and power recovery off, the flow's incremental routes after
# global routing change nothing, yet they stop on the overflow that the
# first route was allowed to leave (GRT-0116) or, with congestion allowed,
# leave no routes for the parasitics that follow (EST-0005). They are
# skipped in this stage. The ECO stage routes incrementally as usual.
if {![info exists ::env(ECO_ODB)] && $::env(SKIP_INCREMENTAL_REPAIR)
    && $::env(RECOVER_POWER) == 0 && [info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      uplevel 1 [list ::flow_global_route {*}$args]
    }
  }
}

# Antenna repair after a route with allowed overflow left no routes for the
# parasitics that follow (EST-0005, run C9), though it found no violation.
# Antennas are repaired after detailed routing instead.
if {![info exists ::env(ECO_ODB)]} {
  set ::env(SKIP_ANTENNA_REPAIR) 1
}
