# ============================================================================
# route_setup.tcl : padding, clock layers and capacity before routing
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl
source $::env(FLOW_LIB)/clock_layers.tcl

# Over the banks only M5 to M7 are free, and every east-west bus of the
# store crosses them on M6. The platform keeps 25% of every layer in
# reserve, against which the slice chains and write data overflowed M6
# over the banks and spilled onto their blocked M4. M2 keeps its reserve
# for pin access, and the upper layers keep the partition's 10%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10
