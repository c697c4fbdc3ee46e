import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH EMPTY CELLS
# The technology's own LEF paths count from the DEF's folder, so the LEFs are given here with
# full paths. Every instance is read as an empty cell and filled from the GDS files below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
placeholders = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
for path in args.gds:
    layout.read(path)

# CHECK AND TRIM
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for name in sorted(placeholders):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed and allowed.fullmatch(name):
            print(f"merge_gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
if missing:
    print("merge_gds: no layout for " + " ".join(missing), file=sys.stderr)
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with top cell {top.name} and {len(placeholders)} cells")
