import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# a picture of a GDS with every level of its hierarchy drawn, so that a top shows the
# contents of its partitions and not their outlines

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--layers", default="10/0,50/0,126/0", help="GDS layers drawn, as layer/datatype")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, True)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"{arguments.gds}: no top cell")
# the routing and supply layers named; the front-end and fill layers would cover the rest
shown = {tuple(int(part) for part in item.split("/")) for item in arguments.layers.split(",")}
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out}, {arguments.width} x {height} pixels, from {arguments.gds} ({layout.top_cell().name})")
