import re
import sys

import klayout.db as db


def fail(text):
    print(f"VIEWS READ FAIL: {text}")
    sys.exit(1)


gds_path, def_path = sys.argv[1:3]

# design name, die and rows from the DEF
design = None
units = None
die = None
rows = []
with open(def_path) as lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        if match := re.match(r"DESIGN (\S+) ;", line):
            design = match.group(1)
        elif match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
            units = int(match.group(1))
        elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
            die = [int(value) for value in match.groups()]
        elif match := re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", line):
            rows.append([int(value) for value in match.groups()])
if not (design and units and die and rows):
    fail(f"{def_path} lacks a design name, units, die or rows")
die = db.DBox(*[value / units for value in die])
heights = sorted({row[1] for row in rows})
row_pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
core = db.DBox(min(row[0] for row in rows) / units, heights[0] / units,
               max(row[0] + row[2] * row[3] for row in rows) / units, (heights[-1] + row_pitch) / units)

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"the GDS has the top cells {tops}, not {design}")
box = layout.top_cell().dbbox()
print(f"read back srs.gds: top cell {design}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"die {die.width():.3f} x {die.height():.3f} um, core {core.width():.3f} x {core.height():.3f} um")

# the layout lies within the die and covers at least the rows
tolerance = 0.001
if not box.inside(die.enlarged(tolerance, tolerance)):
    fail("the GDS reaches outside the die")
if not core.inside(box.enlarged(tolerance, tolerance)):
    fail("the GDS does not cover the core")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"empty cells: {' '.join(empty) if empty else 'none'}")
print("VIEWS READ PASS")
