# Read-back of a level's hand-off GDS in KLayout: its top cell, the
# partitions' cells placed in it, and its extent against the abstract
import re
import sys

import pya

gds_file = globals().get("gds")
lef_file = globals().get("lef")
level = globals().get("level")
view = globals().get("view")
blocks = (globals().get("blocks") or "").split()


def verdict(result, text):
    print(f"{result} {view}: {text}")
    if result == "FAIL":
        sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    verdict("FAIL", str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    verdict("FAIL", f"top cells {' '.join(tops) or 'none'}, not {level} alone")
top = layout.top_cell()

# Partitions, each placed at least once and with shapes of its own
placed = []
for block in blocks:
    cell = layout.cell(block)
    if cell is None:
        verdict("FAIL", f"no cell {block}")
    if cell.is_empty():
        verdict("FAIL", f"cell {block} is empty")
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if count == 0:
        verdict("FAIL", f"cell {block} is not placed in {level}")
    placed.append(f"{count} {block}")

# Extent against the abstract's size. The ends of the supply straps and
# their vias reach up to 46 nm past the outline, so 0.1 um is allowed.
match = None
with open(lef_file) as lef:
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
if not match:
    verdict("FAIL", f"no SIZE in {lef_file}")
width, height = float(match.group(1)), float(match.group(2))
box = top.dbbox()
offsets = [abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)]
extent = f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um against the abstract's {width:.3f} x {height:.3f} um"
if max(offsets) > 0.1:
    verdict("FAIL", extent)
contents = f"top cell {level}" + (f" with {' and '.join(placed)}" if placed else "")
verdict("PASS", f"{contents}, {extent}")
