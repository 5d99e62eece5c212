import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER MAP AND LEF
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
# Cells come in as empty placeholders and take their layout from the GDS files below, so no LEF
# abstract ends up in the stream.
lefdef.macro_resolution_mode = 2

# DESIGN
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_ghost_cell()
               and not cell.name.startswith("VIA"))
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if ghosts:
    sys.exit("gds: no layout for " + ", ".join(ghosts))
if empty:
    print("gds: empty cells " + ", ".join(empty))

# UNUSED CELLS
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(args.out)
print(f"gds: {args.out}, top {top.name}, {layout.cells()} cells")
