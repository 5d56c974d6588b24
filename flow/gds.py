import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF with the library cells' layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--partition-gds", nargs="*", default=[], help="layouts of the partitions that the DEF places")
parser.add_argument("--empty", default="", help="cells that may have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# The technology file reads LEF paths from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# The cells come in with their LEF abstracts, which give way to the library layouts. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.gds:
    layout.read(name)


def shapes(layout, cell):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.each_shape(index):
            geometry = str(shape.dtext) if shape.is_text() else str(shape.dpolygon)
            found.append((info.layer, info.datatype, geometry))
    return sorted(found)


# A partition's GDS brings the library cells and vias again, which are kept as they are and
# must be the same there. Only cells still without a layout are taken from it.
faults = 0
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in args.partition_gds:
    incoming = db.Layout()
    incoming.read(name)
    for cell in incoming.each_cell():
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty() and shapes(layout, existing) != shapes(incoming, cell):
            print(f"error: {cell.name} in {name} differs from the one already laid out")
            faults += 1
    for cell in layout.each_cell():
        cell.ghost_cell = cell.is_empty()
    layout.read(name, options)
    for cell in layout.each_cell():
        cell.ghost_cell = False
if faults:
    sys.exit(1)

# Port pins come only on the pin datatype. They are drawn on the metal too, so that a wire of
# the level above that meets a pin at the edge of the die meets metal.
pin_datatype, metal_datatype = 251, 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        top.shapes(layout.layer(info.layer, metal_datatype)).insert(top.shapes(index))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.empty) if args.empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout in {' '.join(args.gds)}")
            faults += 1
for cell in result.top_cells():
    if cell.name != args.top:
        print(f"error: {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
