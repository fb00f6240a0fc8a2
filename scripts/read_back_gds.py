import re
import sys

import klayout.db as db


def fail(text):
    print(f"read back: {text}")
    sys.exit(1)


def lef_size(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


# LAYOUT
# The top cell must be the level's own, with the LEF's outline, and hold
# shapes on the routing layers. A merged top also holds the tiles' cells.
gds_path, name, lef_path = sys.argv[1:4]
children = sys.argv[4:]
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} can't be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    fail(f"{gds_path} has top cells {tops}, not {name}")
top = layout.cell(name)
box = top.dbbox()
width, height = lef_size(lef_path, name)
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"{name} is {box.width():.3f} x {box.height():.3f} um in the GDS, {width:.3f} x {height:.3f} in the LEF")
drawn = [layer for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end()]
if not drawn:
    fail(f"{name} holds no shapes")
for child in children:
    count = sum(1 for instance in top.each_inst() if instance.cell.name == child)
    if layout.cell(child) is None or count == 0:
        fail(f"{name} places no {child}")
    print(f"GDS {name}: {count} x {child}")
print(f"GDS {name}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"{len(drawn)} layers with shapes, as its LEF")
