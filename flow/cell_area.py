# ----------------------------------------------------------------------------
# cell_area.py  Final cell area by class and unit, height at 52%
# ----------------------------------------------------------------------------
import re
import sys

import odb

NOTCH_WIDTH   = 2304.0 - 1843.2
NOTCH_DEPTH   = 0.6
UTILIZATION   = 0.52
ASPECT        = 12.0
TOLERANCE     = 0.10
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antennanp)")
SCAN_FLOP     = re.compile(r"sg13g2_sdf")
TIE           = re.compile(r"sg13g2_tie(hi|lo)$")
BUFFER        = re.compile(r"sg13g2_(buf|dlygate)")

# Insertion names of the clock, port, repair and hold stages
CLASSES = [
    ("clock tree",     re.compile(r"(clkbuf_|clock_(trunk|level|root|central|register_delay))")),
    ("port buffers",   re.compile(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$")),
    ("repair buffers", re.compile(r"(place|wire|load_slew|fanout|rebuffer|split|max_cap|max_length)\d+$"
                                  r"|(sram_output|fanout)_buffer_\d+$")),
    ("hold buffers",   re.compile(r"hold\d+$")),
]
UNITS = [
    ("region units",    re.compile(r"g_region\[\d+\]\.")),
    ("strobe manager",  re.compile(r"u_strobe_manager\.")),
    ("frame builder",   re.compile(r"u_frame_builder\.")),
    ("register file",   re.compile(r"u_reg_file\.")),
    ("register port",   re.compile(r"u_reg_port\.")),
    ("synchronizers",   re.compile(r"u_\w*_sync\.")),
    ("no unit prefix",  re.compile(r"")),
]

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / dbu
core_width = core.dx() / dbu
inset_bottom = (core.yMin() - die.yMin()) / dbu
inset_top = (die.yMax() - core.yMax()) / dbu


# ---------------------------------------------------------------- classify
def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def cell_class(name, master):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    if SCAN_FLOP.match(master):
        return "scan flops"
    if TIE.match(master):
        return "ties"
    if BUFFER.match(master):
        return "other buffers"
    return "logic"


def unit_of(name):
    for label, pattern in UNITS:
        if pattern.match(name):
            return label


classes = {}
units = {}
macros = 0.0
physical = 0.0
flop_masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    area = master_area(master)
    if area <= 0.0:
        sys.exit(f"cell_area: {master.getName()} has no area")
    if master.isBlock():
        macros += area
        continue
    if PHYSICAL_ONLY.match(master.getName()):
        physical += area
        continue
    name = inst.getName().replace("\\", "")
    label = cell_class(name, master.getName())
    count, total = classes.get(label, (0, 0.0))
    classes[label] = (count + 1, total + area)
    if label in ("scan flops", "logic", "ties"):
        entry = units.setdefault(unit_of(name), {"scan flops": [0, 0.0], "logic": [0, 0.0], "ties": [0, 0.0]})
        entry[label][0] += 1
        entry[label][1] += area
    if label == "scan flops":
        flop_masters.add((master.getName(), round(area, 3)))
cells = sum(total for count, total in classes.values())


# ---------------------------------------------------------------- height at 52%
# The core keeps this database's insets at any height, and the notch reaches
# from the core's bottom edge to 60% of the die's height.
def room(height):
    core_outside = core_width * (height - inset_bottom - inset_top) - NOTCH_WIDTH * (NOTCH_DEPTH * height - inset_bottom)
    return UTILIZATION * core_outside - macros


per_um = UTILIZATION * (core_width - NOTCH_DEPTH * NOTCH_WIDTH)
height_needed = (cells - room(0.0)) / per_um
height_requested = width / ASPECT
height_tolerance = width / (ASPECT * (1.0 - TOLERANCE))
room_requested = room(height_requested)
room_tolerance = room(height_tolerance)


# ---------------------------------------------------------------- tables
def rule(widths):
    return "  ".join("=" * size for size in widths)


def row(values, widths):
    return "  ".join(f"{value:<{size}}" if index == 0 else f"{value:>{size}}"
                     for index, (value, size) in enumerate(zip(values, widths))).rstrip()


lines = [f"source {source}, die {width:.2f} x {die.dy() / dbu:.2f} um",
         "scan flop masters " + ", ".join(f"{name} {area} um2" for name, area in sorted(flop_masters)), ""]

widths = [30, 10, 14]
lines += [rule(widths), row(["Unit", "Scan flops", "Flops (um2)"], widths), rule(widths)]
for label, pattern in UNITS:
    if label in units:
        count, area = units[label]["scan flops"]
        lines.append(row([label, f"{count:,}", f"{area:,.0f}"], widths))
count, area = classes.get("scan flops", (0, 0.0))
lines += [row(["total", f"{count:,}", f"{area:,.0f}"], widths), rule(widths), ""]

lines += [rule(widths), row(["Class", "Cells", "Area (um2)"], widths), rule(widths)]
for label in ["scan flops", "logic", "ties", "clock tree", "port buffers", "repair buffers", "hold buffers",
              "other buffers"]:
    count, area = classes.get(label, (0, 0.0))
    lines.append(row([label, f"{count:,}", f"{area:,.0f}"], widths))
lines += [row(["standard cells without fill", f"{sum(c for c, a in classes.values()):,}", f"{cells:,.0f}"], widths),
          row(["SRAMs", "", f"{macros:,.0f}"], widths), rule(widths),
          f"fill, decap and antenna cells {physical:,.0f} um2, not counted", ""]

lines += [rule(widths), row(["Unit", "Logic cells", "Logic (um2)"], widths), rule(widths)]
for label, pattern in UNITS:
    if label in units:
        count, area = units[label]["logic"]
        lines.append(row([label, f"{count:,}", f"{area:,.0f}"], widths))
lines += [rule(widths), ""]

widths = [44, 12]
lines += [rule(widths), row(["Height at 52%", "Figure"], widths), rule(widths),
          row(["height needed (um)", f"{height_needed:.2f}"], widths),
          row(["aspect at that height", f"{width / height_needed:.2f} to 1"], widths),
          row([f"height at {ASPECT:.0f} to 1 (um)", f"{height_requested:.2f}"], widths),
          row([f"cell room at {height_requested:.2f} um (um2)", f"{room_requested:,.0f}"], widths),
          row([f"height at {ASPECT * (1.0 - TOLERANCE):.1f} to 1 (um)", f"{height_tolerance:.2f}"], widths),
          row([f"cell room at {height_tolerance:.2f} um (um2)", f"{room_tolerance:,.0f}"], widths),
          rule(widths)]

text = "\n".join(lines) + "\n"
with open(target, "w") as handle:
    handle.write(text)
print(text, end="")
