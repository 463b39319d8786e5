# ============================================================================
# save_layout.tcl : DEF of a placed block for its picture
# ============================================================================

read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)
