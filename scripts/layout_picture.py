# README picture of the routed top, from the project root after the flow: $PYTHON_EXE scripts/layout_picture.py [doc/layout.png]
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

picture = sys.argv[1] if len(sys.argv) > 1 else "doc/layout.png"
width_pixels = 360

# DEF orientations as KLayout rotations and mirrors
orientations = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
die_area = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
wire = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+M(\d+)\s+(.*)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = db.Box(0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_components(path):
    die = None
    components = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if die is None and line.startswith("DIEAREA"):
                die = db.Box(*map(int, die_area.search(line).groups()))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x), int(y), orientation))
    return die, components


def placement(box, x, y, orientation):
    # DEF gives the lower left corner of the placed outline, after the turn
    turn = db.Trans(orientations[orientation], 0, 0)
    turned = turn * box
    return db.Trans(db.Vector(x - turned.left, y - turned.bottom)) * turn


# Outlines
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
sizes = read_sizes([f"{kit}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
                   + [f"{kit}/fakeram7_64x256.lef", f"{kit}/fakeram_256x64.lef"]
                   + ["build/phu_slice/phu_slice.lef", "build/phu_endpoint/phu_endpoint.lef"])

# Top components
die, components = read_components("build/eyre_phu/final.def")
slices = []
endpoint = None
top_cells = []
tree_buffers = []
for name, master, x, y, orientation in sorted(components):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    trans = placement(sizes[master], x, y, orientation)
    if master == "phu_slice":
        slices.append((name, trans))
    elif master == "phu_endpoint":
        endpoint = trans * sizes[master]
    elif name.startswith("htree_"):
        tree_buffers.append(trans * sizes[master])
    else:
        top_cells.append(trans * sizes[master])

# SRAMs in slice coordinates
slice_die, slice_components = read_components("build/phu_slice/final.def")
srams = []
for name, master, x, y, orientation in slice_components:
    if master.startswith("fakeram"):
        srams.append((master, placement(sizes[master], x, y, orientation) * sizes[master]))

# Routed wires of the top, H-tree nets apart from signal nets
tree_wires = []
signal_wires = []
net_wires = []
use = "SIGNAL"
inside = False
with open("build/eyre_phu/final.def") as lines:
    for line in lines:
        if not inside:
            inside = line.startswith("NETS")
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            use = "SIGNAL"
            net_wires = []
        if "+ USE " in text:
            use = text.split("+ USE ")[1].split()[0]
        match = wire.search(text)
        if match:
            path = []
            last = (0, 0)
            for x, y in point.findall(match.group(2).split("RECT")[0]):
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                path.append(db.Point(*last))
            if len(path) == 2:
                net_wires.append((int(match.group(1)), path))
        if text.endswith(";"):
            if net.startswith("htree_"):
                tree_wires.extend(net_wires)
            elif use == "SIGNAL":
                signal_wires.extend(net_wires)
            net_wires = []

print(f"slices {len(slices)}, SRAMs a slice {len(srams)}, top cells {len(top_cells)}, "
      f"H-tree buffers {len(tree_buffers)} and wires {len(tree_wires)}, signal wires {len(signal_wires)}")
if len(slices) != 4 or endpoint is None or len(srams) != 9 or not top_cells or not tree_buffers or not tree_wires:
    sys.exit("Error: a part of the picture is missing from the routed DEFs")


# Picture, one layer a part, later layers drawn over earlier ones
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("eyre_phu")
layers = {}
styles = {}


def part(name, fill, frame, frame_width=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        styles[name] = (fill, frame, frame_width)
    return cell.shapes(layers[name])


for name, trans in slices:
    part("slice", 0xc4d8f0, 0x1c5a9c, 2).insert(trans * slice_die)
part("endpoint", 0x2e9e4e, 0x146030).insert(endpoint)

# M6 and M7 only, since the top's lower wires stay in the west region and channels under its cells
for layer, path in signal_wires:
    if layer >= 6:
        part("top M6, M7 wires", 0xb0bed0, 0xb0bed0).insert(db.Path(path, 200))
for box in top_cells:
    part("top cells", 0xb89248, 0xb89248).insert(box)

for name, trans in slices:
    for master, box in srams:
        if master == "fakeram_256x64":
            part("interval SRAM", 0x8a3cc8, 0x4a1070).insert(trans * box)
        else:
            part("slot SRAM", 0xf28c1c, 0x8a4a00).insert(trans * box)

# Tree drawn wider than routed, to show at one pixel a micron
for layer, path in tree_wires:
    part("H-tree", 0xe00000, 0xe00000).insert(db.Path(path, 2400, 1200, 1200))
for box in tree_buffers:
    part("H-tree buffer", 0xe00000, 0x000000).insert(box.enlarged(3000, 3000))

# Slice names, in the widest gap between bank rows
rows = sorted({(box.bottom, box.top) for master, box in srams})
below, above = max(zip(rows, rows[1:]), key=lambda pair: pair[1][0] - pair[0][1])
labels = part("labels", 0x000000, 0x000000)
for name, trans in slices:
    at = trans * db.Point(slice_die.center().x, (below[1] + above[0]) // 2)
    label = db.Text(name, db.Trans(at.x, at.y))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    labels.insert(label)

# Legend under the die
legend = ["slice", "endpoint", "slot SRAM", "interval SRAM", "top cells", "top M6, M7 wires", "H-tree", "H-tree buffer"]
row_height = 16000
for index, name in enumerate(legend):
    x = die.left + (index % 2) * die.width() // 2
    y = die.bottom - (index // 2 + 1) * row_height
    cell.shapes(layers[name]).insert(db.Box(x, y - 4000, x + 12000, y + 4000))
    label = db.Text(name, db.Trans(x + 18000, y))
    label.valign = db.VAlign.VAlignCenter
    labels.insert(label)


# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#000000")
view.set_config("bitmap-oversampling", "3")
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    fill, frame, frame_width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 3000
bottom = die.bottom - ((len(legend) + 1) // 2) * row_height - row_height // 2
area = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin)
view.zoom_box(area.to_dtype(layout.dbu))
height_pixels = round(width_pixels * area.height() / area.width())
view.save_image(picture, width_pixels, height_pixels)
print(f"wrote {picture}, {width_pixels} x {height_pixels}")
