# ============================================================================
# clock_layers.tcl : clock trunks held to their layers
# ============================================================================

# The global router gives its clock layer range to clock nets that reach no
# register, which are the trunks above the last buffer level. Leaf nets keep
# the signal range. CLOCK_TRUNK_LAYERS names the lowest and highest layer.
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
utl::info FLW 951 "Clock trunks routed on [join $trunk_layers { to }]."
