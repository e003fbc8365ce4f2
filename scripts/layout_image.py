"""Draws the boxes that flow/common/image.tcl lists (outline, memories, blocks, cells,
channels and pins) as a small PNG.

    klayout -zz -r scripts/layout_image.py -rd boxes=build/ccs_aligner/place.boxes -rd png=doc/ccs_aligner_place.png
"""

import klayout.db as db
import klayout.lay as lay

# Drawing order and colours: fill, frame
STYLES = {
    "cell": (0xb8c4d0, 0x8fa0b2),
    "channel": (0xfff2b3, 0xd4a500),
    "block": (0xd9ead3, 0x4e8f3a),
    "memory": (0x3d6fb6, 0x1d3f73),
    "die": (0xffffff, 0x000000),
    "pin": (0xd03030, 0xd03030),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(STYLES)}

with open(boxes) as listing:
    for line in listing:
        words = line.split()
        if not words or words[0] not in layers:
            continue
        if words[0] == "die":
            points = [db.Point(round(float(x) * 1000), round(float(y) * 1000)) for x, y in zip(words[1::2], words[2::2])]
            die = db.Polygon(points)
            top.shapes(layers["die"]).insert(die)
        else:
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
            shape = db.Box(x0, y0, x1, y1)
            if words[0] == "channel" and not die.inside(shape.center()):
                continue  # the blockage that fills a cut-away corner
            if words[0] == "pin":
                # Pins are drawn 1.5 um wide, or they vanish at this scale.
                shape = db.Box(shape.center().x - 750, shape.center().y - 750, shape.center().x + 750, shape.center().y + 750)
            top.shapes(layers[words[0]]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame) in STYLES.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(STYLES).index(kind) + 1}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 2 if kind in ("die", "memory", "block") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 640
view.save_image(png, width, int(width * box.height() / box.width()))
