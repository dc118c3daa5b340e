# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains stitched by placed location
# ----------------------------------------------------------------------------
import json
import re
import sys

import odb

CORE_CHAINS    = 8
REGISTER_CHAIN = 8
STRIPE_WIDTH   = 30.0
PORT_BUFFER    = "sg13g2_buf_2"
FIRST_STAGE    = re.compile(r"sync\.stage1_q")

source, target, listing = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
central = block.findGroup("central")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# ---------------------------------------------------------------- registers by clock
# Flops on the reg_clk port net form chain 8. Every other scan flop hangs on
# clk, directly or behind a clock gate.
register_clock = block.findBTerm("reg_clk").getNet()
core_flops = []
register_flops = []
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    if inst.findITerm("CLK").getNet() == register_clock:
        register_flops.append(inst)
    else:
        core_flops.append(inst)
print(f"scan flops: {len(core_flops)} on clk, {len(register_flops)} on reg_clk")


# ---------------------------------------------------------------- order by location
def serpentine(flops):
    """Vertical stripes about 30 um wide, up one stripe and down the next,
    an even number of them, so a chain starts and ends at the bottom."""
    xs = [centre(inst)[0] for inst in flops]
    low, high = min(xs), max(xs) + 1e-3
    stripes = max(2, 2 * round((high - low) / STRIPE_WIDTH / 2))
    width = (high - low) / stripes
    buckets = [[] for _ in range(stripes)]
    for inst, x in zip(flops, xs):
        buckets[min(int((x - low) / width), stripes - 1)].append(inst)
    ordered = []
    for index, bucket in enumerate(buckets):
        bucket.sort(key=lambda inst: centre(inst)[1], reverse=bool(index % 2))
        ordered.extend(bucket)
    return ordered


def keep_synchronizers_whole(chain):
    """A synchronizer's second stage follows its first, so no chain ends on
    a first stage and a first stage feeds no other flop."""
    members = set(inst.getName() for inst in chain)
    for first in [inst for inst in chain if FIRST_STAGE.search(plain_name(inst))]:
        output = first.findITerm("Q").getNet()
        second = [iterm.getInst() for iterm in output.getITerms()
                  if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in members]
        if len(second) != 1:
            sys.exit(f"scan: first stage {plain_name(first)} has no second stage in its chain")
        chain.remove(second[0])
        chain.insert(chain.index(first) + 1, second[0])
    return chain


core_flops.sort(key=lambda inst: centre(inst)[0])
chains = []
for index in range(CORE_CHAINS):
    part = core_flops[index * len(core_flops) // CORE_CHAINS:(index + 1) * len(core_flops) // CORE_CHAINS]
    chains.append(("clk", keep_synchronizers_whole(serpentine(part))))
chains.append(("reg_clk", keep_synchronizers_whole(serpentine(register_flops))))

# ---------------------------------------------------------------- port buffers
buffer_master = db.findMaster(PORT_BUFFER)


def port_buffer(name, bterm, input_net, output_net):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("X").connect(output_net)
    box = bterm.getBBox()
    inst.setLocation((box.xMin() + box.xMax()) // 2, 5 * dbu)
    inst.setPlacementStatus("PLACED")
    central.addInst(inst)
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


# ---------------------------------------------------------------- stitch
records = []
for index, (clock, chain) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    # scan_in port, its buffer, first flop
    chain_input = new_net(f"scan_chain_{index}_in")
    port_buffer(f"scan_in_buffer_{index}", scan_in, scan_in.getNet(), chain_input)
    previous = chain_input
    for inst in chain:
        data = inst.findITerm("SCD")
        data.disconnect()
        data.connect(previous)
        output = inst.findITerm("Q").getNet()
        if output is None:
            output = new_net(f"scan_chain_{index}_{plain_name(inst)}_q")
            inst.findITerm("Q").connect(output)
        previous = output

    # The RTL ties scan_out low. The tie cell goes and a buffer drives the
    # port from the last flop.
    port_net = scan_out.getNet()
    tie = driver_of(port_net)
    if tie is not None:
        tie_inst = tie.getInst()
        if not tie_inst.getMaster().getName().startswith("sg13g2_tie"):
            sys.exit(f"scan: scan_out[{index}] is driven by {plain_name(tie_inst)}, not a tie cell")
        tie.disconnect()
        odb.dbInst_destroy(tie_inst)
    port_buffer(f"scan_out_buffer_{index}", scan_out, previous, port_net)

    records.append({
        "chain": index,
        "clock": clock,
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "length": len(chain),
        "flops": [plain_name(inst) for inst in chain],
    })
    first_x, first_y = centre(chain[0])
    last_x, last_y = centre(chain[-1])
    print(f"chain {index}: {clock}, {len(chain)} flops, first at ({first_x:.0f}, {first_y:.0f}) um, "
          f"last {plain_name(chain[-1])} at ({last_x:.0f}, {last_y:.0f}) um")

# ---------------------------------------------------------------- checks
# Every scan enable must trace back to scan_en through buffers only.
scan_enable = block.findBTerm("scan_en").getNet()
stray = []
for clock, chain in chains:
    for inst in chain:
        net = inst.findITerm("SCE").getNet()
        for _ in range(32):
            if net is None or net == scan_enable:
                break
            driver = driver_of(net)
            if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf"):
                net = None
                break
            net = driver.getInst().findITerm("A").getNet()
        if net != scan_enable:
            stray.append(plain_name(inst))
if stray:
    sys.exit(f"scan: {len(stray)} scan enables do not reach scan_en, first {stray[0]}")

for clock, chain in chains:
    if FIRST_STAGE.search(plain_name(chain[-1])):
        sys.exit(f"scan: a chain ends on the first stage {plain_name(chain[-1])}")

with open(listing, "w") as handle:
    json.dump({"design": block.getName(), "scan_enable": "scan_en", "test_mode": "test_mode",
               "shift_value": {"scan_en": 1, "test_mode": 1}, "chains": records}, handle, indent=1)
odb.write_db(db, target)
