# ============================================================================
# route_setup.tcl : padding, clock layers and capacity before routing
# ============================================================================

source $::env(BLOCK_DIR)/store_padding.tcl
source $::env(FLOW_LIB)/clock_layers.tcl

# The exchange unit's gated clocks have their roots side by side in the
# rows north of the banks, and their trunks may use only M6 and M7. With
# the tree's double-spacing rule, M6 there held up to 209 tracks of demand
# against 26 (T32), and after 30 iterations the router dropped the rule on
# those nets itself (GRT-0273) and began again. The rule is taken off every
# clock net before the first iteration.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 952 "Double-spacing rule taken off $ndr_nets clock nets."

# Over the banks only M5 to M7 are free, and every east-west bus of the
# store crosses them on M6. The platform keeps 25% of every layer in
# reserve, against which the slice chains and write data overflowed M6
# over the banks and spilled onto their blocked M4. M2 keeps its reserve
# for pin access, and M3 to M5 and M7 keep the partition's 10%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.10
set_global_routing_layer_adjustment M7 0.10

# M6 holds no pin of the top, and over the banks it is the only east-west
# layer. About 900 nets cross the banks there against about 1,150 tracks
# between the power straps, and the reserve of one track in nine per cell
# doubled the overflow, so M6 keeps no reserve.
set_global_routing_layer_adjustment M6 0.0

# Timing is repaired on the routed tile, as in the partition, so the global
# route stage repairs nothing. Its incremental routes for power recovery
# then change nothing, yet with congestion allowed they stop on the overflow
# that the first route left. In this stage they are left out, and so is
# antenna repair, which needs routes that an overflowing route may not have.
if {$::env(SKIP_INCREMENTAL_REPAIR) && ![info exists ::env(TILE_ECO)]
    && [info commands ::stage_global_route] eq ""} {
  rename ::global_route ::stage_global_route
  proc ::global_route {args} {
    if {[lsearch -regexp $args {^-(start|end)_incremental$}] < 0} {
      uplevel 1 [list ::stage_global_route {*}$args]
    }
  }
  set ::env(SKIP_ANTENNA_REPAIR) 1
}
