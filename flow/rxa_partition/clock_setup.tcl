# ============================================================================
# clock_setup.tcl : padding and wire model before the tree
# ============================================================================

source $::env(FLOW_LIB)/padding.tcl

# Trunks run on M5 and M6 only, so the tree is sized with M5 wire. The
# platform's clock estimate is far more resistive than M5.
set_wire_rc -clock -layer M5
