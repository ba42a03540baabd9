#!/usr/bin/env python3
"""Draw the boxes written by image_boxes.tcl to a PNG with KLayout."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#393b79", "#637939",
           "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


spare_groups = {}
with open(args.boxes) as handle:
    for line in handle:
        kind, group, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "spare":
            spare_groups[group] = spare_groups.get(group, db.DBox()) + box
            continue
        name = {"cell": "cell " + group, "pin": "pins"}.get(kind, kind)
        top.shapes(layer_of(name)).insert(box)

# A spare group is a few um of one row, too small to see at this scale,
# so it is drawn as a black square around its cells.
for box in spare_groups.values():
    centre = box.center()
    top.shapes(layer_of("spares")).insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
cell_groups = sorted(name for name in layers if name.startswith("cell "))
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    if name in ("die", "core"):
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
        props.dither_pattern = 1
    elif name == "macro":
        props.frame_color = 0x404040
        props.fill_color = 0xa0a0a0
        props.dither_pattern = 0
    elif name == "spares":
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = 0
    elif name == "pins":
        props.frame_color = 0xff0000
        props.fill_color = 0xff0000
        props.dither_pattern = 0
    else:
        colour = int(colours[cell_groups.index(name) % len(colours)][1:], 16)
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = top.dbbox().enlarged(2.0, 2.0)
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print("groups: " + ", ".join(f"{name[5:]} {colours[i % len(colours)]}" for i, name in enumerate(cell_groups)))
