# ----------------------------------------------------------------------------
# floorplan.py  SRAM sites, notch keep-out, rows and central fence
# ----------------------------------------------------------------------------
import re
import sys

import odb

SRAM_MASTER      = "RM_IHPSG13_2P_256x16_c2_bm_bist"
REGION_SPAN      = 576.0
NOTCH_LEFT       = 1843.2
NOTCH_RIGHT      = 2304.0
NOTCH_DEPTH      = 0.6
HALO             = 10.0
SRAM_GAP         = 30.0
CENTRAL_LEFT     = 1330.56
CENTRAL_UNITS    = re.compile(r"(u_strobe_manager|u_frame_builder|u_reg_file|u_reg_port|u_\w+_sync)\.")
ROUTING_KEEP_OUT = ("Metal1", "Metal2", "Metal3")

# The capture strip along the top edge holds each region's arbiter, about
# 27,000 um2 of scan flops and grant logic under its 576 um span, so it is
# about 75 um deep at 60% density.
CAPTURE_STRIP = 75.0

# The three left SRAMs and their gaps fill the core up to the central
# column, so its left edge cannot move. At nine slot entries the fence takes
# a second box of this width above the left SRAM keep-out, over region 2's
# logic, which keeps the central units near 60% density.
SIDE_BOX_WIDTH = 120.0

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()


def microns(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def plain_name(inst):
    return inst.getName().replace("\\", "")


die = block.getDieArea()
height = microns(die.yMax() - die.yMin())
notch_top = microns(die.yMin()) + NOTCH_DEPTH * height
central_top = microns(core.yMax()) - CAPTURE_STRIP


# ---------------------------------------------------------------- SRAM sites
def closest_packing(targets, width, lower, upper):
    """Left edges nearest their targets, in order, at least width + gap apart,
    all between lower and upper (pool adjacent violators, then clip)."""
    pitch = width + SRAM_GAP
    shifted = [target - index * pitch for index, target in enumerate(targets)]
    blocks = []
    for value in shifted:
        blocks.append([value, 1])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            right = blocks.pop()
            left = blocks[-1]
            left[0] = (left[0] * left[1] + right[0] * right[1]) / (left[1] + right[1])
            left[1] += right[1]
    fitted = []
    for value, count in blocks:
        fitted.extend([value] * count)
    last = len(targets) - 1
    fitted = [min(max(value, lower), upper - width - last * pitch) for value in fitted]
    return [value + index * pitch for index, value in enumerate(fitted)]


srams = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM_MASTER:
        continue
    region = int(re.search(r"g_region\[(\d+)\]", plain_name(inst)).group(1))
    srams[region] = inst
if sorted(srams) != list(range(8)):
    sys.exit(f"floorplan: expected SRAMs of regions 0..7, found {sorted(srams)}")

master = srams[0].getMaster()
grid = tech.getManufacturingGrid()
sram_width = microns(master.getWidth())
sides = {
    "left": ([0, 1, 2], microns(core.xMin()), CENTRAL_LEFT - HALO),
    "right": ([3, 4, 5, 6, 7], NOTCH_RIGHT + HALO, microns(core.xMax())),
}
for regions, lower, upper in sides.values():
    targets = [(region + 0.5) * REGION_SPAN - sram_width / 2 for region in regions]
    edges = closest_packing(targets, sram_width, lower, upper)

    # Snap to the manufacturing grid without breaking the gaps or the bounds.
    # The site grid would not do, because three SRAMs and two gaps fill the
    # left side to within 0.15 um.
    steps = [round(to_dbu(edge - microns(core.xMin())) / grid) for edge in edges]
    pitch_steps = -(-to_dbu(sram_width + SRAM_GAP) // grid)
    lower_steps = -(-to_dbu(lower - microns(core.xMin())) // grid)
    upper_steps = (to_dbu(upper - microns(core.xMin())) - master.getWidth()) // grid
    for index in range(len(steps)):
        floor = lower_steps if index == 0 else steps[index - 1] + pitch_steps
        steps[index] = max(steps[index], floor)
    for index in reversed(range(len(steps))):
        ceiling = upper_steps if index == len(steps) - 1 else steps[index + 1] - pitch_steps
        steps[index] = min(steps[index], ceiling)

    for region, count in zip(regions, steps):
        inst = srams[region]
        inst.setOrient("MX")
        inst.setLocation(core.xMin() + count * grid, core.yMin())
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"region {region}: SRAM x = {microns(box.xMin()):.2f} .. {microns(box.xMax()):.2f} um, "
              f"{microns(box.xMin()) + sram_width / 2 - (region + 0.5) * REGION_SPAN:+.1f} um from its span centre")

# ---------------------------------------------------------------- keep-outs
# A group of SRAMs keeps out cells from its outline plus the halo, which also
# covers the channels between neighbours.
keep_outs = [(to_dbu(NOTCH_LEFT), die.yMin(), to_dbu(NOTCH_RIGHT), to_dbu(notch_top))]
for regions, _, _ in sides.values():
    boxes = [srams[region].getBBox() for region in regions]
    keep_outs.append((min(box.xMin() for box in boxes) - to_dbu(HALO), core.yMin(),
                      max(box.xMax() for box in boxes) + to_dbu(HALO),
                      max(box.yMax() for box in boxes) + to_dbu(HALO)))

# Each keep-out is an exclusive region with no members rather than a
# placement blockage, because the global placer counts every blockage in the
# die against the central fence's free area (GPL-0302, GPL-0305).
for name, (x_low, y_low, x_high, y_high) in zip(("notch", "left_srams", "right_srams"), keep_outs):
    keep_out = odb.dbRegion_create(block, f"keep_out_{name}")
    keep_out.setRegionType("EXCLUSIVE")
    odb.dbBox_create(keep_out, max(x_low, core.xMin()), y_low, min(x_high, core.xMax()), y_high)

for name in ROUTING_KEEP_OUT:
    odb.dbObstruction_create(block, tech.findLayer(name), to_dbu(NOTCH_LEFT), die.yMin(),
                             to_dbu(NOTCH_RIGHT), to_dbu(notch_top))

# ---------------------------------------------------------------- rows
for row in list(block.getRows()):
    odb.dbRow_destroy(row)

# The Metal1 rails straddle the row edges, so a row may start no nearer the
# notch top than half a rail, or its rail would reach into the notch.
rail_half_width = to_dbu(0.22)
row_keep_outs = [(x_low, y_low, x_high, y_high + rail_half_width) for x_low, y_low, x_high, y_high in keep_outs[:1]]
row_keep_outs += keep_outs[1:]

row_count = (core.yMax() - core.yMin()) // row_height
for index in range(row_count):
    y_low = core.yMin() + index * row_height
    y_high = y_low + row_height
    blocked = sorted((x_low, x_high) for x_low, b_low, x_high, b_high in row_keep_outs
                     if b_low < y_high and b_high > y_low)
    free = []
    start = core.xMin()
    for x_low, x_high in blocked:
        if x_low > start:
            free.append((start, x_low))
        start = max(start, x_high)
    if start < core.xMax():
        free.append((start, core.xMax()))
    orient = "R0" if index % 2 == 0 else "MX"
    for part, (x_low, x_high) in enumerate(free):
        first = core.xMin() + -(-(x_low - core.xMin()) // site_width) * site_width
        count = (x_high - first) // site_width
        if count * site_width < to_dbu(HALO):
            continue
        odb.dbRow_create(block, f"ROW_{index}_{part}", site, first, y_low, orient, "HORIZONTAL",
                         count, site_width)

# ---------------------------------------------------------------- central fence
region = odb.dbRegion_create(block, "central")
region.setRegionType("EXCLUSIVE")
odb.dbBox_create(region, to_dbu(CENTRAL_LEFT), core.yMin(), to_dbu(NOTCH_LEFT), to_dbu(central_top))
left_keep_out_top = keep_outs[1][3]
odb.dbBox_create(region, to_dbu(CENTRAL_LEFT - SIDE_BOX_WIDTH), left_keep_out_top, to_dbu(CENTRAL_LEFT), to_dbu(central_top))
# The global placer places a fence's cells in the bounding box of its
# boxes, which takes in the keep-out corner under the side box. A hard
# blockage there, where no row runs, keeps them out of it.
odb.dbBlockage_create(block, to_dbu(CENTRAL_LEFT - SIDE_BOX_WIDTH), core.yMin(), to_dbu(CENTRAL_LEFT), left_keep_out_top)
group = odb.dbGroup_create(region, "central")
members = 0
for inst in block.getInsts():
    if CENTRAL_UNITS.match(plain_name(inst)):
        group.addInst(inst)
        members += 1
if not members:
    sys.exit("floorplan: no cell of the central units found")
print(f"central fence x = {CENTRAL_LEFT} .. {NOTCH_LEFT} um, y = 0 .. {central_top:.2f} um, and "
      f"x = {CENTRAL_LEFT - SIDE_BOX_WIDTH:.2f} .. {CENTRAL_LEFT} um, y = {microns(left_keep_out_top):.2f} .. {central_top:.2f} um, "
      f"{members} cells")

odb.write_db(db, target)
