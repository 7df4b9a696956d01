# Picture of the placed cells by unit (doc/images/units.png), drawn from the final DEF.
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# units in legend order, under the floorplan region planned for them
units = [
    ("Ordering", [("u_order", "#d62728"), ("u_mirror", "#ff9896")]),
    ("Control", [("u_cmd_queue", "#8c564b"), ("u_extent", "#9467bd"), ("u_line_gen", "#e377c2")]),
    ("L2", [("u_l2_if", "#2ca02c")]),
    ("Buffer control", [("u_store_buf", "#aec7e8"), ("u_load_buf", "#ffbb78")]),
    ("Store channel", [("u_store_align", "#1f77b4")]),
    ("Load channel", [("u_load_align", "#ff7f0e")]),
    ("Channel ends", [("u_rf_if", "#bcbd22")]),
]
colours = {unit: colour for _, members in units for unit, colour in members}
colours.update({"buffer": "#9a9a9a", "bank": "#e4e4e4", "spare": "#17becf", "line": "#000000", "text": "#ffffff"})

# cell sizes
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_128x64.lef"):
    macro = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# placement and connections from the DEF
names, masters, boxes = [], [], []
index = {}
nets = []
die = None
scale = 1000
section = None
net = None
with open(def_file) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            width, height = sizes[words[2]]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            index[words[1]] = len(names)
            names.append(words[1])
            masters.append(words[2])
            boxes.append(db.Box(x, y, x + round(width * scale), y + round(height * scale)))
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                words = words[2:]
            # connections run until the first option of the net
            while net is not None and words:
                if words[0] in ("+", ";"):
                    net = None
                elif words[0] == "(":
                    net.append((words[1], words[2]))
                    words = words[4:]
                else:
                    words = words[1:]
if die is None or not names:
    sys.exit(f"image_units: no die area or no components in {def_file}")

# kinds of cell
unit_name = re.compile(r"(u_[a-z0-9_]+)\.")
logic_name = re.compile(r"_\d+_$")
spare_name = re.compile(r"spare\d+_")
label = [None] * len(names)
kind = []
for number, (name, master) in enumerate(zip(names, masters)):
    match = unit_name.match(name)
    if master.startswith(("FILLER", "TAPCELL")):
        kind.append("fill")
    elif master.startswith("fakeregfile"):
        kind.append("bank")
    elif spare_name.match(name):
        kind.append("spare")
    elif match and match.group(1) in colours:
        kind.append("unit")
        label[number] = match.group(1)
    elif logic_name.match(name):
        kind.append("logic")
    else:
        kind.append("buffer")

# Synthesis flattens the hierarchy and leaves the combinational cells with numbered names,
# so each of them takes the unit that most of its netlist neighbours have, round by round out
# from the named flops and gates. Clock and scan pins and nets of high fanout are left out,
# because they join every unit.
skipped_pins = {"CLK", "GCLK", "SE", "SI"}
neighbours = collections.defaultdict(list)
for net in nets:
    members = [index[cell] for cell, pin in net if cell in index and pin not in skipped_pins]
    if len(members) > 40:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
open_cells = [number for number, cell_kind in enumerate(kind)
              if cell_kind in ("logic", "buffer") and neighbours[number]]
rounds = 0
while open_cells:
    found = {}
    for number in open_cells:
        votes = collections.Counter(label[other] for other in neighbours[number] if label[other])
        if votes:
            found[number] = max(sorted(votes), key=votes.get)
    if not found:
        break
    for number, unit in found.items():
        label[number] = unit
    open_cells = [number for number in open_cells if number not in found]
    rounds += 1
unassigned = sum(1 for number in range(len(names)) if kind[number] == "logic" and label[number] is None)

# layout of coloured boxes, one layer per colour
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("units")
layers = {}

def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])

def outline(box, width):
    shapes("line").insert(db.Region(box) - db.Region(box.enlarged(-width, -width)))

counts = collections.Counter()
for number, box in enumerate(boxes):
    if kind[number] == "fill":
        continue
    if kind[number] == "bank":
        key = "bank"
        outline(box, scale // 2)
    elif kind[number] == "spare":
        key = "spare"
    elif kind[number] == "buffer" or label[number] is None:
        key = "buffer"
    else:
        key = label[number]
    counts[key] += 1
    shapes(key).insert(box)
outline(db.Box(*die), scale // 4)

# legend east of the die, in microns
left = die[2] / scale + 10
y = die[3] / scale - 3

def legend(string, key=None, heading=False):
    global y
    if key:
        swatch = db.DBox(left, y, left + 3.6, y + 3.6)
        shapes(key).insert(swatch)
        if key == "bank":
            outline(db.Box(round(swatch.left * scale), round(swatch.bottom * scale),
                           round(swatch.right * scale), round(swatch.top * scale)), scale // 2)
    text = db.DText(string, db.DTrans(left if heading else left + 5.4, y), 3.6, -1)
    shapes("text").insert(text)
    y -= 5.4

for region, members in units:
    legend(region, heading=True)
    for unit, _ in members:
        legend(unit, unit)
    y -= 2.2
legend("buffers", "buffer")
if counts["spare"]:
    legend("spare cells", "spare")
legend("banks", "bank")

# Every layer is drawn solid, with the outlines and text last. The text layer takes the
# background's colour, which hides the mark at each text's origin, and the letters take text-color.
view = lay.LayoutView()
for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                      ("text-color", "#000000"), ("text-lazy-rendering", "false")):
    view.set_config(option, value)
view.show_layout(layout, False)
view.max_hier()
for key, layer_index in sorted(layers.items(), key=lambda item: item[0] in ("line", "text")):
    colour = int(colours[key][1:], 16)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

frame = db.DBox(-4, -4, left + 48, die[3] / scale + 4)
height = 760
width = round(height * frame.width() / frame.height())
view.save_image_with_options(png_file, width, height, 0, 1, 0, frame, False)

print(f"image_units: {len(names)} components, {rounds} rounds, {unassigned} logic cells with no unit")
for key in sorted(counts):
    print(f"  {key:14} {counts[key]}")
print(f"image_units: {png_file}, {width} by {height} pixels")
