# GDS of a routed level: its DEF with the kit's cell layouts, in KLayout.
import re
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


def names(text):
    return [name for name in (text or "").split() if name]


# Inputs
def_file = globals().get("def")
gds_file = globals().get("gds")
tech_file = globals().get("tech")
lef_files = names(globals().get("lefs"))
cell_files = names(globals().get("cells")) + names(globals().get("blocks"))
allowed_empty = re.compile(globals().get("empty") or r"(?!)")
if not (def_file and gds_file and tech_file and lef_files and cell_files):
    fail("needs def, gds, tech, lefs and cells")

# The technology's LEF/DEF layer map. Its own LEF paths count from the
# DEF's folder, so we give absolute ones and read no LEF beside the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_files
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {def_file}")
top = tops[0]

# Every cell that the level uses needs a layout of its own from the kit or
# a block; an empty one would leave a hole in the GDS without an error.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)

children = sum(1 for _ in top.each_child_cell())
instances = top.child_instances()
print(f"figure {top.name} gds {instances} instances of {children} cells, written to {gds_file}")
