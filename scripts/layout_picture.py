import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# colour by unit, from the instance name; the rest is glue logic and buffers
groups = [
    ("macro", "#707070"),
    ("u_bank", "#1f77b4"),
    ("u_stage_a", "#d62728"),
    ("u_stage_b", "#ff9896"),
    ("u_vec", "#2ca02c"),
    ("u_wb", "#9467bd"),
    ("u_xbar", "#ff7f0e"),
    ("u_arb", "#e377c2"),
    ("u_tile", "#e377c2"),
    ("u_iss", "#8c564b"),
    ("u_ring", "#17becf"),
    ("u_sync", "#17becf"),
    ("u_clk", "#000000"),
    ("other", "#d0d0d0"),
]

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("apricot")
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
die_layer = picture.layer(100, 0)

with open(boxes_path) as boxes:
    for line in boxes:
        name, master, *corners = line.split()
        box = db.Box(*(int(value) // 1 for value in corners))
        if master == "die":
            top.shapes(die_layer).insert(box)
            continue
        if master.startswith("fakeram"):
            group = "macro"
        else:
            unit = name.split(".")[0].rstrip("0123456789") if "." in name else ""
            group = unit if unit in layers else "other"
        top.shapes(layers[group]).insert(box)

# database units are 1 nm in both
gds_path = boxes_path + ".gds"
picture.write(gds_path)

entries = [f"<properties><frame-color>{color}</frame-color><fill-color>{color}</fill-color>"
           f"<dither-pattern>I0</dither-pattern><source>{index + 1}/0@1</source></properties>"
           for index, (_, color) in enumerate(groups)]
entries.append("<properties><frame-color>#000000</frame-color><dither-pattern>I1</dither-pattern>"
               "<source>100/0@1</source></properties>")
lyp_path = boxes_path + ".lyp"
with open(lyp_path, "w") as lyp:
    lyp.write("<?xml version=\"1.0\" encoding=\"utf-8\"?><layer-properties>" + "".join(entries) + "</layer-properties>")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 620)
