# ============================================================================
# route_setup.tcl : padding, clock layers and capacity before routing
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl
source $::env(FLOW_LIB)/clock_layers.tcl

# The strips east of the macro columns carry the lanes' horizontal buses,
# and with the platform's 25% reserve on every layer global routing
# overflowed there in 3,900 cells of horizontal layers. M2 keeps more of
# its reserve for pin access.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M6 0.10
