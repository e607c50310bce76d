import klayout.lay as lay

# the top's wiring on M2 to M7 with one level of cells and partitions below,
# so that the partitions show their own top-level wiring and no deeper
layers = [
    ("235/0", 0x909090, 0, "outline"),
    ("20/0", 0x4a78c8, 1, "M2"),
    ("30/0", 0x40a040, 1, "M3"),
    ("40/0", 0xd04020, 1, "M4"),
    ("50/0", 0xc0a000, 1, "M5"),
    ("60/0", 0x9040c0, 1, "M6"),
    ("70/0", 0x20a0a0, 1, "M7"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for source, color, dither, name in layers:
    properties = lay.LayerProperties()
    properties.source = source + "@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 1200, 600)
