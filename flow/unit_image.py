import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/rfc")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_path = os.path.join(build_dir, "final.def")
image_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "units.png")
clock_port = "core_clk"


def require(path):
    if not os.path.isfile(path):
        sys.exit(f"unit_image: missing input {path}")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


# LEF
sizes = {}
directions = {}


def read_lef(path):
    require(path)
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                directions[name, pin] = words[1]
            elif name and words[0] == "END" and words[1:] == [name]:
                name = pin = None


read_lef(os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"))

# DEF COMPONENTS, PINS AND BLOCKAGES
require(def_path)
masters = {}
places = {}
blocked = db.Region()
port_place = None
with open(def_path) as design:
    section = None
    for line in design:
        words = line.split()
        if not words:
            continue
        if section is None and words[0] == "UNITS":
            dbu = int(words[3])
        elif section is None and words[0] == "DESIGN":
            design_name = words[1]
        elif section is None and words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
            body = []
        elif words[0] == "NETS":
            break
        elif section and words[0] == "END" and words[1:] == [section]:
            for text in statements(body):
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                name = text.split()[1]
                if section == "COMPONENTS":
                    masters[name] = text.split()[2]
                    if place:
                        places[name] = (int(place[1]), int(place[2]), place[3])
                elif section == "PINS" and name == clock_port:
                    port_place = (int(place[1]), int(place[2]))
                elif section == "BLOCKAGES" and name == "LAYER":
                    corners = [int(number) for number in re.findall(r"-?\d+", text.split("RECT")[1])]
                    blocked.insert(db.Box(*corners))
            section = None
        elif section:
            body.append(line)
if port_place is None:
    sys.exit(f"unit_image: no pin {clock_port} in {def_path}")

macros = {name for name, master in masters.items() if master not in sizes}
for master in sorted({masters[name] for name in macros}):
    read_lef(os.path.join(sram_dir, master + ".lef"))


def outline(name):
    x, y, orient = places[name]
    w, h = (round(length * dbu) for length in sizes[masters[name]])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return db.Box(x, y, x + w, y + h)


# DEF NETS
nets = {}
clock_nets = set()
routes = defaultdict(list)
with open(def_path) as design:
    for line in design:
        if line.startswith("NETS "):
            break
    header = False
    for line in design:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            nets[name] = []
            header = True
        if header:
            nets[name] += re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
            header = " + " not in line and not line.rstrip().endswith(";")
        if "+ USE CLOCK" in line:
            clock_nets.add(name)
        if words[0] in ("+", "NEW") and "RECT" not in words and "VIRTUAL" not in words:
            routes[name].append(line)

drivers = {}
loads = defaultdict(list)
outputs = defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            continue
        if directions.get((masters[inst], pin)) == "OUTPUT":
            drivers[net] = inst
            outputs[inst].append(net)
        else:
            loads[net].append((inst, pin))

# CLOCK TRUNK
# The ungated part of the core clock runs from the port through repeaters to the clock gates.
# Branches that reach only registers or macros are left out.
gate_master = re.compile(r"sg13g2_s?lgcp_")
repeater_master = re.compile(r"sg13g2_(buf|inv|dlygate)")
trunk_nets = set()
trunk_gates = set()


def follow(net):
    reaches_gate = False
    for inst, pin in loads[net]:
        if gate_master.match(masters[inst]) and pin == "CLK":
            trunk_gates.add(inst)
            reaches_gate = True
        elif repeater_master.match(masters[inst]):
            for output in outputs[inst]:
                reaches_gate |= follow(output)
    if reaches_gate:
        trunk_nets.add(net)
    return reaches_gate


port_net = next(net for net, pins in nets.items() if ("PIN", clock_port) in pins)
if not follow(port_net):
    sys.exit(f"unit_image: no clock gate on the {clock_port} trunk")
trunk_buffers = {drivers[net] for net in trunk_nets if net in drivers}
print(f"trunk: {len(trunk_nets)} nets, {len(trunk_buffers)} repeaters, {len(trunk_gates)} clock gates")

# UNITS
# Only the registers and macros keep their hierarchical names after flattening. Every other
# cell takes the unit most of its nearest named neighbours belong to, found over small signal
# nets only, so that resets, scan enables and clocks do not join the units.
physical_master = re.compile(r"sg13g2_(fill|decap|antenna)")
fanout_limit = 16
named = {}
for name in places:
    if not physical_master.match(masters[name]) and re.search(r"[./]", name):
        named[name] = re.split(r"[./]", name)[0]

net_cells = {}
cell_nets = defaultdict(list)
for net, pins in nets.items():
    if net in clock_nets or len(pins) > fanout_limit:
        continue
    net_cells[net] = [inst for inst, pin in pins if inst != "PIN"]
    for inst in net_cells[net]:
        cell_nets[inst].append(net)

unit = dict(named)
frontier = set(named)
while frontier:
    votes = defaultdict(Counter)
    for cell in frontier:
        for net in cell_nets[cell]:
            for other in net_cells[net]:
                if other not in unit and not physical_master.match(masters[other]):
                    votes[other][unit[cell]] += 1
    for cell, count in votes.items():
        unit[cell] = max(sorted(count), key=count.get)
    frontier = set(votes)

logic = [name for name in places if not physical_master.match(masters[name]) and name not in macros]
clocked = {inst for net in clock_nets for inst, pin in nets[net]}
clock_cells = [name for name in logic if name not in unit and name in clocked]
loose_cells = [name for name in logic if name not in unit and name not in clocked]
print(f"{len(logic)} cells: {sum(1 for name in logic if name in named)} named, "
      f"{sum(1 for name in logic if name in unit and name not in named)} by neighbours, "
      f"{len(clock_cells)} clock tree, {len(loose_cells)} without a unit")

# PICTURE LAYERS
layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell("units")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("text-font", "2")
# Lazy text rendering can leave labels out of a saved image.
view.set_config("text-lazy-rendering", "false")


def layer(fill, frame=None, line=1):
    index = layout.layer(layout.layers(), 0)
    props = lay.LayerProperties()
    props.source = f"{layout.get_info(index).layer}/0"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = 0
    props.width = line
    view.insert_layer(view.end_layers(), props)
    return top.shapes(index)


def write(shapes, text, x, y, size):
    label = db.Text(text.replace("\\", ""), db.Trans(round(x), round(y)))
    label.size = round(size)
    shapes.insert(label)


def tint(colour, share):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in channels)


palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#393b79", "#e7ba52", "#7b4173", "#637939"]
ranking = [name for name, count in Counter(unit[name] for name in logic if name in unit).most_common()]
colours = dict(zip(ranking, palette))
pooled = ranking[len(palette):]

# Back to front
blocked_shapes = layer("#f2f2f2")
outline_shapes = layer("#000000")
loose_shapes = layer("#a0a0a0")
clock_shapes = layer("#707070")
named_shapes = {}
inferred_shapes = {}
for name in ranking[:len(palette)] + ["other"]:
    colour = colours.get(name, "#404040")
    inferred_shapes[name] = layer(tint(colour, 0.45))
    named_shapes[name] = layer(colour)
macro_shapes = layer("#e4e4e4", "#000000", 2)
wire_shapes = layer("#e00000")
gate_shapes = layer("#ffd700", "#000000", 2)
label_shapes = layer("#000000")

# CELLS AND MACROS
for name in logic:
    if name in unit:
        group = unit[name] if unit[name] in colours else "other"
        (named_shapes if name in named else inferred_shapes)[group].insert(outline(name))
    elif name in clocked:
        clock_shapes.insert(outline(name))
    else:
        loose_shapes.insert(outline(name))

for name in sorted(macros):
    box = outline(name)
    macro_shapes.insert(box)
    title = re.sub(r"\.u_macro$", "", name)
    size = min(28000, box.width() / len(title))
    write(label_shapes, title, box.left + size, box.center().y + size * 0.2, size)
    write(label_shapes, masters[name], box.left + size, box.center().y - size * 1.4,
          min(size * 0.8, box.width() / len(masters[name])))

blocked.merge()
blocked_shapes.insert(blocked)
for edge in (db.Region(die) - blocked).edges().each():
    outline_shapes.insert(db.Path([edge.p1, edge.p2], 3000, 1500, 1500))

# TRUNK
for net in trunk_nets:
    for line in routes[net]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
            last = points[-1] if points else (None, None)
            points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
        if len(points) > 1:
            wire_shapes.insert(db.Path([db.Point(*point) for point in points], 2500, 1250, 1250))

for name in trunk_gates:
    gate_shapes.insert(db.Box(outline(name).center(), outline(name).center()).enlarged(6000, 6000))
x, y = port_place
wire_shapes.insert(db.Polygon([db.Point(x, y + 8000), db.Point(x - 40000, y + 60000), db.Point(x + 40000, y + 60000)]))
write(label_shapes, clock_port, x + 50000, y + 25000, 28000)

# LEGEND
# The legend goes into the notch of the outline, or beside the die if there is none.
area = blocked.bbox() if not blocked.is_empty() else db.Box(die.right, die.bottom, die.right + 1300 * dbu, die.top)
left = area.left + 60000
y = area.top - 90000
step = 42000
size = 21000
write(label_shapes, f"{design_name}: placement by unit", left, y, 32000)
y -= 1.5 * step

rows = []
for name in ranking[:len(palette)]:
    count = sum(1 for cell in logic if unit.get(cell) == name)
    registers = sum(1 for cell in logic if named.get(cell) == name)
    rows.append((f"{name}: {count} cells, {registers} named", "split", name))
if pooled:
    count = sum(1 for cell in logic if unit.get(cell) in pooled)
    rows.append((f"other units: {count} cells", "split", "other"))
    for first in range(0, len(pooled), 3):
        rows.append(("  " + ", ".join(pooled[first:first + 3]), None, None))
rows.append((f"clock tree buffers and loads: {len(clock_cells)}", "box", clock_shapes))
if loose_cells:
    rows.append((f"cells with no unit found: {len(loose_cells)}", "box", loose_shapes))
rows += [
    (f"SRAM macro: {len(macros)}", "box", macro_shapes),
    (f"{clock_port} trunk to the clock gates: {len(trunk_nets)} nets", "line", wire_shapes),
    (f"clock gate on the trunk: {len(trunk_gates)}", "marker", gate_shapes),
    ("", None, None),
    ("Full colour: cells whose names keep their unit.", None, None),
    ("Light colour: the unit of the nearest named cells,", None, None),
    (f"found over signal nets of at most {fanout_limit} pins.", None, None),
]

for text, kind, shapes in rows:
    swatch = db.Box(left, round(y), left + 80000, round(y) + 30000)
    if kind == "split":
        inferred_shapes[shapes].insert(swatch)
        named_shapes[shapes].insert(db.Box(swatch.left, swatch.bottom, swatch.center().x, swatch.top))
    elif kind == "box":
        shapes.insert(swatch)
    elif kind == "line":
        shapes.insert(swatch.enlarged(0, -12000))
    elif kind == "marker":
        shapes.insert(db.Box(swatch.center(), swatch.center()).enlarged(6000, 6000))
    if text:
        write(label_shapes, text, left + 110000, y, size)
    y -= step

# IMAGE
width = 2000
view.max_hier()
frame = (die + area).enlarged(20000, 20000)
height = round(width * frame.height() / frame.width())
target = db.DBox(frame.left, frame.bottom, frame.right, frame.top) * layout.dbu
# A resolution of 0.5 draws every frame and text stroke two pixels wide.
view.save_image_with_options(image_path, width, height, 0, 1, 0.5, target, False)
print(f"{os.path.basename(image_path)}: {width} x {height} pixels")
