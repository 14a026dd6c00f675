# Small layout picture of the routed block for the README, from the final GDS
#
#   $PYTHON_EXE flow/picture/layout_picture.py GDS PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# ASAP7 layers by GDS number: M1 to M9, with the boundary
colours = {
    19: "#9e9e9e", 20: "#4f8fd6", 30: "#d65f4f", 40: "#4fb06b", 50: "#c9a13b",
    60: "#8e5fc9", 70: "#3bb5c9", 80: "#e08a2c", 90: "#a83268", 100: "#000000",
}
view.clear_layers()
for info in layout.layer_infos():
    if info.layer not in colours or info.datatype != 0:
        continue
    node = lay.LayerProperties()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colours[info.layer][1:], 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 1 if info.layer in (19, 20) else 5
    view.insert_layer(view.end_layers(), node)

view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels, {box.width():.2f} x {box.height():.2f} um")
