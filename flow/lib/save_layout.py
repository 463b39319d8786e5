# ============================================================================
# save_layout.py : KLayout picture of a placed block
# ============================================================================
# klayout -zz -r save_layout.py -rd layout_def=DEF -rd lefs="A B" -rd png=OUT
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()

# The rails and the cells' own wiring hide the placement, so M1 to M3 stay off.
hidden = ("M1", "M2", "M3", "V1", "V2")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = not properties.source.startswith(hidden)
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1600, 640)
