# Placement picture

import pya

# Colour each unit's cells
COLOURS = {
    "memory": 0x404040,
    "lane": 0x1f77b4,
    "solver": 0xd62728,
    "accum": 0x2ca02c,
    "sorter": 0xff7f0e,
    "ingest": 0x9467bd,
    "sequencer": 0x8c564b,
    "ring": 0xe377c2,
}
OTHER = 0xb0b0b0

print(f"image: reading {boxes_file}")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vtx_engine")
layers = {}
with open(boxes_file) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        name = unit if unit in COLOURS or unit == "die" else "other"
        if name not in layers:
            layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        top.shapes(layers[name]).insert(pya.Box(*map(int, corners)))

# Draw the die as an outline and every unit filled
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = index
    colour = COLOURS.get(name, OTHER)
    properties.fill_color = colour
    properties.frame_color = 0x000000 if name in ("die", "memory") else colour
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"image: wrote {png_file}")
