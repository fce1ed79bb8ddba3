import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# a window of a routed DEF: the ECO's cells red, flops dark, other cells light, fill left out
platform, def_file, png_file, window = sys.argv[1:5]
added_names = re.compile(sys.argv[5] if len(sys.argv) > 5 else "eco_")
box = db.DBox(*[float(value) for value in window.split(",")])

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
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
kinds = {"outline": 1, "logic": 2, "flop": 3, "added": 4}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
top.shapes(layers["outline"]).insert(box)
added = 0
for name, master, x, y, orient in placed:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    left, bottom = float(x) / units, float(y) / units
    if not box.overlaps(db.DBox(left, bottom, left + width, bottom + height)):
        continue
    if added_names.match(name.replace("\\", "")):
        kind = "added"
        added += 1
    elif re.match(r"(SDF|DFF|ICG)", master):
        kind = "flop"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
fills = {"outline": 0xffffff, "logic": 0xa9cce3, "flop": 0x1f4e79, "added": 0xe00000}
for kind in ("outline", "logic", "flop", "added"):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds[kind]}/0@{index + 1}"
    properties.fill_color = fills[kind]
    properties.frame_color = 0x000000 if kind == "outline" else fills[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box)
width = 800
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"picture: {added} added cells in the window {window} of {def_file}, drawn into {png_file}")
