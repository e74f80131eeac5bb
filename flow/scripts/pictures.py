# Layout pictures by unit, clock and routing layer

import argparse
import collections
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("definition", help="routed DEF (6_final.def)")
parser.add_argument("folder", help="folder for the PNG files")
parser.add_argument("--run", required=True, help="run name drawn into every title")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
arguments = parser.parse_args()
if not arguments.run.strip():
    parser.error("--run must name the run")

start = time.time()
design = os.path.basename(arguments.definition)


def progress(message):
    print(f"[pictures {time.time() - start:5.1f} s] {message}", flush=True)


# Sort instances by their top-level unit
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "balance_buf")
REPAIR_PREFIXES = ("hold", "place", "load_slew", "wire", "rebuffer", "split", "max_length", "fanout")
SKIPPED_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
TOP = "top level"
CLOCK = "clock tree cells"
REPAIR = "repair buffers"
SPARE = "spare cells"
SPARE_PREFIX = os.environ.get("SPARE_PREFIX", "spare_")


def group_of(name):
    parts = re.split(r"(?<!\\)/", name)
    if parts[-1].startswith(CLOCK_PREFIXES):
        return CLOCK
    if len(parts) == 1 and name.startswith(SPARE_PREFIX):
        return SPARE
    if parts[-1].startswith(REPAIR_PREFIXES):
        return REPAIR
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return TOP


# Read rows, instances, ports and net headers from the DEF text
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+ USE (\w+)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

rows = []
groups = {}
pin_places = {}
net_use = {}
net_pins = {}
section = None
pin = None
net = None
header = False
with open(arguments.definition) as lines:
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            section = None
            continue
        if section is None:
            words = text.split()
            if words and words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if section == "COMPONENTS":
            words = text.split()
            if words[0] == "-" and not words[2].startswith(SKIPPED_PREFIXES):
                groups[words[1]] = group_of(words[1])
            continue

        if section == "PINS":
            if text.startswith("- "):
                pin = text.split()[1]
            place = PLACE.search(text)
            if place and pin:
                pin_places[pin] = (int(place.group(1)), int(place.group(2)))
            continue

        if text.startswith("- "):
            net = text.split()[1]
            net_pins[net] = []
            header = True
        elif text.startswith("+") or text.startswith("NEW"):
            header = False
        if header:
            net_pins[net] += CONNECTION.findall(text.split(" + ")[0])
        use = USE.search(text)
        if use:
            net_use[net] = use.group(1)

if not rows or not groups or not net_use:
    raise SystemExit(f"pictures: no rows, instances or nets read from {arguments.definition}")
row_pitch = min((abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1]), default=270)
core = db.Box(min(r[0] for r in rows), min(r[1] for r in rows),
              max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_pitch)
progress(f"read {len(groups)} instances and {len(net_use)} nets from the DEF text")

# Trace each clock from its port through buffers and clock gates
clock_nets = {name for name, use in net_use.items() if use == "CLOCK"}
nets_of_instance = collections.defaultdict(list)
for name in clock_nets:
    for instance, _ in net_pins[name]:
        if instance != "PIN":
            nets_of_instance[instance].append(name)

clock_of_net = {}
roots = {}
for name in sorted(clock_nets):
    for instance, port in net_pins[name]:
        if instance == "PIN":
            clock_of_net[name] = port
            roots[port] = name
frontier = list(roots.values())
while frontier:
    name = frontier.pop()
    for instance, _ in net_pins[name]:
        for other in nets_of_instance.get(instance, ()):
            if other not in clock_of_net:
                clock_of_net[other] = clock_of_net[name]
                frontier.append(other)
for name in clock_nets - clock_of_net.keys():
    clock_of_net[name] = "other clock"
progress(f"traced {len(clock_nets)} clock nets from ports {', '.join(sorted(roots))}")

# Match the reader's names, which drop the DEF escapes
def unescaped(name):
    return name.replace("\\", "")


signal_nets = {unescaped(name) for name, use in net_use.items() if use == "SIGNAL"}
clock_of_buffer = {unescaped(instance): clock_of_net[names[0]] for instance, names in nets_of_instance.items()
                   if groups.get(instance) == CLOCK}
clock_of_net = {unescaped(name): clock for name, clock in clock_of_net.items()}
groups = {unescaped(name): group for name, group in groups.items()}

# Load the routed DEF with the kit's LEFs
platform = os.environ["PLATFORM_DIR"]
macro_names = os.environ["FLOW_MACROS"].split()
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macro_names]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "instance"
lefdef.net_property_name = "net"
lefdef.produce_cell_outlines = True
lefdef.produce_fills = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_lef_labels = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

source = db.Layout()
source.read(arguments.definition, options)
source_top = source.top_cell()
die = source_top.bbox()
for index in source.layer_indexes():
    if source.get_info(index).name.startswith("OUTLINE"):
        die = source_top.bbox_per_layer(index)
progress(f"loaded {design}, die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um")


# Draw each picture in its own layout with a legend
class Picture:
    font = db.TextGenerator.default_generator()

    def __init__(self, title):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.legend = []
        self.title = title

    def layer(self, colour, fill=True, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, width, pattern))
        return index

    def text(self, string, x, y, height):
        if not hasattr(self, "ink"):
            self.ink = self.layer("#000000")
        region = self.font.text(string, self.layout.dbu, height / 700.0)
        self.top.shapes(self.ink).insert(region.moved(x, y))

    def entry(self, layer, label):
        self.legend.append((layer, label))

    def save(self, path, columns=4):
        # Put the title above the die and the legend below it
        self.text(self.title, die.left, die.top + 1500, 3200)
        column = (die.width() + 4000) // columns
        for number, (layer, label) in enumerate(self.legend):
            x = die.left + (number % columns) * column
            y = die.bottom - 4300 - (number // columns) * 3800
            self.top.shapes(layer).insert(db.Box(x, y, x + 3400, y + 2400))
            self.text(label, x + 4600, y + 100, 2200)
        lines = (len(self.legend) + columns - 1) // columns
        frame = db.Box(die.left - 1500, die.bottom - 2000 - lines * 3800, die.right + 1500, die.top + 6000)

        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, width, pattern in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = int(colour[1:], 16)
            properties.fill_color = int(colour[1:], 16)
            properties.dither_pattern = pattern if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        pixels = arguments.width
        view.save_image_with_options(path, pixels, round(pixels * frame.height() / frame.width()), 0, 1, 0,
                                     frame.to_dtype(self.layout.dbu), False)
        progress(f"wrote {path} ({os.path.getsize(path) // 1024} kB)")


def outline(picture, layer, box):
    corners = [box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1]
    picture.top.shapes(layer).insert(db.Path(corners, 0))


# Collect the placed cells and macros
cells = collections.defaultdict(list)
buffers = collections.defaultdict(list)
macros = []
for instance in source_top.each_inst():
    name = instance.property("instance")
    if name not in groups:
        continue
    group = groups[name]
    if instance.cell.name in macro_names:
        macros.append((name, group, instance.bbox()))
        continue
    cells[group].append(instance.bbox())
    if group == CLOCK:
        buffers[clock_of_buffer.get(name, "other clock")].append(instance.bbox())
if not cells or not macros:
    raise SystemExit(f"pictures: no cells or no macros ({', '.join(macro_names)}) found in {design}")

# Keep units too small to see with the top-level cells
macro_units = {unit for _, unit, _ in macros}
for group in [group for group in cells if group.startswith("u_")]:
    if len(cells[group]) < 20 and group not in macro_units:
        cells[TOP] += cells.pop(group)
progress(f"sorted {sum(len(boxes) for boxes in cells.values())} cells and {len(macros)} macros")

# Draw the placement coloured by unit
UNIT_COLOURS = ["#1f77b4", "#d62728", "#2ca02c", "#ff7f0e", "#9467bd", "#17becf", "#e377c2", "#bcbd22",
                "#8c564b", "#393b79", "#e7ba52", "#637939", "#843c39", "#7b4173"]
NEUTRAL_COLOURS = {TOP: "#6b6b6b", CLOCK: "#1a1a1a", REPAIR: "#bdbdbd", SPARE: "#00e000"}

placement = Picture(f"{arguments.run}  placement by unit  ({design})")
units = sorted((group for group in set(cells) | macro_units if group.startswith("u_")),
               key=lambda group: (-len(cells.get(group, [])), group))
colours = dict(zip(units, UNIT_COLOURS * 2))
colours.update(NEUTRAL_COLOURS)
outline(placement, placement.layer("#000000", fill=False), die)
for group in units + [TOP, REPAIR, CLOCK, SPARE]:
    layer = placement.layer(colours[group])
    for box in cells.get(group, []):
        placement.top.shapes(layer).insert(box)
    placement.entry(layer, f"{group} {len(cells.get(group, [])):,}")

# Hatch the macros in their unit colour and outline them in black
hatches = {unit: placement.layer(colours[unit], pattern=5) for unit in sorted(macro_units)}
macro_frames = placement.layer("#000000", fill=False, width=3)
for name, unit, box in macros:
    placement.top.shapes(hatches[unit]).insert(box)
    placement.top.shapes(macro_frames).insert(box)
    for number, label in enumerate(name.rsplit("/", 1)):
        height = min(2000, int(0.9 * box.width() / (len(label) * 0.86)))
        placement.text(label, box.left + 700, box.top - 2500 - number * int(height * 1.5), height)
placement.save(os.path.join(arguments.folder, "placement.png"))

# Split the routed wires into clock and signal layers
signal_layers = os.environ.get("FLOW_SIGNAL_LAYERS", "M2-M7")
low, high = (int(layer.lstrip("M")) for layer in signal_layers.split("-"))
wires = collections.defaultdict(list)
lengths = collections.Counter()
for index in source.layer_indexes():
    routing_layer = re.fullmatch(r"(M\d)(\.NET)?", source.get_info(index).name)
    if not routing_layer:
        continue
    metal = routing_layer.group(1)
    for shape in source_top.shapes(index).each():
        name = shape.property("net")
        if name in clock_of_net:
            key = clock_of_net[name]
        elif name in signal_nets:
            key = metal
        else:
            continue
        if shape.is_path():
            wires[key].append(shape.path)
            lengths[key] += shape.path_length()
        else:
            wires[key].append(shape.polygon)
progress(f"split {sum(len(shapes) for shapes in wires.values())} wire shapes by clock and layer")

# Draw the clock tree over faint macros and core
CLOCK_COLOURS = {"core_clk": ("#e31a1c", "#800000"), "ring_clk": ("#1f78b4", "#08306b")}
OTHER_COLOURS = [("#33a02c", "#00441b"), ("#6a3d9a", "#3f007d"), ("#ff7f00", "#7f2704")]
tree = Picture(f"{arguments.run}  clock tree  ({design})")
faint = tree.layer("#b0b0b0", fill=False)
outline(tree, faint, die)
outline(tree, faint, core)
macro_fill = tree.layer("#eeeeee")
for name, unit, box in macros:
    tree.top.shapes(macro_fill).insert(box)
    outline(tree, faint, box)
clock_names = sorted(set(clock_of_net.values()), key=lambda clock: (clock == "other clock", clock))
others = iter(OTHER_COLOURS)
for clock in clock_names:
    wire_colour, buffer_colour = CLOCK_COLOURS.get(clock) or next(others)
    layer = tree.layer(wire_colour, fill=False, width=2)
    for shape in wires[clock]:
        tree.top.shapes(layer).insert(shape)
    nets = sum(1 for value in clock_of_net.values() if value == clock)
    tree.entry(layer, f"{clock} wires {nets:,} nets {lengths[clock] / 1e6:.1f} mm")
    layer = tree.layer(buffer_colour)
    for box in buffers[clock]:
        tree.top.shapes(layer).insert(box)
    tree.entry(layer, f"{clock} {len(buffers[clock]):,} tree cells")
    if clock in pin_places:
        x, y = pin_places[clock]
        tree.text(clock, x + 600, min(y, die.top - 3000), 2200)
tree.save(os.path.join(arguments.folder, "clock_tree.png"), columns=2)

# Draw every signal layer in its own colour, the lower two lighter
LAYER_COLOURS = ["#9ecae1", "#a1d99b", "#fd8d3c", "#e31a1c", "#6a3d9a", "#000000", "#8c564b"]
routing = Picture(f"{arguments.run}  routed signal layers M{low} to M{high}  ({design})")
outline(routing, routing.layer("#000000", fill=False), die)
for number, colour in zip(range(low, high + 1), LAYER_COLOURS):
    metal = f"M{number}"
    layer = routing.layer(colour)
    for shape in wires[metal]:
        routing.top.shapes(layer).insert(shape)
    routing.entry(layer, f"{metal} {lengths[metal] / 1e6:,.1f} mm")
macro_frames = routing.layer("#000000", fill=False, width=2)
for name, unit, box in macros:
    routing.top.shapes(macro_frames).insert(box)
routing.save(os.path.join(arguments.folder, "routing.png"), columns=6)
