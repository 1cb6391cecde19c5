#!/usr/bin/env python3
"""Small PNG of a routed layout: signal metal M3 to M5 and the cell outlines."""

import argparse

import klayout.lay as lay

# ASAP7 GDS layers: M3, M4, M5 and the placement boundary
SHOWN = {(30, 0), (40, 0), (50, 0), (235, 0)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, 0)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
if box.empty():
    raise SystemExit(f"layout_picture: {arguments.gds} has an empty top cell")
height = round(arguments.width * box.height() / box.width())
view.zoom_fit()
view.save_image(arguments.png, arguments.width, height)
print(f"layout_picture: {arguments.png} {arguments.width} x {height}")
