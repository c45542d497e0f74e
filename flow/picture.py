import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"picture: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--height", type=int, default=960)
args = parser.parse_args()
for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# unit colours by instance prefix
units = {
    "u_ingress": ("ingress", "#1f77b4"),
    "u_scoreboard": ("scoreboard", "#ff7f0e"),
    "u_tag_alloc": ("tag allocator", "#8c564b"),
    "u_meta_store": ("metadata store", "#e377c2"),
    "u_bank_array": ("bank array", "#2ca02c"),
    "u_stream_lists": ("stream lists", "#9467bd"),
    "u_release": ("release", "#d62728"),
    "u_regs": ("registers (AHB-Lite)", "#bcbd22"),
}
clocking = re.compile(r"u_clk_mux\.|u_scan_mux_|u_gate_|u_rst_sync\.|u_pause_sync\.|en_[a-z]+_q\$|[a-z0-9]+_clk_trunk_buf$")
root_cells = re.compile(r"u_clk_mux\.|u_scan_mux_eng\.|u_gate_")
tree_colour = "#a0a0a0"
other_colour = "#d8d8d8"

# pin groups by name, drawn on the side where each pin lies
pin_groups = [
    ("completions", "completions", re.compile(r"cpl_"), "#1f77b4"),
    ("link clocks and controls", "link", re.compile(r"lnk[45]_clk$|rate_sel$|eng_rst_n$|pause_"), "#00b5c8"),
    ("tag port", "tag port", re.compile(r"req_"), "#8c564b"),
    ("release", "release", re.compile(r"rel_"), "#d62728"),
    ("AHB-Lite and fab_clk", "AHB-Lite", re.compile(r"ahb_|fab_clk$"), "#bcbd22"),
    ("scan", "scan", re.compile(r"scan_"), "#404040"),
]
trunk_colour = "#00b5c8"

# cell sizes and classes
sizes = {}
classes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
if not sizes:
    fail("no cell sizes in the LEF files")

# components, pins and net connections from the DEF
dbu_per_micron = None
die = None
components = {}
pins = []
net_members = []
net_is_clock = []
trunk_routes = collections.defaultdict(list)
component_re = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point_re = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
section = None
statement = ""
connecting = False
routed = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                die = db.Box(*numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            found = component_re.search(" ".join(statement.split()))
            statement = ""
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)

        elif section == "PINS":
            statement += line
            if ";" not in line:
                continue
            text = " ".join(statement.split())
            statement = ""
            if "+ SPECIAL" in text:
                continue
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if placed:
                pins.append((text.split()[1], int(placed.group(1)), int(placed.group(2))))

        elif section == "NETS":
            if words[0] == "-":
                net_members.append([])
                net_is_clock.append(False)
                connecting = True
                routed = None
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if connecting:
                head, plus, tail = line.partition("+")
                for inst, pin in point_re.findall(head):
                    if inst != "PIN":
                        net_members[-1].append(inst)
                        if pin == "Y" and inst.endswith("_clk_trunk_buf"):
                            routed = len(net_members) - 1
                if plus:
                    connecting = False
                    line = plus + tail
            if not connecting:
                if "+ USE CLOCK" in line:
                    net_is_clock[-1] = True
                if routed is not None:
                    layer = re.search(r"(?:ROUTED|NEW)\s+(M\d+)", line)
                    if layer and "RECT" not in line and "VIA" not in line:
                        points = []
                        for x, y in point_re.findall(line):
                            x = points[-1][0] if x == "*" else int(x)
                            y = points[-1][1] if y == "*" else int(y)
                            points.append((x, y))
                        if len(points) > 1:
                            trunk_routes[routed].append(points)

if dbu_per_micron is None or die is None:
    fail("no UNITS or DIEAREA in the DEF")
if not components:
    fail("no placed components in the DEF")
if not pins:
    fail("no signal pins in the DEF")
if not net_members:
    fail("no nets in the DEF")


def outline(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = (round(v * dbu_per_micron) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# sort the components
unit_of = {}
logic = []
tree_buffers = []
clock_cells = []
macros = []
for name, (master, x, y, orient) in components.items():
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        macros.append(name)
    elif kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
        continue
    elif clocking.match(name):
        clock_cells.append(name)
    elif name.startswith("clkbuf_"):
        tree_buffers.append(name)
    elif name.startswith("u_"):
        prefix = re.split(r"[./]", name)[0]
        if prefix not in units:
            fail(f"no colour for the unit prefix {prefix}")
        unit_of[name] = prefix
    else:
        logic.append(name)
for prefix in units:
    if prefix not in unit_of.values():
        fail(f"no cells with the prefix {prefix}")
if not macros:
    fail("no macros")
if not any(name.startswith("u_gate_") for name in clock_cells):
    fail("no root clock gates u_gate_*")
if not any(name.startswith("u_clk_mux.") for name in clock_cells):
    fail("no glitch-free mux u_clk_mux")
if not trunk_routes:
    fail("no routed trunk from a *_clk_trunk_buf")

# cells without a unit name (synthesized logic, repair and port buffers) take the unit that most of their
# neighbours have, round by round outward from the named registers; clock and high-fanout nets do not vote
nets_of = collections.defaultdict(list)
for index, members in enumerate(net_members):
    if not net_is_clock[index] and len(members) <= 32:
        for inst in members:
            nets_of[inst].append(index)
unassigned = set(logic)
while unassigned:
    decided = {}
    for inst in unassigned:
        votes = collections.Counter(unit_of[other] for index in nets_of[inst] for other in net_members[index]
                                    if other in unit_of)
        if votes:
            decided[inst] = max(sorted(votes), key=votes.get)
    if not decided:
        break
    unit_of.update(decided)
    unassigned -= decided.keys()

# shapes
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
colours = {}


def layer(colour, fill=True, width=1):
    index = layout.layer(len(colours) + 1, 0)
    colours[index] = (colour, fill, width)
    return index


def micron(value):
    return round(value * dbu_per_micron)


generator = db.TextGenerator.default_generator()


def label(target, text, x, y, height, rotate=False, centre=True, bias=-0.02):
    region = generator.text(text, layout.dbu, height / 0.7, False, height * bias)
    box = region.bbox()
    shift = db.Trans(-box.center().x, -box.center().y) if centre else db.Trans(0, -box.center().y)
    region.transform(shift)
    if rotate:
        region.transform(db.Trans(db.Trans.R90, 0, 0))
    region.transform(db.Trans(micron(x), micron(y)))
    top.shapes(target).insert(region)
    return region.bbox()


die_layer = layer("#303030", fill=False, width=2)
top.shapes(die_layer).insert(die)

unit_layers = {prefix: layer(colour) for prefix, (_, colour) in units.items()}
other_layer = layer(other_colour)
tree_layer = layer(tree_colour)
for name in logic + list(unit_of):
    master, x, y, orient = components[name]
    target = unit_layers[unit_of[name]] if name in unit_of else other_layer
    top.shapes(target).insert(outline(master, x, y, orient))
for name in tree_buffers:
    top.shapes(tree_layer).insert(outline(*components[name]))

macro_layer = layer("#ececec")
macro_frame = layer("#404040", fill=False, width=2)
macro_text = layer("#202020")
for name in macros:
    box = outline(*components[name])
    top.shapes(macro_layer).insert(box)
    top.shapes(macro_frame).insert(box)
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    copy = re.findall(r"u_meta_([a-z]+)", name)
    centre = box.center()
    if bank:
        label(macro_text, bank.group(1), centre.x * layout.dbu, centre.y * layout.dbu, 8.0, bias=0.0)
    elif copy:
        label(macro_text, f"meta {copy[-1]}", centre.x * layout.dbu, centre.y * layout.dbu, 4.5, rotate=True)
    else:
        fail(f"macro {name} is neither a data bank nor a metadata copy")

# eng_clk trunk wires, drawn wider than routed so that they show
trunk_layer = layer(trunk_colour)
eng_trunks = [index for index in trunk_routes if any(m.startswith("u_clk_mux.") for m in net_members[index])]
if not eng_trunks:
    fail("no trunk net reaches u_clk_mux")
for index in eng_trunks:
    for points in trunk_routes[index]:
        path = db.Path([db.Point(x, y) for x, y in points], micron(1.2), micron(0.6), micron(0.6))
        top.shapes(trunk_layer).insert(path)

# clock root and trunk buffers
root_layer = layer("#000000")
root_frame = layer("#000000", fill=False, width=2)
root_box = db.Box()
for name in clock_cells:
    box = outline(*components[name])
    top.shapes(root_layer).insert(box)
    if root_cells.match(name):
        root_box += box
    elif name.endswith("_trunk_buf"):
        top.shapes(root_frame).insert(box.enlarged(micron(1.5)))
top.shapes(root_frame).insert(root_box.enlarged(micron(2.0)))
root_label = layer("#ffffff")
root_text = layer("#000000")
text_box = label(root_text, "clock root", root_box.right * layout.dbu + 4.0, root_box.center().y * layout.dbu, 4.5,
                 centre=False, bias=0.0)
top.shapes(root_label).insert(text_box.enlarged(micron(1.0)))

# pins by group and side
sides = collections.defaultdict(list)
side_tolerance = micron(1.0)
for name, x, y in pins:
    group = next((i for i, (_, _, pattern, _) in enumerate(pin_groups) if pattern.match(name)), None)
    if group is None:
        fail(f"pin {name} belongs to no group")
    if x <= die.left + side_tolerance:
        sides["west"].append((group, y))
    elif x >= die.right - side_tolerance:
        sides["east"].append((group, y))
    elif y <= die.bottom + side_tolerance:
        sides["south"].append((group, x))
    elif y >= die.top - side_tolerance:
        sides["north"].append((group, x))
    else:
        fail(f"pin {name} is not on the die edge")

# one tick per pin outside the edge; a small group among a large one gets longer ticks, drawn on top, and the
# large group's name moves off its centre
group_layers = [layer(colour) for _, _, _, colour in pin_groups]
pin_text = layer("#202020")
die_w = die.width() * layout.dbu
die_h = die.height() * layout.dbu
for side, members in sides.items():
    counts = collections.Counter(group for group, _ in members)
    largest = max(counts, key=counts.get)
    side_end = max(along for _, along in members) * layout.dbu
    for group in sorted(counts, key=counts.get, reverse=True):
        places = [along for member, along in members if member == group]
        length = micron(5.0 if group == largest else 10.0)
        half_width = micron(0.25 if group == largest else 0.5)
        for along in places:
            if side == "west":
                box = db.Box(die.left - length, along - half_width, die.left, along + half_width)
            elif side == "east":
                box = db.Box(die.right, along - half_width, die.right + length, along + half_width)
            elif side == "south":
                box = db.Box(along - half_width, die.bottom - length, along + half_width, die.bottom)
            else:
                box = db.Box(along - half_width, die.top, along + half_width, die.top + length)
            top.shapes(group_layers[group]).insert(box)

        name = pin_groups[group][1]
        low, high = min(places) * layout.dbu, max(places) * layout.dbu
        along = (low + high) / 2
        offset = length * layout.dbu + 4.5
        if side in ("west", "east"):
            if group == largest and len(counts) > 1:
                along = low + (high - low) / 4
            label(pin_text, name, -offset if side == "west" else die_w + offset, along, 4.5, rotate=True)
        elif group == largest:
            label(pin_text, name, along, -offset if side == "south" else die_h + offset, 4.5)
        else:
            offset = length * layout.dbu / 2
            label(pin_text, name, side_end + 3.0, -offset if side == "south" else die_h + offset, 4.5, centre=False)

# legend east of the die
legend_text = layer("#202020")
legend_x = die_w + 22.0
legend_y = die_h - 6.0
step = 8.5


def heading(text):
    global legend_y
    label(legend_text, text, legend_x, legend_y, 5.0, centre=False, bias=0.0)
    legend_y -= step


def entry(targets, text, thickness=4.4):
    global legend_y
    for target in targets:
        top.shapes(target).insert(db.Box(micron(legend_x), micron(legend_y - thickness / 2),
                                         micron(legend_x + 5), micron(legend_y + thickness / 2)))
    label(legend_text, text, legend_x + 8, legend_y, 4.5, centre=False)
    legend_y -= step


heading("cells by unit")
for prefix, (name, _) in units.items():
    entry([unit_layers[prefix]], name)
entry([other_layer], "logic of no unit")
label(legend_text, "unnamed logic takes the unit", legend_x + 8, legend_y, 4.0, centre=False)
label(legend_text, "of most cells on its nets", legend_x + 8, legend_y - 5.5, 4.0, centre=False)
legend_y -= step * 1.7
entry([tree_layer], "clock tree buffers")
entry([root_layer], "clock mux, gates, syncs")
entry([root_frame], "clock root, trunk buffers")
entry([trunk_layer], "eng_clk trunk", 1.2)
legend_y -= step / 2
heading("pins")
for (name, _, _, _), target in zip(pin_groups, group_layers):
    entry([target], name, 1.2)
legend_y -= step / 2
heading("macros")
entry([macro_layer, macro_frame], "data banks 0 to 15")
entry([macro_layer, macro_frame], "metadata copies")
legend_y -= step / 2
label(legend_text, f"die {die_w:.1f} x {die_h:.1f} um", legend_x, legend_y, 4.5, centre=False)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (colour, fill, width) in colours.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
frame = top.bbox().enlarged(micron(3.0))
height = args.height
width = round(height * frame.width() / frame.height())
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image_with_options(args.png, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    fail(f"no image written to {args.png}")

named = collections.Counter(re.split(r"[./]", name)[0] for name in unit_of if name.startswith("u_"))
placed = collections.Counter(unit_of.values())
for prefix in units:
    print(f"picture: {prefix} {named[prefix]} named cells, {placed[prefix] - named[prefix]} by their nets")
print(f"picture: {len(unassigned)} cells of no unit, {len(tree_buffers)} clock tree buffers, {len(clock_cells)} clocking cells, "
      f"{len(macros)} macros, {len(pins)} pins, {width} x {height} px")
