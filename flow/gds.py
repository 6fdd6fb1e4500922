import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="fakeram.*")
parser.add_argument("--top", default="bzura")
args = parser.parse_args()

# READER
# The technology's LEF paths count from the DEF's folder, so every LEF is named here in full.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

# Cells come from their own GDS, never from LEF geometry
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

merged = db.Layout()
merged.read(args.def_file, options)
top = merged.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

# EMPTY CELLS
# Only the SRAM stubs may arrive without layout; they stay as empty cells, which sign-off reads as black boxes.
allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = merged.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty))}")

merged.write(args.out)
print(f"gds: wrote {args.out} with {len(list(top.each_child_cell()))} cell masters")
