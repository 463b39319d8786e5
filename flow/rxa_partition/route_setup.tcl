# ============================================================================
# route_setup.tcl : padding and clock layers before routing
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl
source $::env(FLOW_LIB)/clock_layers.tcl
