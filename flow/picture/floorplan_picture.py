# Writes a floorplan PNG (outline, SRAM macros, cells coloured by unit, pin groups, legend) from floorplan_cells.tcl
#
#   $PYTHON_EXE flow/picture/floorplan_picture.py CELLS PNG [COMMIT]

import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_path, png = sys.argv[1], sys.argv[2]
commit = sys.argv[3] if len(sys.argv) > 3 else ""
width = 1200

units = {
    "u_mac": ("#d65f4f", "MAC"), "u_product": ("#4f8fd6", "product unit"), "u_basis": ("#4fb06b", "basis registers"),
    "u_history": ("#c9a13b", "delay history"), "u_sequencer": ("#8e5fc9", "slot sequencer"),
    "u_set_store": ("#3bb5c9", "set store"), "u_axil_slave": ("#e08a2c", "AXI4-Lite slave"),
    "u_capture": ("#a83268", "capture pipe"), "clock": ("#5a5a5a", "clock tree"),
    "top": ("#b4b4b4", "top level, mostly hold and repair buffers"),
}

# Pin groups by port name, with the side of its pins that a north or south label takes
pin_groups = [
    ("sample in", r"s_axis_", "#1f5fa8", "right"),
    ("clk, aclk, resets", r"(a?clk|rst_n|aresetn)$", "#000000", "left"),
    ("AXI4-Lite", r"s_axi_", "#b35c00", "centre"),
    ("scan", r"scan_", "#6b2c91", "centre"),
    ("sample out", r"m_axis_", "#1f5fa8", "centre"),
    ("capture bus in", r"cap_in_", "#a83268", "centre"),
    ("capture bus out", r"cap_out_", "#a83268", "centre"),
]

# Read
cells = {unit: [] for unit in units}
macros = []
pins = {}
with open(cells_path) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            scale = 1000 // int(words[5])
            die = [int(word) * scale for word in words[1:5]]
        elif words[0] == "cell":
            cells.setdefault(words[1], []).append([int(word) * scale for word in words[2:]])
        elif words[0] == "macro":
            macros.append((words[1], [int(word) * scale for word in words[3:]]))
        elif words[0] == "pin":
            pins[words[1]] = (words[2], [int(word) * scale for word in words[3:]])
# Cells that an ECO added (PICTURE_BEFORE in floorplan_cells.tcl) are drawn last, each 1.6 um wide so that one
# buffer shows at the picture's scale.
eco_size = 1.6
if cells.get("eco"):
    units["eco"] = ("#e00000", f"added by the ECO, each drawn {eco_size} um wide")
    grown = []
    for x0, y0, x1, y1 in cells["eco"]:
        x, y, half = (x0 + x1) / 2, (y0 + y1) / 2, eco_size * 1000 / 2
        grown.append([x - half, y - half, x + half, y + half])
    cells["eco"] = grown
unknown = set(cells) - set(units)
if unknown:
    sys.exit(f"{cells_path}: no colour for {', '.join(sorted(unknown))}")
die_width, die_height = die[2] - die[0], die[3] - die[1]
um = 1000

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def layer(colour, dither=0, frame=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, dither, frame or colour))
    return top.shapes(index)


def glyphs(string, size):
    """Stroke text with a cap height of size dbu, its base line at y = 0 and its left end at x = 0"""
    return db.TextGenerator.default_generator().text(string, 0.001, size / um / 0.7, False, size / um * 0.03)


def text(shapes, string, x, y, size, anchor="left", rotate=False):
    region = glyphs(string, size)
    shift = {"left": 0, "centre": region.bbox().width() // 2, "right": region.bbox().width()}[anchor]
    region.move(-shift, 0)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(int(x), int(y))
    shapes.insert(region)


def box(x0, y0, x1, y1):
    return db.Box(int(x0), int(y0), int(x1), int(y1))


# Cells, one layer per unit
for unit in units:
    shapes = layer(units[unit][0])
    for corners in cells[unit]:
        shapes.insert(box(*corners))

# Outline
layer("#000000", 1).insert(box(*die))

# Macros with their instance names, in two lines read from the south
macro_fill = layer("#f4f4f4", 0, "#000000")
labels = layer("#000000")
for name, corners in macros:
    x0, y0, x1, y1 = corners
    macro_fill.insert(box(*corners))
    lines = re.split(r"(?=\.u_)", name, maxsplit=1)
    longest = max(glyphs(line, um).bbox().width() for line in lines)
    size = min(2.2 * um, 0.9 * (y1 - y0) * um / longest, (x1 - x0) / 3.2)
    west = (x0 + x1) / 2 - (1.5 * len(lines) - 0.5) * size / 2
    for index, line in enumerate(lines):
        text(labels, line, west + (1.5 * index + 1) * size, (y0 + y1) / 2, size, "centre", rotate=True)

# Pin groups
# Every pin is a tick out from its edge. Each group has a bar beyond its ticks and a label beyond that, moved
# further out where it would meet the label of another group.
tick = 2.0 * um
label_size = 2.6 * um
label_space = 2.5 * um
scan_enable = (pins["scan_en"][1][0] + pins["scan_en"][1][2]) / 2
taken = {"north": [], "south": []}
for group, pattern, colour, side in pin_groups:
    members = [pins[name] for name in sorted(pins) if re.match(pattern, name)]
    if not members:
        sys.exit(f"{cells_path}: no pin of group {group}")
    shapes = layer(colour)
    edges = {}
    for _, (x0, y0, x1, y1) in members:
        half = 0.12 * um
        if x0 <= die[0]:
            edge, position = "west", (y0 + y1) / 2
            shapes.insert(box(die[0] - tick, position - half, die[0], position + half))
        elif x1 >= die[2]:
            edge, position = "east", (y0 + y1) / 2
            shapes.insert(box(die[2], position - half, die[2] + tick, position + half))
        elif y1 >= die[3]:
            edge, position = "north", (x0 + x1) / 2
            shapes.insert(box(position - half, die[3], position + half, die[3] + tick))
        else:
            edge, position = "south", (x0 + x1) / 2
            shapes.insert(box(position - half, die[1] - tick, position + half, die[1]))
        edges.setdefault(edge, []).append(position)

    for edge, positions in edges.items():
        low, high = min(positions), max(positions)
        if edge in ("west", "east"):
            x = die[0] - tick - 0.6 * um if edge == "west" else die[2] + tick + 0.6 * um
            shapes.insert(box(x - 0.3 * um, low, x + 0.3 * um, high))
            offset = -1.2 * um if edge == "west" else 1.2 * um + label_size
            text(labels, group, x + offset, (low + high) / 2, label_size, "centre", rotate=True)
            continue

        # Scan chains are labelled one by one, each input beside its output.
        # scan_en, just west of sample out, is left without a label of its own.
        if group == "scan":
            chains = sorted(position for position in positions if position != scan_enable)
            spans = [(chains[index], chains[index + 1]) for index in range(0, len(chains), 2)]
            strings = [f"scan {index}" if index == 0 else str(index) for index in range(len(spans))]
        else:
            spans, strings = [(low, high)], [group]
        y = die[3] + tick + 0.6 * um if edge == "north" else die[1] - tick - 0.6 * um
        for (start, end), string in zip(spans, strings):
            shapes.insert(box(start - 0.2 * um, y - 0.3 * um, max(end, start + 0.4 * um) + 0.2 * um, y + 0.3 * um))
            label_width = glyphs(string, label_size).bbox().width()
            anchor = {"left": start, "centre": (start + end) / 2 - label_width / 2, "right": end - label_width}[side]
            row = 0
            while any(row == other_row and anchor < other_end + label_space
                      and other_start < anchor + label_width + label_space
                      for other_start, other_end, other_row in taken[edge]):
                row += 1
            taken[edge].append((anchor, anchor + label_width, row))
            gap = 1.2 * um + row * (label_size + 1.2 * um)
            base = y + gap if edge == "north" else y - gap - label_size
            if row:
                leader = (start + end) / 2
                shapes.insert(box(leader - 0.15 * um, min(y, base + label_size), leader + 0.15 * um, max(y, base)))
            text(labels, string, anchor, base, label_size)

# Title
title = f"halfmoon_dpd at {commit}" if commit else "halfmoon_dpd"
text(labels, f"{title}, final database, {die_width / um:.2f} x {die_height / um:.2f} um", die[0],
     die[3] + 13.0 * um, 3.0 * um)

# Legend under the die in two columns, each unit with its cell count
legend_size = 2.6 * um
legend_top = die[1] - 14.0 * um
column_width = die_width / 2
entries = [(colour, f"{unit}  {description}" if unit.startswith("u_") else description, len(cells[unit]))
           for unit, (colour, description) in units.items()]
for index, (colour, description, count) in enumerate(entries):
    x = die[0] + (index % 2) * column_width
    y = legend_top - (index // 2) * (legend_size + 1.6 * um)
    layer(colour).insert(box(x, y - legend_size, x + 3.0 * um, y))
    text(labels, f"{description}, {count:,} cells", x + 4.2 * um, y - legend_size, legend_size)
y = legend_top - (len(entries) + 1) // 2 * (legend_size + 1.6 * um)
macro_fill.insert(box(die[0], y - legend_size, die[0] + 3.0 * um, y))
text(labels, "SRAM macro, by instance", die[0] + 4.2 * um, y - legend_size, legend_size)
notes = ["Pins are on M5 at the north and south edges and on M4 at the west and east edges.",
         "Each scan input is just west of its output. The purple tick west of sample out is scan_en.",
         "Taps, fillers, supply straps and signal wires are not drawn."]
for note in notes:
    y -= legend_size + 1.6 * um
    text(labels, note, die[0], y - legend_size, legend_size)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for index, colour, dither, frame in styles:
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

frame = top.dbbox().enlarged(3.0, 3.0)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels")
