import argparse
import os
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--library", required=True, help="the kit's standard-cell GDS")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

library = db.Layout()
library.read(arguments.library)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_bad")
block = layout.create_cell("antenna_bad_block")

METAL2, VIA1, VIA2, METAL3 = (10, 0), (19, 0), (29, 0), (30, 0)
WIDTH = 0.3


def kit_cell(name):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        cell.copy_tree(library.cell(name))
    return cell


def box(cell, layer, left, bottom, right, top_edge):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


def via(cell, layer, x, y):
    box(cell, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def gate_area(name):
    cell = library.cell(name)
    poly = db.Region(cell.begin_shapes_rec(library.layer(5, 0)))
    active = db.Region(cell.begin_shapes_rec(library.layer(1, 0)))
    return (poly & active).area() * library.dbu ** 2


inverter = kit_cell("sg13g2_inv_1")
buffer = kit_cell("sg13g2_buf_1")
victim_gate = gate_area("sg13g2_inv_1")

# the block: an inverter whose input A reaches the block's edge as a short Metal2 stub
block.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
via(block, VIA1, 0.4675, 1.685)
box(block, METAL2, 0.3175, 1.535, 4.0, 1.835)


# A Metal2 wire of the given area from (start, y) to a buffer's output X, which joins it on
# Metal3, or on Metal2 itself. While Metal2 is etched the wire has no diode in the first case.
# The kit's deck counts the buffer's drain as a diode in both, the stricter deck only in the second.
def wire(start, y, wire_area, driver_layer):
    end = start + wire_area / WIDTH
    box(top, METAL2, start, y + 1.535, end, y + 1.835)
    driver_x = end + 2.0
    top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(driver_x, y)))
    pin_x, pin_y = driver_x + 1.4475, y + 2.5
    via(top, VIA1, pin_x, pin_y)
    if driver_layer == METAL2:
        box(top, METAL2, end - 0.3, y + 1.535, pin_x + 0.15, y + 1.835)
        box(top, METAL2, pin_x - 0.15, y + 1.535, pin_x + 0.15, pin_y + 0.15)
        return
    box(top, METAL2, pin_x - 0.15, pin_y - 0.15, pin_x + 0.15, pin_y + 0.15)
    via(top, VIA2, pin_x, pin_y)
    via(top, VIA2, end - 0.15, y + 1.685)
    box(top, METAL3, end - 0.3, y + 1.535, pin_x + 0.15, pin_y + 0.15)


# Two copies of the block, the lower one joined at its edge to a wire in the top (ratio 740,
# over what may stand), the upper one left alone. In the top itself, an inverter on a wire
# of ratio 210 (may stand) and one on a wire whose driver joins on Metal2 (clean).
for row in (0, 1):
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 10.0 * row)))
wire(3.9, 0.0, 740.0 * victim_gate - (4.0 - 0.3175) * WIDTH, METAL3)
for row, ratio, layer in ((2, 210.0, METAL3), (3, 740.0, METAL2)):
    y = 10.0 * row
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, y)))
    via(top, VIA1, 0.4675, y + 1.685)
    wire(0.3175, y, ratio * victim_gate, layer)

folder = os.path.dirname(os.path.abspath(arguments.out))
os.makedirs(folder, exist_ok=True)
handle, temporary = tempfile.mkstemp(dir=folder, prefix=".antenna_bad.", suffix=".gds")
os.close(handle)
layout.write(temporary)
os.replace(temporary, arguments.out)
print(f"wrote {arguments.out}: gate area of the inverter {victim_gate:.4f} um2")
