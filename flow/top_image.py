import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1:3]
lefs = sys.argv[3:]

# the partitions' abstracts name their cell as FOREIGN, which still draws from the LEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# cell outlines, the keep-out and the pins; the supply mesh would hide the rest
shown = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xd04040, "M7.BLK": 0xd04040,
         "M4.PIN": 0x2060d0, "M5.PIN": 0x2060d0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    index = properties.layer_index()
    name = view.cellview(0).layout().get_info(index).name if index >= 0 else ""
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 2
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 1200, 600)
