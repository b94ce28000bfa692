import argparse
import sys

import klayout.db as db


parser = argparse.ArgumentParser(description="merge the routed DEF with the cell and macro layouts into one GDS")
parser.add_argument("def_file")
parser.add_argument("gds_out")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = args.lef

# placement blockages and regions have no layer in the kit's map, and would land on a numbered one
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# the DEF reader leaves each cell as its abstract; the drawn layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(args.gds_out, options)
print(f"gds merge: {args.gds_out}, {len(list(top.called_cells()))} cells")
