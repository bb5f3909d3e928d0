# Run with KLayout's Python: drc_windows.py START.def FINAL.def NETS.txt DRC_FOLDER...
# Lists the DRC windows that the changed nets' wires cross, old and new, and
# which of them the sign-off runs' drc folders checked. Exits 1 while any
# crossed window is left unchecked.
import glob
import math
import re
import sys

import klayout.db as db

if len(sys.argv) < 5:
    sys.exit("usage: drc_windows.py START.def FINAL.def NETS.txt DRC_FOLDER...")
start_def, final_def, nets_file = sys.argv[1:4]
folders = sys.argv[4:]
nets = set(open(nets_file).read().split())
if not nets:
    sys.exit(f"drc windows: no net in {nets_file}")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    points = {}
    for entry in section.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        if net not in nets:
            continue
        found = []
        for route in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            coordinates = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coordinates.append(last)
            for a, b in zip(coordinates, coordinates[1:] or coordinates):
                found.append((a, b))
        points[net] = [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units)) for a, b in found]
    return width, height, points


width, height, old = read_def(start_def)
_, _, new = read_def(final_def)
columns = math.ceil(width / 10)
rows = math.ceil(height / 10)
pitch_x = width / columns
pitch_y = height / rows

missing = nets - set(new)
if missing:
    sys.exit(f"drc windows: {len(missing)} changed nets have no wires in {final_def}: {' '.join(sorted(missing))}")

crossed = set()
for segments in list(old.values()) + list(new.values()):
    for (x0, y0), (x1, y1) in segments:
        for column in range(int(min(x0, x1) // pitch_x), int(max(x0, x1) // pitch_x) + 1):
            for row in range(int(min(y0, y1) // pitch_y), int(max(y0, y1) // pitch_y) + 1):
                crossed.add((min(column, columns - 1), min(row, rows - 1)))


# a window's place from the centre of its small shapes, which it keeps whole
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            if shape.width() < 2 and shape.height() < 2:
                box += shape
            shapes.next()
    if box.empty():
        sys.exit(f"drc windows: no shape in {path}")
    return int(box.center().x // pitch_x), int(box.center().y // pitch_y)


checked = set()
for folder in folders:
    files = glob.glob(f"{folder}/window*.gds")
    if not files:
        sys.exit(f"drc windows: no window in {folder}")
    drawn = {window_of(path) for path in files}
    print(f"{folder}: {len(drawn)} windows, {len(drawn & crossed)} of them crossed by the change:",
          " ".join(f"{c},{r}" for c, r in sorted(drawn & crossed)))
    checked |= drawn

left = crossed - checked
print(f"windows of {pitch_x:.3f} x {pitch_y:.3f} um, {columns} x {rows}; changed nets {len(nets)}")
print(f"crossed {len(crossed)}, checked {len(crossed & checked)}, left {len(left)}:",
      " ".join(f"{c},{r}" for c, r in sorted(left)))
sys.exit(1 if left else 0)
