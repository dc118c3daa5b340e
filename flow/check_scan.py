# ----------------------------------------------------------------------------
# check_scan.py  Scan chains of a database against their listing
# ----------------------------------------------------------------------------
import json
import sys

import odb

database, listing = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
chains = json.load(open(listing))["chains"]
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}


def through_buffers(net):
    """The flop scan inputs and ports that a net reaches through buffers,
    the hold and repair cells of later stages."""
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                reached.append((iterm.getInst().getName().replace("\\", ""), iterm.getMTerm().getName()))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append((bterm.getName(), "port"))
    return reached


failures = []
for chain in chains:
    start = block.findBTerm(chain["scan_in"]).getNet()
    previous = ("input", start)
    steps = [start] + [instances[name].findITerm("Q").getNet() for name in chain["flops"]]
    targets = [(name, "SCD") for name in chain["flops"]] + [(chain["scan_out"], "port")]
    for net, target in zip(steps, targets):
        if target not in through_buffers(net):
            failures.append(f"chain {chain['chain']}: {target[0]} {target[1]} is not reached")
            break
    for name in chain["flops"]:
        enable = instances[name].findITerm("SCE").getNet()
        if enable is None:
            failures.append(f"chain {chain['chain']}: {name} has no scan enable")
    print(f"chain {chain['chain']}: {chain['length']} flops checked")

for failure in failures[:20]:
    print(failure)
if failures:
    sys.exit(f"check_scan: {len(failures)} failures")
print("check_scan: PASS")
