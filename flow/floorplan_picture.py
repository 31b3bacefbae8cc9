import argparse
import collections
import glob
import math
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--run", help="run name for the caption")
arguments = parser.parse_args()

# master and site sizes
sizes = {}
classes = {}
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words == ["END", name]:
                name = None

# def sections
rows = []
macros = []
spare_clusters = {}
cells = []
pins = []
stripes = []
section = None
statement = ""
with open(arguments.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(*(float(words[i]) / dbu for i in (2, 3, 6, 7)))
            elif words[0] == "ROW":
                x, y = float(words[3]) / dbu, float(words[4]) / dbu
                count, step = int(words[7]), float(words[11]) / dbu
                rows.append(db.DBox(x, y, x + count * step, y + sizes[words[2]][1]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            continue

        if words == ["END", section]:
            section = None
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""

        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            if not placed or master not in sizes:
                raise SystemExit(f"{name}: no placement or no LEF size for {master}")
            i = placed[0]
            x, y, orient = float(words[i + 2]) / dbu, float(words[i + 3]) / dbu, words[i + 5]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            if classes.get(master) == "BLOCK":
                macros.append((name, master, box))
            else:
                cells.append(box)
            if name.startswith("spare_"):
                cluster = "_".join(name.split("_")[1:3])
                spare_clusters[cluster] = spare_clusters.get(cluster, db.DBox()) + box

        elif section == "PINS":
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                continue
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    pins.append((words[1], float(words[i + 2]) / dbu, float(words[i + 3]) / dbu))

        elif section == "BLOCKAGES" and words[1:3] == ["LAYER", "M7"] and "RECT" in words:
            i = words.index("RECT")
            stripes.append(db.DBox(*(float(words[j]) / dbu for j in (i + 2, i + 3, i + 6, i + 7))))

for kind, found in (("rows", rows), ("macros", macros), ("cells", cells), ("pins", pins), ("M7 blockages", stripes)):
    if not found:
        raise SystemExit(f"{arguments.def_file}: no {kind}")

# scale and font
scale = 2.4
tick_length = 3.0
gap = tick_length + 4 / scale

# label boxes are sized from the character cell, because klayout draws text in a bitmap font of fixed
# pixel size
font_size = 1
character_width, line_height = 9, 14
half_line = line_height / scale / 2

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
styles = []
labels = []


def layer(colour, frame=None, dither=0, width=1, line_style=-1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, colour if frame is None else frame, dither, width, line_style))
    return top.shapes(index)


def label(shapes, x, y, text, halign=1):
    item = db.DText(text, db.DTrans(x, y), 0, 0)
    item.halign = halign
    item.valign = 1
    shapes.insert(item)
    width = len(text) * character_width / scale
    left = x - width * halign / 2
    labels.append((text, db.DBox(left, y - half_line, left + width, y + half_line)))
    return labels[-1][1]


def region(box):
    return db.Region(box.to_itype(layout.dbu))


# reserved m7 stripes
stripe_region = db.Region()
for box in stripes:
    stripe_region += region(box)

# each fill is drawn again where the stripes cross it, in its colour mixed with the stripe tint, because
# klayout has no alpha
stripe_tint, stripe_weight = 0xE07818, 0.2


def blend(colour):
    channels = [((colour >> shift) & 255, (stripe_tint >> shift) & 255, shift) for shift in (16, 8, 0)]
    return sum(round(base + (tint - base) * stripe_weight) << shift for base, tint, shift in channels)


def fill(shapes_region, colour):
    shapes = layer(colour)
    shapes.insert(shapes_region)
    layer(blend(colour)).insert(shapes_region & stripe_region)
    return shapes


stripe_layer = layer(blend(0xFFFFFF))
stripe_layer.insert(stripe_region)

# cell density over the rows
row_region = db.Region()
for box in rows:
    row_region += region(box)
row_region.merge()
core = row_region.bbox().to_dtype(layout.dbu)

# bins of sixteen rows keep every row inside one bin
bin_size = 16 * rows[0].height()
cell_area = collections.Counter()
for box in cells:
    cell_area[int(box.center().x / bin_size), int(box.center().y / bin_size)] += box.area()
row_area = collections.Counter()
for box in rows:
    j = int(box.center().y / bin_size)
    for i in range(int(box.left / bin_size), int(box.right / bin_size) + 1):
        overlap = min(box.right, (i + 1) * bin_size) - max(box.left, i * bin_size)
        if overlap > 0:
            row_area[i, j] += overlap * box.height()

density_limits = (0.2, 0.4, 0.6)
density_colours = (0xE6EEE0, 0xC4DAB8, 0x93BD85, 0x5E9852)
density_regions = [db.Region() for colour in density_colours]
for (i, j), area in row_area.items():
    step = sum(cell_area[i, j] / area >= limit for limit in density_limits)
    density_regions[step] += region(db.DBox(i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size))
density_layers = [fill(shapes & row_region, colour) for shapes, colour in zip(density_regions, density_colours)]

# macros by master
macro_colours = (0xBFD3EA, 0xEAD6B0, 0xD9C2E6)
macro_regions = collections.defaultdict(db.Region)
units = collections.defaultdict(db.DBox)
for name, master, box in macros:
    macro_regions[master] += region(box)
    units[name.split(".")[0]] += box
macro_layers = {}
for k, master in enumerate(sorted(macro_regions)):
    macro_layers[master] = fill(macro_regions[master], macro_colours[k % len(macro_colours)])
layer(0, 0x303030, dither=1).insert(sum(macro_regions.values(), db.Region()))

# spare clusters, a mark at the middle of each cluster's cells
spare_layer = layer(0xD02090, 0x700040)
spare_mark = 2.5
for box in spare_clusters.values():
    middle = box.center()
    spare_layer.insert(db.DBox(middle.x - spare_mark, middle.y - spare_mark, middle.x + spare_mark, middle.y + spare_mark))

# die and core
die_layer = layer(0, 0x202020, dither=1, width=2)
die_layer.insert(die)
core_layer = layer(0, 0x707070, dither=1, line_style=2)
core_layer.insert(core)

# pin ticks
pin_groups = (
    ("host_rx", r"host_rx_", 0x1F4E9E),
    ("host_link", r"host_link_", 0x1F4E9E),
    ("host_tx", r"host_tx_", 0x1F4E9E),
    ("cable_tx", r"cable_tx_", 0xA82828),
    ("cable_link", r"cable_link_", 0xA82828),
    ("cable_rx", r"cable_rx_", 0xA82828),
    ("fab_clk, fab_rst_n, AHB-Lite, irq, status", r"fab_|ahb_|irq$|status_", 0x2B7A2F),
    ("core_clk, core_rst_n, scan", r"core_clk$|core_rst_n$|scan_", 0x74389A),
)
group_layers = {colour: layer(colour) for colour in dict.fromkeys(colour for text, pattern, colour in pin_groups)}
spans = collections.defaultdict(list)
half_width = 0.5 / scale
for name, x, y in pins:
    group = next((group for group in pin_groups if re.match(group[1], name)), None)
    if group is None:
        raise SystemExit(f"pin {name} is in no pin group")
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    tick = {
        "west": db.DBox(die.left - tick_length, y - half_width, die.left, y + half_width),
        "east": db.DBox(die.right, y - half_width, die.right + tick_length, y + half_width),
        "south": db.DBox(x - half_width, die.bottom - tick_length, x + half_width, die.bottom),
        "north": db.DBox(x - half_width, die.top, x + half_width, die.top + tick_length),
    }[edge]
    group_layers[group[2]].insert(tick)
    spans[group, edge].append(y if edge in ("west", "east") else x)

# edge labels
for ((text, pattern, colour), edge), places in spans.items():
    middle = (min(places) + max(places)) / 2
    shapes = group_layers[colour]
    if edge == "west":
        label(shapes, die.left - gap, middle, text, 2)
    elif edge == "east":
        label(shapes, die.right + gap, middle, text, 0)
    elif edge == "north":
        label(shapes, middle, die.top + gap + half_line, text)
    else:
        label(shapes, middle, die.bottom - gap - half_line, text)

# unit labels
patch_layer = layer(0xFFFFFF, 0x303030)
text_layer = layer(0x202020)
for unit, box in sorted(units.items()):
    text_box = label(text_layer, box.center().x, box.center().y, unit)
    patch_layer.insert(text_box.enlarged(3 / scale, 2 / scale))

# legend
legend_top = die.bottom - 2 * gap - 4 * half_line
row_pitch = 20 / scale
swatch = db.DBox(0, -5 / scale, 16 / scale, 5 / scale)


def legend_entry(column, row, text, swatch_layers):
    x = die.left + column * 0.55 * die.width()
    y = legend_top - row * row_pitch
    for k, shapes in enumerate(swatch_layers):
        shapes.insert(swatch.moved(x + k * swatch.width(), y))
    label(text_layer, x + len(swatch_layers) * swatch.width() + 6 / scale, y, text, 0)


stripe_width = collections.Counter(round(box.width(), 3) for box in stripes).most_common(1)[0][0]
lefts = sorted(box.left for box in stripes)
stripe_pitch = collections.Counter(round(b - a, 3) for a, b in zip(lefts, lefts[1:])).most_common(1)[0][0]
macro_counts = collections.Counter(master for name, master, box in macros)

legend_entry(0, 0, f"die, {die.width():g} x {die.height():g} um", [die_layer])
legend_entry(0, 1, f"core, {core.left - die.left:g} um inside die", [core_layer])
legend_entry(0, 2, f"M7 reserved, {stripe_width:g} um every {stripe_pitch:g} um", [stripe_layer])
for row, (master, shapes) in enumerate(macro_layers.items()):
    legend_entry(1, row, f"{master}, {macro_counts[master]} macros", [shapes])
limits = ", ".join(f"<{100 * limit:g}" for limit in density_limits) + f", >{100 * density_limits[-1]:g} %"
legend_entry(0, 3, f"cell density, {bin_size:g} um bins: {limits}", density_layers)
caption_row = 4.5
if spare_clusters:
    legend_entry(0, 4, f"spare cells, {len(spare_clusters)} clusters", [spare_layer])
    caption_row = 5.5

caption = f"{design}, " + (f"run {arguments.run}, " if arguments.run else "") + os.path.basename(arguments.def_file)
label(text_layer, die.left, legend_top - caption_row * row_pitch, caption, 0)
label(text_layer, die.left, legend_top - (caption_row + 1) * row_pitch, "drawn by flow/floorplan_picture.py", 0)

# labels must not collide
for k, (text, box) in enumerate(labels):
    for other, other_box in labels[k + 1:]:
        if box.overlaps(other_box):
            raise SystemExit(f"labels overlap: {text!r} and {other!r}")

# render
frame = die.dup()
for text, box in labels:
    frame += box
frame = frame.enlarged(10 / scale, 10 / scale)
image_width, image_height = math.ceil(frame.width() * scale), math.ceil(frame.height() * scale)
frame = db.DBox(frame.left, frame.bottom, frame.left + image_width / scale, frame.bottom + image_height / scale)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", str(font_size))
view.show_layout(layout, False)
view.clear_layers()
for number, fill_colour, frame_colour, dither, line_width, line_style in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill_colour
    properties.frame_color = frame_colour
    properties.dither_pattern = dither
    properties.width = line_width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(arguments.png_file, image_width, image_height, 0, 3, 0, frame, False)
print(arguments.png_file)
