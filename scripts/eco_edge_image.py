"""Draws a window of a top layout from its DEF as a small PNG: the outline, wires on M4 to
M7, cell outlines, and the floorplan ECO's buffers (cells named eco_*) in red.

    klayout -zz -rd tech=build/ccs_engine_eco/klayout.lyt -rd def_file=build/ccs_engine_eco/final.def \
        -rd window="330 160 380 200" -rd png=runs/eco_notch_edge.png -r scripts/eco_edge_image.py
"""

import klayout.db as db
import klayout.lay as lay

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The ECO's buffers, marked on a layer of their own
marks = layout.layer(237, 0)
for instance in top.each_inst():
    name = instance.property(1) or ""
    if str(name).startswith("eco_"):
        top.shapes(marks).insert(instance.bbox())

# Drawing order and colours
STYLES = [
    ("OUTLINE", 236, 0xe8ecf0, 0xb0b8c0, 0),
    ("M4", 40, 0x3060d0, 0x3060d0, 0),
    ("M5", 50, 0x30a050, 0x30a050, 0),
    ("M6", 60, 0xe09020, 0xe09020, 0),
    ("M7", 70, 0x9040b0, 0x9040b0, 0),
    ("ECO buffers", 237, 0xe02020, 0xa00000, 2),
    ("DIEAREA", 235, 0xffffff, 0x000000, 2),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, number, fill, frame, width in STYLES:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name == "DIEAREA" else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
x0, y0, x1, y1 = (float(value) for value in window.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 640
view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"wrote {png}")
