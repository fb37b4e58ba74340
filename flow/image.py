import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

# UNITS
UNITS = [
    ("bank row", "g_bank", "#1f77b4"),
    ("write path", "u_write_path", "#ff7f0e"),
    ("write table", "u_write_table", "#2ca02c"),
    ("checker", "u_checker", "#d62728"),
    ("read tracker", "u_read_tracker", "#9467bd"),
    ("tap", "u_tap", "#8c564b"),
    ("fail out", "u_fail_out", "#e377c2"),
    ("fail log", "u_fail_log", "#17becf"),
    ("ring node", "u_ring_node", "#bcbd22"),
    ("config sync", "u_config_sync", "#393b79"),
    ("clock tree", None, "#000000"),
    ("other", None, "#a0a0a0"),
]
CLOCK_PREFIXES = ("clkbuf", "u_core_clock_mux", "u_ring_clock_mux")
OTHER_PREFIXES = ("u_core_reset", "u_ring_reset")
MACRO_LABELS = {
    "fakeram_256x128": "256x128",
    "fakeram7_64x256": "64x256",
    "fakeregfile_64x64": "64x64",
    "fakeregfile_128x64": "128x64",
}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
IGNORED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 16

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# CELL SIZES
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{macro}.lef" for macro in MACRO_LABELS]
sizes = {}
for lef_file in lef_files:
    master = None
    with open(os.path.join(lef_dir, lef_file)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# DEF
die = []
cells = {}   # name: (master, x, y, orientation)
macros = {}
nets = []    # lists of instance names
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
connection_pattern = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
net_pattern = re.compile(r"^\s*-\s+\S+")
section = None
pending = ""
members = None
with open(args.def_file) as def_file:
    for line in def_file:
        keyword = line.split(None, 1)[0] if line.strip() else ""
        if section is None:
            if keyword == "UNITS":
                dbu = int(line.split()[3])
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(points[0::2], points[1::2]))
            elif keyword in ("COMPONENTS", "NETS"):
                section = keyword
            continue
        if keyword == "END":
            section = None
            continue

        if section == "COMPONENTS":
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = component_pattern.search(pending)
            pending = ""
            if not match or PHYSICAL_ONLY.match(match[2]):
                continue
            name = match[1].replace("\\", "")
            placement = (match[2], int(match[3]), int(match[4]), match[5])
            if match[2] in MACRO_LABELS:
                macros[name] = placement
            else:
                cells[name] = placement
            continue

        # Only the connection list at the head of each net is read. Routing follows it after a plus sign.
        if keyword == "-":
            members = []
            nets.append(members)
            line = net_pattern.sub("", line)
        elif members is None:
            continue
        for instance, pin in connection_pattern.findall(line.split("+")[0]):
            if instance != "PIN" and pin not in IGNORED_PINS:
                members.append(instance.replace("\\", ""))
        if "+" in line or ";" in line:
            members = None

# UNIT ASSIGNMENT
# Registers and macros keep their unit prefix in their names, so they seed the units. Cells with generated names
# (logic, repair, hold and port buffers) take the unit that most of their named and already assigned neighbours
# carry, and the vote is repeated over the netlist until no cell changes. Clock pins, scan pins and nets of more
# than sixteen cells do not count, because clocks, scan chains, resets and enables join unrelated units. Cells that
# no vote reaches, such as the buffer trees of those wide nets, count as other.
prefix_units = {prefix: label for label, prefix, _ in UNITS if prefix}


def seed_unit(name):
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if name.startswith(OTHER_PREFIXES):
        return "other"
    top = re.split(r"[.\[]", name, maxsplit=1)[0]
    return prefix_units.get(top)


unit = {}
for name in list(cells) + list(macros):
    label = seed_unit(name)
    if label:
        unit[name] = label
seeds = set(unit)

neighbours = collections.defaultdict(list)
for members in nets:
    members = list(dict.fromkeys(members))
    if len(members) < 2 or len(members) > FANOUT_LIMIT:
        continue
    for name in members:
        neighbours[name].extend(other for other in members if other != name)

free = [name for name in cells if name not in seeds]
for sweep in range(100):
    changes = 0
    for name in free:
        votes = collections.Counter(unit[other] for other in neighbours[name]
                                    if other in unit and unit[other] not in ("clock tree", "other"))
        if not votes:
            continue
        label = max(sorted(votes), key=votes.get)
        if unit.get(name) != label:
            unit[name] = label
            changes += 1
    if changes == 0:
        break
for name in free:
    unit.setdefault(name, "other")

counts = collections.Counter(unit[name] for name in cells)
print(f"image: {len(cells)} cells, {len(macros)} macros, {len(nets)} nets, {sweep + 1} sweeps")
for label, _, _ in UNITS:
    seeded = sum(1 for name in cells if unit[name] == label and name in seeds)
    print(f"image: {label:13s} {counts[label]:6d} cells, {seeded:6d} by name")

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
unit_layers = {label: layout.layer(10 + index, 0) for index, (label, _, _) in enumerate(UNITS)}

outline = db.Polygon([db.Point(x, y) for x, y in die])
top.shapes(die_layer).insert(outline)
box_width = outline.bbox().width()
box_height = outline.bbox().height()


def placed_box(master, x, y, orientation):
    width, height = (round(size * dbu) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


for name, (master, x, y, orientation) in cells.items():
    top.shapes(unit_layers[unit[name]]).insert(placed_box(master, x, y, orientation))

text_height = round(box_height / 50)
for name, (master, x, y, orientation) in macros.items():
    box = placed_box(master, x, y, orientation)
    top.shapes(macro_layer).insert(box)
    rotation = db.Trans.R90 if box.height() > 2 * box.width() else db.Trans.R0
    label = db.Text(MACRO_LABELS[master], db.Trans(rotation, box.center().x, box.center().y))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    label.size = text_height
    top.shapes(text_layer).insert(label)

# LEGEND
# The notch holds the legend, since the controller stands there and no cell of the block does.
notch = db.Box(outline.bbox().center().x, outline.bbox().center().y, box_width, box_height)
step = round(notch.height() / (len(UNITS) + 3))
key = round(step * 0.6)
x = notch.left + round(notch.width() * 0.15)
y = notch.top - step
entries = [(unit_layers[label], label) for label, _, _ in UNITS] + [(macro_layer, "SRAM macro")]
for layer, label in entries:
    top.shapes(layer).insert(db.Box(x, y - key, x + key, y))
    text = db.Text(label, db.Trans(x + 2 * key, y - key // 2))
    text.valign = db.VAlign.VAlignCenter
    text.size = text_height
    top.shapes(text_layer).insert(text)
    y -= step

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def show(layer, fill, frame, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#f4f4f4", "#404040")
for label, _, colour in UNITS:
    show(unit_layers[label], colour, colour)
show(macro_layer, "#d0d0d0", "#000000")
# A text layer drawn with a frame marks each text origin with a dot.
show(text_layer, "#000000", "#000000", width=0)

# Without the full hierarchy the view draws only the frame of the top cell.
view.max_hier()
frame = outline.bbox().enlarged(round(box_width * 0.01))
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(args.png, args.width, round(args.width * frame.height() / frame.width()))
print(f"image: wrote {args.png}")
