# Final layout picture

import os
import re
from collections import Counter, defaultdict

import pya

# Classes in legend order: key, legend text, fill colour
UNITS = (
    ("ingest", "ingest", 0x9467BD),
    ("lane", "lanes 0 to 7", 0x1F77B4),
    ("sorter", "sorter", 0xFF7F0E),
    ("accum", "accumulate and downdate", 0x2CA02C),
    ("solver", "solver", 0xD62728),
    ("sequencer", "sequencer and output", 0x8C564B),
    ("ring", "register ring node", 0xE377C2),
    ("top", "broadcast and reset registers", 0x17BECF),
)
FLOW_CLASSES = (
    ("clock_cell", "clock buffers and loads", 0x000000),
    ("hold", "hold buffers", 0xBCBD22),
    ("repair", "repair buffers and clones", 0x9A9A9A),
    ("port", "port buffers", 0x555555),
    ("unassigned", "logic without a named neighbour", 0xC8C8C8),
    ("physical", "taps, ties and fill", 0xE6E6E6),
)
CLOCK_WIRE = ("clock_wire", "clock nets, routed wires", 0x000000)
MEMORY = ("memory", "memories, by instance", 0xFFFFFF)
OUTLINE = ("outline", "die and core outlines", 0x000000)
TEXT = ("text", "", 0x000000)

# Name rules, tried in order
NAME_RULES = (
    (r"lane\[\d+\]\.", "lane"),
    (r"(ingest|sorter|accum|solver|sequencer|ring)\.", None),
    (r"(clkbuf|delaybuf|clkload)", "clock_cell"),
    (r"hold\d", "hold"),
    (r"(rebuffer|split|load_slew|wire|clone)", "repair"),
    (r"(input\d+$|output\d+$|scan_(in|out)_\d+_buffer)", "port"),
    (r"_\d+_$", "unnamed"),
)

# Nets wider than this carry broadcasts and controls, which say nothing about a cell's unit.
PROPAGATION_FANOUT = 24

# Picture size in pixels and text heights in microns
IMAGE_WIDTH = 1600
TITLE_HEIGHT = 4.0
LEGEND_HEIGHT = 3.0
LABEL_HEIGHT = 2.2


def name_class(name):
    for pattern, key in NAME_RULES:
        match = re.match(pattern, name)
        if match:
            return key or match.group(1)
    return "top"


def memory_label(name):
    label = name.replace(".chi2_lane", "").replace(".memory.memory", "")
    return label.replace("accum.", "")


# Read the shapes
print(f"layout image: reading {shapes_file}")
design = None
die = None
core = None
memories = []
cells = []
fills = []
clock_wires = []
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *fields = line.split()
        if kind == "design":
            design, database, dbu_per_micron = fields[0], fields[1], int(fields[2])
        elif kind == "die":
            die = pya.Box(*map(int, fields))
        elif kind == "core":
            core = pya.Box(*map(int, fields))
        elif kind == "memory":
            memories.append((fields[0], pya.Box(*map(int, fields[2:6]))))
        elif kind in ("cell", "tie", "tap"):
            cells.append((kind, fields[0], pya.Box(*map(int, fields[2:6])), [int(net) for net in fields[6:]]))
        elif kind == "fill":
            fills.append(pya.Box(*map(int, fields)))
        elif kind == "clock":
            clock_wires.append(pya.Box(*map(int, fields[1:5])))
if design is None or die is None or core is None:
    raise RuntimeError(f"{shapes_file} has no design, die or core line")
if not memories or not cells or not clock_wires:
    raise RuntimeError(f"{shapes_file} has no memories, cells or clock wires")
print(f"layout image: {len(memories)} memories, {len(cells)} cells, {len(fills)} fill cells, {len(clock_wires)} clock wire segments")

# Classify the cells by name
classes = []
for kind, name, box, nets in cells:
    classes.append("physical" if kind in ("tie", "tap") else name_class(name))
named = Counter(classes)
print("layout image: by name " + ", ".join(f"{key} {count}" for key, count in sorted(named.items())))

# Give unnamed logic the unit of its nearest named cells
# Synthesis flattens the design and keeps unit names mainly on registers. The
# search therefore steps outward over the data nets from every named cell at
# once, and each cell that it reaches takes the unit that most of its
# neighbours from the step before carry. Buffers pass the unit on but keep
# their own colour.
unit_keys = {key for key, _, _ in UNITS}
net_cells = defaultdict(list)
for index, (kind, name, box, nets) in enumerate(cells):
    if classes[index] != "physical":
        for net in nets:
            net_cells[net].append(index)
neighbours = defaultdict(set)
for members in net_cells.values():
    if len(members) <= PROPAGATION_FANOUT:
        for index in members:
            neighbours[index].update(members)
unit = [key if key in unit_keys else None for key in classes]
frontier = [index for index, key in enumerate(unit) if key]
steps = 0
while frontier:
    votes = defaultdict(Counter)
    for index in frontier:
        for other in neighbours[index]:
            if unit[other] is None and classes[other] != "clock_cell":
                votes[other][unit[index]] += 1
    for other, tally in votes.items():
        unit[other] = max(sorted(tally), key=tally.get)
    frontier = list(votes)
    steps += 1
for index, key in enumerate(classes):
    if key == "unnamed":
        classes[index] = unit[index] or "unassigned"
counts = Counter(classes)
print(f"layout image: search took {steps} steps, {counts['unassigned']} cells left without a unit")
if not any(counts[key] for key in unit_keys):
    raise RuntimeError(f"{shapes_file} gives no cell of any unit")

# Build the layout, one layer per class
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell(design)
styles = {}
layers = {}
for key, legend, colour in (OUTLINE, MEMORY, *UNITS, *FLOW_CLASSES, CLOCK_WIRE, TEXT):
    styles[key] = colour
    layers[key] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, key))
for box in fills:
    top.shapes(layers["physical"]).insert(box)
for key, (kind, name, box, nets) in zip(classes, cells):
    top.shapes(layers[key]).insert(box)
for box in clock_wires:
    top.shapes(layers["clock_wire"]).insert(box)
top.shapes(layers["outline"]).insert(die)
top.shapes(layers["outline"]).insert(core)

# Label each memory along its long side
generator = pya.TextGenerator.default_generator()


def text_region(text, height):
    magnification = height / (generator.height() * generator.dbu())
    return generator.text(text, layout.dbu, magnification)


for name, box in memories:
    top.shapes(layers["memory"]).insert(box)
    label = text_region(memory_label(name), LABEL_HEIGHT)
    rotated = label.transformed(pya.Trans.R90)
    bounds = rotated.bbox()
    shift = pya.Vector(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
    top.shapes(layers["text"]).insert(rotated.moved(shift))

# Write the title above the die
micron = dbu_per_micron
title = f"{design}, revision {revision}, final layout from {database}"
title_region = text_region(title, TITLE_HEIGHT)
title_region.move(die.left, die.top + int(2.0 * micron))
top.shapes(layers["text"]).insert(title_region)

# Write the legend below the die, leaving out empty classes
counts["outline"] = 2
counts["memory"] = len(memories)
counts["physical"] += len(fills)
counts["clock_wire"] = len(clock_wires)
entries = [entry for entry in (OUTLINE, MEMORY, *UNITS, CLOCK_WIRE, *FLOW_CLASSES) if counts[entry[0]]]
columns = 3
rows = (len(entries) + columns - 1) // columns
column_width = die.width() // columns
row_pitch = int(LEGEND_HEIGHT * 1.6 * micron)
swatch = int(LEGEND_HEIGHT * micron)
legend_top = die.bottom - int(3.0 * micron)
for position, (key, legend, colour) in enumerate(entries):
    left = die.left + (position // rows) * column_width
    bottom = legend_top - (position % rows + 1) * row_pitch
    if key == "clock_wire":
        for offset in (0, swatch // 2, swatch):
            top.shapes(layers[key]).insert(pya.Box(left, bottom + offset - 40, left + swatch, bottom + offset + 40))
    else:
        top.shapes(layers[key]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    if key == "outline":
        text = legend
    elif key == "memory":
        text = f"{legend} ({counts[key]})"
    elif key == "clock_wire":
        text = f"{legend} ({counts[key]:,} segments)"
    else:
        text = f"{legend} ({counts[key]:,} cells)"
    label = text_region(text, LEGEND_HEIGHT * 0.8)
    label.move(left + swatch + int(1.5 * micron), bottom + int(0.3 * micron))
    top.shapes(layers["text"]).insert(label)
note = text_region("Logic that synthesis left unnamed takes the unit of its nearest named cells along data nets.", LEGEND_HEIGHT * 0.8)
note.move(die.left, legend_top - (rows + 1) * row_pitch)
top.shapes(layers["text"]).insert(note)

# Set the drawing order and styles
# The inserted cells are drawn after the units, because they are small and would be lost under the units' frames.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
drawing_order = ["physical", *[key for key, _, _ in UNITS], *[key for key, _, _ in FLOW_CLASSES if key != "physical"], "memory", "clock_wire", "outline", "text"]
for key in drawing_order:
    colour = styles[key]
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = layers[key]
    properties.fill_color = colour
    properties.frame_color = 0x000000 if key == "memory" else colour
    properties.dither_pattern = 1 if key == "outline" else 0
    properties.width = 2 if key in ("memory", "outline") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Render the whole canvas at the picture width
canvas = top.bbox().enlarged(int(2.0 * micron), int(2.0 * micron))
height = round(IMAGE_WIDTH * canvas.height() / canvas.width())
view.save_image_with_options(png_file, IMAGE_WIDTH, height, 0, 1, 0, canvas.to_dtype(layout.dbu), False)
if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
    raise RuntimeError(f"no picture was written to {png_file}")
print(f"layout image: wrote {png_file}, {IMAGE_WIDTH} by {height} pixels, {os.path.getsize(png_file) // 1024} KB")
