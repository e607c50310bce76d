import klayout.db as db
import klayout.lay as lay

# a flat picture from the placed boxes: one box a cell, by kind, with the
# die and the straps
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("placement")
kinds = {}
for number, kind in enumerate(("die", "cell", "tap", "macro", "strap"), 1):
    kinds[kind] = picture.layer(number, 0, kind)
with open(boxes) as file:
    for line in file:
        kind, x1, y1, x2, y2 = line.split()
        cell.shapes(kinds[kind]).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
colors = {"die": 0x000000, "cell": 0x4a78c8, "tap": 0x40a040, "macro": 0xd04020, "strap": 0xc0a000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.fill_color = colors[properties.source_name]
    properties.frame_color = colors[properties.source_name]
    properties.dither_pattern = 1 if properties.source_name in ("die", "strap") else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 1000)
