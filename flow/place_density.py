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

# Region 2's logic stands over its SRAM, between the SRAM keep-out and the
# capture strip and left of the fence's side box. Every cell there counts.
sram = next(inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and "g_region[2]" in inst.getName().replace("\\", ""))
keep_out = block.findRegion("keep_out_left_srams").getBoundaries()[0]
fence_left = min(boundary.xMin() for boundary in central_region.getBoundaries())
fence_top = max(boundary.yMax() for boundary in central_region.getBoundaries())
area_box = (sram.getBBox().xMin(), keep_out.yMax(), fence_left, fence_top)
area_cells = area_sites = region_cells = 0.0
for row in block.getRows():
    box = row.getBBox()
    x_low, x_high = max(box.xMin(), area_box[0]), min(box.xMax(), area_box[2])
    y_low, y_high = max(box.yMin(), area_box[1]), min(box.yMax(), area_box[3])
    if x_high > x_low and y_high > y_low:
        area_sites += (x_high - x_low) * (y_high - y_low)
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock() or not (area_box[0] <= box.xMin() < area_box[2] and area_box[1] <= box.yMin() < area_box[3]):
        continue
    area_cells += box.getDX() * box.getDY()
    if "g_region[2]" in inst.getName().replace("\\", ""):
        region_cells += box.getDX() * box.getDY()
lines.append(f"region 2 logic density {100 * area_cells / area_sites:.1f}% "
             f"(x = {area_box[0] / dbu:.2f} .. {area_box[2] / dbu:.2f} um, y = {area_box[1] / dbu:.2f} .. {area_box[3] / dbu:.2f} um, "
             f"{100 * region_cells / max(area_cells, 1.0):.0f}% of it region 2's own cells)")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
