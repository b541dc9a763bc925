import bisect
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

row_top = 88.0
mouth_bottom, mouth_top = 80.0, 100.0
mouth_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
bands = [
    ("up to 50%", 0.5, "#4caf50"),
    ("50 to 80%", 0.8, "#ffeb3b"),
    ("80 to 100%", 1.0, "#ff9800"),
    ("over 100%", math.inf, "#e53935"),
]


def fail(message):
    sys.exit(f"congestion_picture: {message}")


if len(sys.argv) != 5:
    fail("usage: congestion_picture.py DUMP GUIDES LAYER OUT.png")
dump_path, guide_path, layer_name, png_path = sys.argv[1:]
for path in (dump_path, guide_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

# database dump
die = None
guided_nets = None
gcell_x = gcell_y = None
layers = {}
rules = {}
rule_of_net = {}
straps = []
macros = []
with open(dump_path) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = [int(value) for value in fields[1:5]]
        elif kind == "dbu":
            dbu = int(fields[1])
        elif kind == "gcell_x":
            gcell_x = [int(value) for value in fields[1:]]
        elif kind == "gcell_y":
            gcell_y = [int(value) for value in fields[1:]]
        elif kind == "layer":
            name, direction, pitch, width, spacing = fields[1:6]
            layers[name] = {
                "horizontal": direction == "HORIZONTAL",
                "pitch": int(pitch),
                "width": int(width),
                "spacing": int(spacing),
                "tracks": sorted(int(value) for value in fields[6:]),
            }
        elif kind == "guided_nets":
            guided_nets = int(fields[1])
        elif kind == "rule":
            rules[(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))
        elif kind == "rule_net":
            rule_of_net[fields[1]] = fields[2]
        elif kind == "strap":
            straps.append((fields[2], *(int(value) for value in fields[3:7])))
        elif kind == "macro":
            macros.append((fields[1], [int(value) for value in fields[3:7]], fields[7:]))
        else:
            fail(f"{dump_path}:{number}: unknown record {kind}")
if die is None or guided_nets is None or gcell_x is None or gcell_y is None or not layers:
    fail(f"{dump_path} lacks the die, the gcell grid or the tracks; is it from scripts/congestion_map.tcl?")
if layer_name not in layers:
    fail(f"unknown layer {layer_name}; the database has {' '.join(sorted(layers))}")
for name in mouth_layers:
    if name not in layers:
        fail(f"no tracks for {name} in {dump_path}")

columns, rows = len(gcell_x), len(gcell_y)
x_edges = gcell_x + [die[2]]
y_edges = gcell_y + [die[3]]
wanted = set(mouth_layers) | {layer_name}

# free tracks per gcell
# A track is lost where a minimum-width wire on it would come within
# minimum spacing of a strap or a macro obstruction. Part of a gcell's
# length counts as that fraction of a track.
capacity = {}
for name in wanted:
    layer = layers[name]
    horizontal = layer["horizontal"]
    tracks = layer["tracks"]
    across_edges, along_edges = (y_edges, x_edges) if horizontal else (x_edges, y_edges)
    per_band = [bisect.bisect_left(tracks, across_edges[k + 1]) - bisect.bisect_left(tracks, across_edges[k])
                for k in range(len(across_edges) - 1)]
    along_count = len(along_edges) - 1
    free = [float(per_band[k]) for k in range(len(per_band)) for _ in range(along_count)]

    blocks = [box for strap_layer, *box in straps if strap_layer == name]
    blocks += [box for _, box, obstruction_layers in macros if name in obstruction_layers]
    reach = layer["spacing"] + layer["width"] // 2
    blocked = {}
    for x0, y0, x1, y1 in blocks:
        across0, across1, along0, along1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = bisect.bisect_right(tracks, across0 - reach)
        last = bisect.bisect_left(tracks, across1 + reach)
        for track in range(first, last):
            blocked.setdefault(track, []).append((along0, along1))

    for track, spans in blocked.items():
        band = bisect.bisect_right(across_edges, tracks[track]) - 1
        if band < 0 or band >= len(per_band):
            continue
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        offset = band * along_count
        for start, end in merged:
            start, end = max(start, along_edges[0]), min(end, along_edges[-1])
            if start >= end:
                continue
            first = bisect.bisect_right(along_edges, start) - 1
            last = bisect.bisect_left(along_edges, end) - 1
            if first == last:
                free[offset + first] -= (end - start) / (along_edges[first + 1] - along_edges[first])
                continue
            free[offset + first] -= (along_edges[first + 1] - start) / (along_edges[first + 1] - along_edges[first])
            free[offset + last] -= (end - along_edges[last]) / (along_edges[last + 1] - along_edges[last])
            for k in range(offset + first + 1, offset + last):
                free[k] -= 1.0

    # store row-major by gcell (row, column) whatever the direction
    if horizontal:
        capacity[name] = free
    else:
        capacity[name] = [free[column * rows + row] for row in range(rows) for column in range(columns)]

# tracks a net takes per layer
# Rule nets are charged as the global router does: the rule's width over
# two, its spacing and half the default width, in default pitches, rounded
# up. The CTS rules double the spacing, which comes to 2 tracks on M5 to M7.
consumption = {}
for (rule, name), (width, spacing) in rules.items():
    if name in layers:
        layer = layers[name]
        consumption[(rule, name)] = math.ceil((width / 2 + spacing + layer["width"] / 2) / layer["pitch"])

# guide demand
# Each net counts once in a gcell on a layer, however many of its guide
# rectangles overlap there; the router writes overlapping patches for vias.
demand = {name: [0.0] * (rows * columns) for name in wanted}
net = None
net_cells = None
nets = 0
state = "name"
with open(guide_path) as guides:
    for number, line in enumerate(guides, 1):
        fields = line.split()
        if not fields:
            continue
        if state == "name":
            if len(fields) != 1 or fields[0] in "()":
                fail(f"{guide_path}:{number}: expected a net name, got: {line.strip()}")
            net = fields[0]
            state = "open"
        elif state == "open":
            if fields != ["("]:
                fail(f"{guide_path}:{number}: expected '(' after net {net}, got: {line.strip()}")
            net_cells = {}
            state = "rectangles"
        elif fields == [")"]:
            rule = rule_of_net.get(net)
            for name, cells in net_cells.items():
                weight = consumption.get((rule, name), 1) if rule else 1
                target = demand[name]
                for cell in cells:
                    target[cell] += weight
            nets += 1
            state = "name"
        else:
            if len(fields) != 5:
                fail(f"{guide_path}:{number}: cannot parse guide line in net {net}: {line.strip()}")
            try:
                x0, y0, x1, y1 = map(int, fields[:4])
            except ValueError:
                fail(f"{guide_path}:{number}: cannot parse guide line in net {net}: {line.strip()}")
            if fields[4] not in layers:
                fail(f"{guide_path}:{number}: unknown layer {fields[4]} in net {net}")
            if x0 >= x1 or y0 >= y1 or x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                fail(f"{guide_path}:{number}: rectangle outside the die or empty in net {net}: {line.strip()}")
            if fields[4] not in wanted:
                continue
            column0 = bisect.bisect_right(gcell_x, x0) - 1
            column1 = bisect.bisect_left(gcell_x, x1)
            row0 = bisect.bisect_right(gcell_y, y0) - 1
            row1 = bisect.bisect_left(gcell_y, y1)
            cells = net_cells.setdefault(fields[4], set())
            for row in range(row0, row1):
                cells.update(range(row * columns + column0, row * columns + column1))
if state != "name":
    fail(f"{guide_path} ends inside net {net}; the file is truncated")
if nets != guided_nets:
    fail(f"{guide_path} holds {nets} nets but the database has guides for {guided_nets}")


def usage(name, cell):
    free = capacity[name][cell]
    used = demand[name][cell]
    if free < 0.5:
        return math.inf if used > 0 else None
    return used / free


def centre(edges, k):
    return (edges[k] + edges[k + 1]) / 2 / dbu


# summary
print(f"{layer_name} global-route usage, {nets} nets, {columns} x {rows} gcells of "
      f"{(gcell_x[1] - gcell_x[0]) / dbu:.2f} um, {layers[layer_name]['pitch'] / dbu:.3f} um pitch")
for region, inside in ((f"macro row (y < {row_top:g} um)", lambda y: y < row_top),
                       (f"above (y >= {row_top:g} um)", lambda y: y >= row_top)):
    values = []
    used_total = free_total = 0.0
    starved = 0
    for row in range(rows):
        if not inside(centre(y_edges, row)):
            continue
        for column in range(columns):
            cell = row * columns + column
            used_total += demand[layer_name][cell]
            free_total += max(capacity[layer_name][cell], 0.0)
            value = usage(layer_name, cell)
            if value == math.inf:
                starved += 1
            elif value is not None:
                values.append(value)
    over = sum(value > 1.0 for value in values)
    mean = sum(values) / len(values) if values else 0.0
    peak = max(values) if values else 0.0
    overall = used_total / free_total if free_total else 0.0
    print(f"  {region:24s} mean {mean:6.1%}  max {peak:6.1%}  demand/free {overall:6.1%}  "
          f"over 100%: {over} of {len(values)} gcells with free tracks, "
          f"and {starved} more with demand but no free track")

# channel mouths
banks = {}
for name, box, _ in macros:
    banks.setdefault(name.split(".")[0], []).append(box)
channels = []
for bank in sorted(banks):
    boxes = sorted(banks[bank])
    if len(boxes) == 2:
        channels.append((bank, boxes[0][2], boxes[1][0]))
print(f"channel mouths, y {mouth_bottom:g} to {mouth_top:g} um: demand/free over the mouth, "
      f"max gcell, gcells with demand but no free track")
print("  layer" + "".join(f"{bank} {left / dbu:.2f}-{right / dbu:.2f}".rjust(28) for bank, left, right in channels))
for name in mouth_layers:
    cells = []
    for bank, left, right in channels:
        used_total = free_total = 0.0
        peak = 0.0
        starved = 0
        for row in range(rows):
            if not mouth_bottom <= centre(y_edges, row) < mouth_top:
                continue
            for column in range(columns):
                if not left / dbu <= centre(x_edges, column) < right / dbu:
                    continue
                cell = row * columns + column
                used_total += demand[name][cell]
                free_total += max(capacity[name][cell], 0.0)
                value = usage(name, cell)
                if value == math.inf:
                    starved += 1
                elif value is not None:
                    peak = max(peak, value)
        overall = used_total / free_total if free_total else (math.inf if used_total else 0.0)
        cells.append(f"{overall:.1%} {peak:.0%} {starved}")
    print(f"  {name:5s}" + "".join(text.rjust(28) for text in cells))

# picture
picture = db.Layout()
picture.dbu = 1.0 / dbu
top = picture.create_cell("congestion")
band_layers = [picture.layer(index + 1, 0) for index in range(len(bands))]
blocked_layer = picture.layer(10, 0)
starved_layer = picture.layer(11, 0)
macro_layer = picture.layer(20, 0)
die_layer = picture.layer(30, 0)
text_layer = picture.layer(40, 0)

regions = [db.Region() for _ in bands]
blocked_region = db.Region()
starved_region = db.Region()
for row in range(rows):
    for column in range(columns):
        box = db.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
        value = usage(layer_name, row * columns + column)
        if value is None:
            blocked_region.insert(box)
        elif value == math.inf:
            starved_region.insert(box)
        else:
            index = next(index for index, (_, limit, _) in enumerate(bands) if value <= limit)
            regions[index].insert(box)
for index, region in enumerate(regions):
    top.shapes(band_layers[index]).insert(region.merged())
top.shapes(blocked_layer).insert(blocked_region.merged())
top.shapes(starved_layer).insert(starved_region.merged())
for _, box, _ in macros:
    top.shapes(macro_layer).insert(db.Box(*box))
top.shapes(die_layer).insert(db.Box(*die))

# legend under the die
height = die[3] - die[1]
step = (die[2] - die[0]) // 6
size = height // 30
top.shapes(text_layer).insert(db.Text(f"{layer_name} guide demand / free tracks",
                                      db.Trans(db.Vector(die[0], die[1] - 2 * size))))
legend = [(label, band_layers[index]) for index, (label, _, _) in enumerate(bands)]
legend += [("no free track", blocked_layer), ("no free track, used", starved_layer)]
for index, (label, layer) in enumerate(legend):
    left = die[0] + (index % 4) * step * 3 // 2
    bottom = die[1] - (5 + 2 * (index // 4)) * size
    top.shapes(layer).insert(db.Box(left, bottom, left + size, bottom + size))
    top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(left + 2 * size, bottom))))

# oasis, since merged gcells make polygons too long for gds records
layout_path = os.path.splitext(png_path)[0] + ".oas"
picture.write(layout_path)

entries = [f"<properties><frame-color>{color}</frame-color><fill-color>{color}</fill-color>"
           f"<dither-pattern>I0</dither-pattern><source>{index + 1}/0@1</source></properties>"
           for index, (_, _, color) in enumerate(bands)]
entries.append("<properties><frame-color>#b0b0b0</frame-color><fill-color>#b0b0b0</fill-color>"
               "<dither-pattern>I0</dither-pattern><source>10/0@1</source></properties>")
entries.append("<properties><frame-color>#6a1b9a</frame-color><fill-color>#6a1b9a</fill-color>"
               "<dither-pattern>I0</dither-pattern><source>11/0@1</source></properties>")
entries.append("<properties><frame-color>#000000</frame-color><dither-pattern>I1</dither-pattern>"
               "<width>2</width><source>20/0@1</source></properties>")
entries.append("<properties><frame-color>#000000</frame-color><dither-pattern>I1</dither-pattern>"
               "<source>30/0@1</source></properties>")
entries.append("<properties><frame-color>#000000</frame-color><source>40/0@1</source></properties>")
properties_path = os.path.splitext(png_path)[0] + ".lyp"
with open(properties_path, "w") as properties:
    properties.write("<?xml version=\"1.0\" encoding=\"utf-8\"?><layer-properties>"
                     + "".join(entries) + "</layer-properties>")

view = lay.LayoutView()
view.load_layout(layout_path, True)
view.load_layer_props(properties_path)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(size / dbu))
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 900)
print(f"picture: {png_path}")
