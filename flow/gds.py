import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--library", nargs="+", required=True, help="GDS files of the kit's cells and memories")
parser.add_argument("--block", nargs="*", default=[], help="GDS files of hardened blocks placed in the DEF")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the routed DEF, with the cells of its LEF files as empty places to fill
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
placeholders = set()
lef_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placeholders.add(cell.name)
        lef_cells.add(cell.name)

library_names = set()
sources = []
for path in arguments.library:
    source = db.Layout()
    source.read(path)
    library_names.update(cell.name for cell in source.each_cell())
    sources.append((path, source, ""))
for path in arguments.block:
    source = db.Layout()
    source.read(path)
    sources.insert(0, (path, source, source.top_cell().name + "_"))


# A placeholder is filled from the first source that has its cell, with the cells below it.
# A block's own cells that are not the kit's (its vias) get the block's name in front, since
# the DEF of this level may have vias of the same name.
def fill(target, source, source_cell, prefix):
    mapping = db.LayerMapping()
    mapping.create_full(layout, source)
    target.copy_shapes(source_cell, mapping)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        name = child.name if child.name in library_names else prefix + child.name
        target_child = layout.cell(name)
        if target_child is None:
            target_child = layout.create_cell(name)
            fill(target_child, source, child, prefix)
        elif name in placeholders:
            placeholders.discard(name)
            fill(target_child, source, child, prefix)
        array = instance.cell_inst.dup()
        array.cell_index = target_child.cell_index()
        target.insert(array)


for path, source, prefix in sources:
    for name in sorted(placeholders):
        source_cell = source.cell(name)
        if source_cell is not None and name in placeholders:
            placeholders.discard(name)
            fill(layout.cell(name), source, source_cell, prefix)

# only the design's own tree is written; every cell of the LEF files must have found a layout
if placeholders:
    sys.exit(f"cells without a layout: {' '.join(sorted(placeholders))}")
empty = [name for name in lef_cells if layout.cell(name).is_empty()]
if empty:
    sys.exit(f"cells with an empty layout: {' '.join(sorted(empty))}")
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)
# no time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(arguments.out, save_options)
print(f"wrote {arguments.out}: {result.cells()} cells")
