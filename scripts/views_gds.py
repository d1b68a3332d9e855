# ============================================================================
# views_gds.py : GDS read back, top cell and outline
# ============================================================================

import re
import sys

import klayout.db as db

level, gds, lef = sys.argv[1:4]
inside = sys.argv[4:]
key = f"views {level} gds"


def fail(text):
    print(f"FAIL {key}: {text}")
    sys.exit(1)


try:
    layout = db.Layout()
    layout.read(gds)
except Exception as error:
    fail(f"{gds} can't be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells are {tops}, not [{level}]")
top = layout.cell(level)

# The outline must match the abstract's size, with the origin at 0, 0
with open(lef) as file:
    size = re.search(rf"MACRO {level}\b.*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", file.read(), re.S)
if not size:
    fail(f"no SIZE of {level} in {lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"outline {box} differs from the LEF's {width} x {height} um")

# Cells that the top must place, the tile with its layout merged
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
for name in inside:
    wanted, _, shapes = name.partition(":")
    if wanted not in counts:
        fail(f"no instance of {wanted} in {level}")
    if shapes == "drawn" and layout.cell(wanted).bbox().empty():
        fail(f"{wanted} is placed but holds no layout")

placed = ", ".join(f"{counts[name.partition(':')[0]]} {name.partition(':')[0]}" for name in inside)
print(f"PASS {key}: top cell {level}, {box.width():.3f} x {box.height():.3f} um" + (f", {placed}" if placed else ""))
