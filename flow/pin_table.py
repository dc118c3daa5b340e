# ----------------------------------------------------------------------------
# pin_table.py  Pin order table of the routed block
# ----------------------------------------------------------------------------
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# ---------------------------------------------------------------- pins by edge
rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax():
                edge, position = "top", (box.xMin() + box.xMax()) / 2
            elif box.yMin() == die.yMin():
                edge, position = "bottom", (box.xMin() + box.xMax()) / 2
            elif box.xMin() == die.xMin():
                edge, position = "left", (box.yMin() + box.yMax()) / 2
            elif box.xMax() == die.xMax():
                edge, position = "right", (box.yMin() + box.yMax()) / 2
            else:
                sys.exit(f"pin_table: {bterm.getName()} does not touch the die edge")
            rows.append((edge, position / dbu, box.getTechLayer().getName(), bterm.getName(), bterm.getIoType()))

# ---------------------------------------------------------------- table
# Order runs left to right on the top and bottom edges and bottom to top on
# the sides, counted from 1 on each edge.
edges = ["top", "bottom", "left", "right"]
rows.sort(key=lambda row: (edges.index(row[0]), row[1], row[3]))
lines = [
    f"# {block.getName()} pin order, written by flow/pin_table.py from {source}",
    "# position is the pin centre in um along its edge, from the lower left corner of the die",
    f"{'edge':<8}{'order':>6}  {'position':>10}  {'layer':<8}{'direction':<10}pin",
]
order = {}
for edge, position, layer, name, direction in rows:
    order[edge] = order.get(edge, 0) + 1
    lines.append(f"{edge:<8}{order[edge]:>6}  {position:>10.3f}  {layer:<8}{direction.lower():<10}{name}")

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print("pin_table: " + ", ".join(f"{edge} {count}" for edge, count in order.items()))
