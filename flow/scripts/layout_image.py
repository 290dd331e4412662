# ============================================================================
# layout_image.py  PNG of a placed DEF, rendered in KLayout batch mode
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (189/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, "", False)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The placement view shows cell outlines, macros and pins only, so that the
# density of each band can be seen through the grid.
if mode == "placement":
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = properties.source_layer in (189,)
        view.set_layer_properties(layers, properties)
        layers.next()
    outline = pya.LayerPropertiesNode()
    outline.source = "189/0"
    outline.fill_color = 0x3060c0
    outline.frame_color = 0x3060c0
    outline.dither_pattern = 0
    view.insert_layer(view.end_layers(), outline)

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width()) + 1
view.save_image(png, int(width), height)
