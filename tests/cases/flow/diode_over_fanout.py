# ----------------------------------------------------------------------------
# diode_over_fanout.py  Final database with a diode on a full net
# ----------------------------------------------------------------------------
import argparse
import sys

import odb

FANOUT_LIMIT = 8
DIODE        = "sg13g2_antennanp"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()


# ---------------------------------------------------------------- driver
# A data net with the kit's limit of 8 logic loads and no port, as the
# placement repair leaves some, so that one diode puts its driver over.
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def full(net):
    if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getBTerms():
        return False
    pins = loads(net)
    return len(pins) == FANOUT_LIMIT and all(iterm.getInst().getMaster().getType() == "CORE" for iterm in pins)


candidates = []
for net in block.getNets():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) == 1 and full(net):
        candidates.append((drivers[0].getInst().getName(), drivers[0], net))
if not candidates:
    sys.exit(f"diode_over_fanout: no net with {FANOUT_LIMIT} logic loads in {arguments.odb}")
name, driver, net = min(candidates, key=lambda candidate: candidate[0])

# ---------------------------------------------------------------- diode
# The diode stands on the driver's own site, which timing does not read.
diode = odb.dbInst.create(block, db.findMaster(DIODE), "diode_over_fanout")
diode.findITerm("A").connect(net)
x, y = driver.getInst().getLocation()
diode.setLocation(x, y)
diode.setPlacementStatus("PLACED")
odb.write_db(db, arguments.out)

pin = f"{name}/{driver.getMTerm().getName()}".replace("\\", "")
with open(arguments.out + ".expect", "w") as expect:
    expect.write(pin + "\n")
print(f"diode_over_fanout: {DIODE} on {net.getName()}, driven by {pin} with {FANOUT_LIMIT} loads")
