# ----------------------------------------------------------------------------
# pins.py  Matrix pins in column slots, others at the foot
# ----------------------------------------------------------------------------
import re
import sys

import odb

PIN_LAYER   = "Metal2"
PIN_WIDTH   = 0.20
PIN_DEPTH   = 1.00
FOOT_LEFT   = 1330.56
FOOT_RIGHT  = 1843.2
FOOT_MARGIN = 10.0

# Every pin stands on a Metal2 track. A slot's 12 pins are six tracks apart,
# starting three tracks into the slot.
TRACK      = 0.48
SLOT       = 36.0
SLOT_START = 1.44
SLOT_PITCH = 2.88

# Left to right at the foot of the central column, with clk next to the notch
FOOT_ORDER = (
    [f"scan_in[{bit}]" for bit in range(9)]
    + [f"scan_out[{bit}]" for bit in range(9)]
    + ["test_mode", "scan_en", "reg_rst_n", "reg_clk", "reg_req", "reg_we"]
    + [f"reg_addr[{bit}]" for bit in range(6)]
    + [f"reg_wdata[{bit}]" for bit in range(16)]
    + ["reg_ack"]
    + [f"reg_rdata[{bit}]" for bit in range(16)]
    + [f"ser_data[{bit}]" for bit in range(16)]
    + ["ser_valid", "strobe", "busy", "rst_n", "clk"]
)

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
layer = db.getTech().findLayer(PIN_LAYER)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def to_dbu(value):
    return int(round(value * dbu))


def place(name, x, top):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"pins: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    half = to_dbu(PIN_WIDTH / 2)
    centre = to_dbu(x)
    if top:
        odb.dbBox_create(pin, layer, centre - half, die.yMax() - to_dbu(PIN_DEPTH), centre + half, die.yMax())
    else:
        odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + to_dbu(PIN_DEPTH))
    pin.setPlacementStatus("FIRM")
    placed.add(name)


# ---------------------------------------------------------------- matrix slots
placed = set()
columns = len([bterm for bterm in block.getBTerms() if re.fullmatch(r"mtx_valid\[\d+\]", bterm.getName())])
for column in range(columns):
    names = ([f"mtx_valid[{column}]"]
             + [f"mtx_addr[{10 * column + bit}]" for bit in range(10)]
             + [f"mtx_read[{column}]"])
    for index, name in enumerate(names):
        place(name, SLOT * column + SLOT_START + SLOT_PITCH * index, True)

# ---------------------------------------------------------------- foot of the central column
leftover = sorted(bterm.getName() for bterm in block.getBTerms()
                  if bterm.getName() not in placed and bterm.getName() not in FOOT_ORDER
                  and bterm.getSigType() not in ("POWER", "GROUND"))
if leftover:
    sys.exit(f"pins: ports without a place: {' '.join(leftover)}")

span = FOOT_RIGHT - FOOT_LEFT - 2 * FOOT_MARGIN
pitch = int(span / (len(FOOT_ORDER) - 1) / TRACK) * TRACK
start = FOOT_RIGHT - FOOT_MARGIN - pitch * (len(FOOT_ORDER) - 1)
start = round(start / TRACK) * TRACK
for index, name in enumerate(FOOT_ORDER):
    place(name, start + pitch * index, False)
print(f"{columns} matrix slots of 12 pins, {len(FOOT_ORDER)} pins from x = {start:.2f} um at a {pitch:.2f} um pitch")

odb.write_db(db, target)
