import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_file, congestion_file, png_file = sys.argv[1:5]
# an optional window "x1,y1,x2,y2" in um draws that part of the die alone
window = [float(value) for value in sys.argv[5].split(",")] if len(sys.argv) > 5 else None

# cell sizes from the LEFs
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

# gcell edges over their capacity after the last global route, which writes no report without them
overflow = []
if os.path.exists(congestion_file):
    with open(congestion_file) as handle:
        overflow = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                              handle.read())

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
kinds = {"macro": 1, "flop": 2, "clock": 3, "hold": 4, "logic": 5, "overflow": 6, "outline": 7}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
top.shapes(layers["outline"]).insert(db.DBox(*die))
for name, master, x, y, orient in placed:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    if master.startswith("fakeregfile"):
        kind = "macro"
    elif re.match(r"(SDF|DFF|ICG)", master):
        kind = "flop"
    elif name.startswith(("clkbuf", "clkload")):
        kind = "clock"
    elif name.startswith("hold"):
        kind = "hold"
    else:
        kind = "logic"
    left, bottom = float(x) / units, float(y) / units
    top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
# a gcell is half a micron, so each one over its capacity is drawn as a square of 3 um around it
for excess, left, bottom, right, upper in overflow:
    x = (float(left) + float(right)) / 2.0
    y = (float(bottom) + float(upper)) / 2.0
    top.shapes(layers["overflow"]).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

# filled shapes, each later layer drawn over the earlier ones
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
fills = {"outline": 0xffffff, "logic": 0xa9cce3, "hold": 0x76d7c4, "flop": 0x1f4e79, "clock": 0xe67e22,
         "macro": 0x808080, "overflow": 0xe00000}
for kind in ("outline", "logic", "flop", "hold", "clock", "macro", "overflow"):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds[kind]}/0@{index + 1}"
    properties.fill_color = fills[kind]
    properties.frame_color = 0x000000 if kind == "outline" else fills[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = db.DBox(*window) if window else db.DBox(*die).enlarged(2.0)
view.zoom_box(box)
width = 1200
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture: {len(placed)} components and {len(overflow)} overflowing gcell edges drawn into {png_file}")
