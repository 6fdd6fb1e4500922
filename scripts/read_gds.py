import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", default="bzura")
parser.add_argument("--allow-empty", default="fakeram7_.*")
args = parser.parse_args()

failures = 0


def result(passed, text):
    global failures
    print(("ok: " if passed else "FAIL: ") + text)
    failures += 0 if passed else 1


# OUTLINE FROM THE ABSTRACT
with open(args.lef) as handle:
    size = re.search(rf"MACRO {args.top}\b.*?SIZE (\S+) BY (\S+) ;", handle.read(), re.S)
if size is None:
    sys.exit(f"FAIL: no SIZE of {args.top} in {args.lef}")
width, height = (float(value) for value in size.groups())

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [args.top], f"top cells {' '.join(tops)}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"read_gds: FAIL, no cell {args.top}")

# No shape reaches past the die edge, and the top cell's box is taken as the outline.
box = top.dbbox()
result(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3
       and abs(box.height() - height) < 1e-3,
       f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {width} x {height} um")

# CELLS
# Only the SRAMs, which have no layout in the kit, may be empty
allowed = re.compile(args.allow_empty)
empty = {}
masters = 0
for index in top.called_cells():
    cell = layout.cell(index)
    masters += 1
    if cell.bbox().empty():
        empty[cell.name] = bool(allowed.fullmatch(cell.name))
instances = sum(1 for _ in top.each_inst())
print(f"read_gds: {masters} cell masters, {instances} instances in {args.top}, {layout.layers()} layers")
result(all(empty.values()), f"empty cells {' '.join(sorted(empty)) or 'none'}")

print(f"read_gds: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
