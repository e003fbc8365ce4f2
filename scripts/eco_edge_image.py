"""Draws a window of a top layout from its DEF as a small PNG: the outline, wires on M3 to
M7, and the floorplan ECO's buffers (cells named eco_*) in red. The kit's GDS gives the
cells their size.

    klayout -zz -rd tech=build/ccs_engine_eco/klayout.lyt -rd def_file=build/ccs_engine_eco/final.def \
        -rd cells=$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
        -rd window="344 166 376 200" -rd png=runs/eco_notch_edge.png -r scripts/eco_edge_image.py
"""

import klayout.db as db
import klayout.lay as lay

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.instance_property_name = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(cells, merge)


def layer(number):
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number and layout.get_info(index).datatype == 0:
            return index
    return layout.layer(number, 0)


# The ECO's buffers on a layer of their own; the instances then go, so that no cell's
# frame or drawing covers the wires.
marks = layer(237)
marked = 0
for instance in top.each_inst():
    if str(instance.property(1) or "").startswith("eco_"):
        top.shapes(marks).insert(instance.bbox())
        marked += 1
top.clear_insts()

# Drawing order and colours
STYLES = [
    ("M3", 30, 0x20a0a0),
    ("M4", 40, 0x3060d0),
    ("M5", 50, 0x30a050),
    ("M6", 60, 0xe09020),
    ("M7", 70, 0x9040b0),
    ("ECO buffers", 237, 0xe02020),
    ("DIEAREA", 235, 0x000000),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, number, colour in STYLES:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer(number)
    node.source_cellview = index
    node.fill_color = 0xffffff if name == "DIEAREA" else colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "DIEAREA" else 0
    node.width = 2 if name in ("DIEAREA", "ECO buffers") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
x0, y0, x1, y1 = (float(value) for value in window.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 640
view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"wrote {png}, {marked} cells marked")
