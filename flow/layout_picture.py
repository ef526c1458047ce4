import json
import sys

import klayout.db as db
import klayout.lay as lay

with open(sys.argv[1]) as handle:
    shapes = json.load(handle)

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("ixia_sfp")

# one layer for each kind, drawn in this order
colors = {"die": 0x606060, "core": 0xb0b0b0, "macros": 0x3050d0, "cells": 0x30a030,
          "clock": 0xf0c000, "spares": 0xff40ff, "pins": 0xff3030}
for number, kind in enumerate(colors, start=1):
    layer = layout.layer(number, 0)
    boxes = [shapes[kind]] if kind in ("die", "core") else shapes[kind]
    grow = {"pins": 8.0, "spares": 4.0}.get(kind, 0.0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, kind in enumerate(colors, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("die", "core") else 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900, int(sys.argv[4]) if len(sys.argv) > 4 else 600)
