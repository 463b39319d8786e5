# ============================================================================
# save_layout.tcl : picture of a placed block
# ============================================================================

read_db $::env(IMAGE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# About 1,600 pixels across the long side of the block.
set box [[ord::get_db_block] getBBox]
set resolution [expr {[ord::dbu_to_microns [$box getDX]] / 1600.0}]
save_image -resolution $resolution $::env(IMAGE_PNG)
