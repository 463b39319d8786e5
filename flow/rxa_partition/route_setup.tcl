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

# The flow's incremental routes after global routing have no
# -allow_congestion, so they stop on any overflow that the first route was
# allowed to leave, even with power recovery and repair off. The flag is
# added to them here, and the detailed router then sees the overflow.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
