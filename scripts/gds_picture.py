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

# the cells hide the wiring, so only the signal routing layers and the
# cell outlines are drawn
shown = ("M2", "M3", "M4", "M5", "M6", "M7", "BOUNDARY")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
print(f"gds_picture: {png_path}")
