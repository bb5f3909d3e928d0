# Run as klayout -zz -r scripts/placed_image.py with DESIGN_DEF, LEF_FILES,
# IMAGE_GROUPS (instance name patterns, first match wins; @FILE is one group
# of the names in FILE, one a line) and IMAGE_FILE set.
import fnmatch
import os
import re

import pya

sizes = {}
for lef in os.environ["LEF_FILES"].split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

groups = []
for group in os.environ.get("IMAGE_GROUPS", "").split():
    if group.startswith("@"):
        group = open(group[1:]).read().split()
    groups.append(group)
colours = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
die_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(groups))]

text = open(os.environ["DESIGN_DEF"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
top.shapes(die_layer).insert(pya.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for name, master, x, y, orientation in re.findall(pattern, components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        continue
    layer = cell_layer
    for index, group in enumerate(groups):
        matched = name in group if isinstance(group, list) else fnmatch.fnmatchcase(name, group)
        if matched:
            layer = group_layers[index]
            break
    top.shapes(layer).insert(box)

pins = text[text.index("\nPINS"):text.index("END PINS")]
for pin in re.split(r"\n\s*- ", pins)[1:]:
    if "+ USE POWER" in pin or "+ USE GROUND" in pin:
        continue
    for x, y in re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pin):
        top.shapes(pin_layer).insert(pya.DBox(int(x) / scale - 0.6, int(y) / scale - 0.15,
                                              int(x) / scale + 0.6, int(y) / scale + 0.15))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def show(layer_number, fill, frame, dither):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer_number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


show(2, 0xc8c8c8, 0xc8c8c8, 0)
for index in range(len(groups)):
    show(10 + index, colours[index % len(colours)], colours[index % len(colours)], 0)
show(3, 0xfff2a8, 0x404040, 0)
show(4, 0x000000, 0x000000, 0)
show(1, 0xffffff, 0x000000, 1)

view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = 600
width = int(height * (die[2] - die[0] + 4) / (die[3] - die[1] + 4))
view.save_image(os.environ["IMAGE_FILE"], width, height)
