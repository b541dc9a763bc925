import sys

import klayout.db as db
import klayout.lay as lay

gds_path, layers_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layers_path)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The cells and the lower layers hide the wiring, so only M4 to M7 are
# drawn, each in one solid colour.
colours = {"M4": 0x1f77b4, "M5": 0x2ca02c, "M6": 0xff7f0e, "M7": 0xd62728}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    name = words[3] if len(words) == 5 and words[4] == "drawing" else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.transparent = True
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
print(f"gds_picture: {png_path}")
