# Placement picture: every cell coloured by its unit, macros and pins on top
#
#   $PYTHON_EXE flow/picture/placement_picture.py CELLS PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

cells_path, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

colours = {
    "u_mac": "#d65f4f", "u_product": "#4f8fd6", "u_basis": "#4fb06b", "u_history": "#c9a13b",
    "u_sequencer": "#8e5fc9", "u_set_store": "#3bb5c9", "u_axil_slave": "#e08a2c", "u_capture": "#a83268",
    "clock": "#000000", "other": "#b0b0b0", "macro": "#404040", "pin": "#ff0000",
}
order = ["other", "u_capture", "u_axil_slave", "u_set_store", "u_sequencer", "u_history", "u_basis",
         "u_product", "u_mac", "clock", "macro", "pin"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("halfmoon_dpd")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}

with open(cells_path) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            x0, y0, x1, y1, per_micron = (int(word) for word in words[1:])
            scale = 1000 // per_micron
            top.shapes(layout.layer(100, 0)).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
            continue
        unit = words[0] if words[0] in layers else "other"
        x0, y0, x1, y1 = (int(word) * scale for word in words[1:])
        top.shapes(layers[unit]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for unit in order + ["die"]:
    node = lay.LayerProperties()
    number = 100 if unit == "die" else order.index(unit) + 1
    node.source = f"{number}/0@1"
    colour = int(colours.get(unit, "#000000")[1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if unit == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels")
