# ----------------------------------------------------------------------------
# place_density.py  Cell density map of the placed block
# ----------------------------------------------------------------------------
import sys

import odb

COLUMNS = 96
ROWS    = 10

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / COLUMNS
height = die.dy() / ROWS


def spread(box, grid):
    """Add the box's area to every bin that it overlaps."""
    for column in range(max(0, int((box[0] - die.xMin()) // width)), min(COLUMNS, int((box[2] - die.xMin()) // width) + 1)):
        for row in range(max(0, int((box[1] - die.yMin()) // height)), min(ROWS, int((box[3] - die.yMin()) // height) + 1)):
            x_low = max(box[0], die.xMin() + column * width)
            x_high = min(box[2], die.xMin() + (column + 1) * width)
            y_low = max(box[1], die.yMin() + row * height)
            y_high = min(box[3], die.yMin() + (row + 1) * height)
            if x_high > x_low and y_high > y_low:
                grid[row][column] += (x_high - x_low) * (y_high - y_low)


cells = [[0.0] * COLUMNS for _ in range(ROWS)]
sites = [[0.0] * COLUMNS for _ in range(ROWS)]
for row in block.getRows():
    box = row.getBBox()
    spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), sites)
central_cells = central_sites = 0.0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), cells)
    group = inst.getGroup()
    if group and group.getName() == "central":
        central_cells += box.getDX() * box.getDY()
central_region = block.findRegion("central")
for boundary in central_region.getBoundaries():
    for row in block.getRows():
        box = row.getBBox()
        x_low, x_high = max(box.xMin(), boundary.xMin()), min(box.xMax(), boundary.xMax())
        y_low, y_high = max(box.yMin(), boundary.yMin()), min(box.yMax(), boundary.yMax())
        if x_high > x_low and y_high > y_low:
            central_sites += (x_high - x_low) * (y_high - y_low)

lines = [f"Cell area over row area in bins of {width / dbu:.0f} x {height / dbu:.1f} um, top row first,"
         " one digit per bin (0 = under 10%, 9 = 90% or more, . = no rows, # = over 100%)", ""]
peak = 0.0
for row in reversed(range(ROWS)):
    text = ""
    for column in range(COLUMNS):
        if sites[row][column] <= 0:
            text += "."
            continue
        density = cells[row][column] / sites[row][column]
        peak = max(peak, density)
        text += "#" if density > 1.0 else str(min(9, int(density * 10)))
    lines.append(text)
lines.append("")
lines.append(f"peak bin density      {100 * peak:.1f}%")
lines.append(f"central fence density {100 * central_cells / central_sites:.1f}%")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
