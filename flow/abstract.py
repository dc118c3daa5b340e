# ----------------------------------------------------------------------------
# abstract.py  LEF abstract of the routed block
# ----------------------------------------------------------------------------
import sys

import odb

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_line(box):
    return "        RECT  " + " ".join(microns(value) for value in box) + " ;"


def subtract(boxes, hole):
    pieces = []
    for box in boxes:
        if hole[0] >= box[2] or hole[2] <= box[0] or hole[1] >= box[3] or hole[3] <= box[1]:
            pieces.append(box)
            continue
        if hole[0] > box[0]:
            pieces.append((box[0], box[1], hole[0], box[3]))
        if hole[2] < box[2]:
            pieces.append((hole[2], box[1], box[2], box[3]))
        left, right = max(box[0], hole[0]), min(box[2], hole[2])
        if hole[1] > box[1]:
            pieces.append((left, box[1], right, hole[1]))
        if hole[3] < box[3]:
            pieces.append((left, hole[3], right, box[3]))
    return pieces


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ---------------------------------------------------------------- signal pins
signal_pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    signal_pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)

# ---------------------------------------------------------------- supply pins
# Every TopMetal1 shape of a supply net is part of its pin, via landings
# included, so the abstract covers the metal that the GDS holds.
supply_pins = {}
for net in block.getNets():
    if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
        continue
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer().getName() == SUPPLY_LAYER:
                        shapes.append((part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
            elif box.getTechLayer().getName() == SUPPLY_LAYER:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    straps = [shape for shape in shapes if shape[3] - shape[1] > shape[2] - shape[0]]
    shapes = [shape for shape in set(shapes)
              if shape in straps or not any(inside(shape, strap) for strap in straps)]
    if shapes:
        supply_pins[net.getName()] = (net.getSigType(), sorted(shapes))

# ---------------------------------------------------------------- obstructions
# Each layer is obstructed over the die, except where the database keeps it
# out (the notch on Metal1 to Metal3, which the PLL uses) and around the
# pins, which are cut free by the layer's spacing so that the chip can reach
# them on their own layer.
keep_out = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    keep_out.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

pin_shapes = {}
for _, _, shapes in signal_pins.values():
    for layer, box in shapes:
        pin_shapes.setdefault(layer, []).append(box)
for _, shapes in supply_pins.values():
    pin_shapes.setdefault(SUPPLY_LAYER, []).extend(shapes)

obstructions = {}
for layer in BLOCK_LAYERS:
    spacing = tech.findLayer(layer).getSpacing()
    boxes = [die_box]
    for hole in keep_out.get(layer, []):
        boxes = subtract(boxes, hole)
    for pin in pin_shapes.get(layer, []):
        boxes = subtract(boxes, grown(pin, spacing))
    obstructions[layer] = sorted(boxes)

# ---------------------------------------------------------------- LEF
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"    DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(die_box[2] - die_box[0])} BY {microns(die_box[3] - die_box[1])} ;",
]
for name in sorted(signal_pins):
    direction, use, shapes = signal_pins[name]
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer, box in shapes:
        lines += [f"      LAYER {layer} ;", rect_line(box)]
    lines += ["    END", f"  END {name}"]
for name in sorted(supply_pins):
    use, shapes = supply_pins[name]
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
    lines += [rect_line(box) for box in shapes]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer in BLOCK_LAYERS:
    lines.append(f"      LAYER {layer} ;")
    lines += [rect_line(box) for box in obstructions[layer]]
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"abstract: {len(signal_pins)} signal pins, "
      + ", ".join(f"{name} {len(shapes)} shapes" for name, (_, shapes) in sorted(supply_pins.items()))
      + ", obstructions " + ", ".join(f"{layer} {len(obstructions[layer])}" for layer in BLOCK_LAYERS))
