import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF with the library cells' layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that may have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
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
faults = 0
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
