# ============================================================================
# place.tcl : partition steps after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan_stitch.tcl

# Timing-driven placement adds buffers after the grid was connected.
global_connect
