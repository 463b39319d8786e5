# ============================================================================
# hier_flat_false_in.sdc : flat timing case with a false input path
# ============================================================================

# The constraints of the flat timing case, with the input din declared a
# false path, so that the register behind it is an unconstrained endpoint
# fed from that port alone.
source [file join [file dirname [info script]] hier_flat.sdc]
set_false_path -from [get_ports din]
