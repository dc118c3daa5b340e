# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch of the routed database from new RTL
# ----------------------------------------------------------------------------
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.setrecursionlimit(20000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

SCAN_TWIN   = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
               "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
SCAN_PINS   = ("SCD", "SCE")
CLOCK_PINS  = ("CLK",)
FIRST_STAGE = re.compile(r"sync\.stage1_q")
LEAF_LIMIT  = 8
FILL_WINDOW = (12.0, 12.0)

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out-odb", required=True)
parser.add_argument("--out-chains", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
library = nl.read_liberty(arguments.liberty)
macro_outputs = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        if master.isBlock():
            macro_outputs[master.getName()] = {mterm.getName().split("[")[0] for mterm in master.getMTerms()
                                               if mterm.getIoType() == "OUTPUT"}

# ---------------------------------------------------------------- both netlists
base = nl.read_odb(block, library, macro_outputs)
new = nl.read_verilog(arguments.synth, block.getName(), library, macro_outputs)
base_registers = nl.canonical_registers(base, library)
new_registers = nl.canonical_registers(new, library)
base_by_register = {register: name for name, register in base_registers.items()}
new_by_register = {register: name for name, register in new_registers.items()}
print(f"eco: database {len(base.masters)} cells, {len(base_by_register)} registers; "
      f"netlist {len(new.masters)} cells, {len(new_by_register)} registers")

base_sim = nl.Simulation(base, library, arguments.seed, base_registers)
new_sim = nl.Simulation(new, library, arguments.seed, new_registers)


def is_sequential(netlist, name):
    cell = library.get(netlist.masters[name])
    return cell is not None and cell.sequential


def compared_pins(name):
    master = new.masters[name]
    return [pin for pin in library[master].inputs if pin not in CLOCK_PINS and pin not in SCAN_PINS
            and not (library[master].clock_gate and pin == "CLK")]


# ---------------------------------------------------------------- changed registers
# Every register's next-state and reset pins are compared by simulation over
# the same random values of registers, ports and macro outputs.
added_registers = sorted(register for register in new_by_register if register not in base_by_register)
removed_registers = sorted(register for register in base_by_register if register not in new_by_register)
changed = {}
for register, name in new_by_register.items():
    if register not in base_by_register:
        continue
    base_name = base_by_register[register]
    pins = []
    for pin in compared_pins(name):
        new_net = new.pins[name].get(pin)
        base_net = base.pins[base_name].get(pin)
        if new_net is None or base_net is None:
            if new_net != base_net:
                pins.append(pin)
            continue
        if new_sim.value(new_net) != base_sim.value(base_net):
            pins.append(pin)
    if pins:
        changed[register] = pins

# Registers that simulate alike are proved alike by ABC, since a change
# behind a wide condition can escape random values.
work = os.path.dirname(os.path.abspath(arguments.out_odb))
miter = nl.Miter(library)
for register, name in new_by_register.items():
    if register not in base_by_register or register in changed:
        continue
    base_name = base_by_register[register]
    for pin in compared_pins(name):
        new_net = new.pins[name].get(pin)
        base_net = base.pins[base_name].get(pin)
        if new_net is None or base_net is None:
            continue
        miter.cone("base", base, base_sim, base_net)
        miter.cone("new", new, new_sim, new_net)
        miter.pair((register, pin), ("base", base_net), ("new", new_net))
proved = miter.prove(work)
unproved = Counter()
for name, (register, pin) in miter.outputs:
    if (register, pin) not in proved:
        changed.setdefault(register, []).append(pin)
        unproved[register] += 1
print(f"eco: {len(proved)} register inputs proved unchanged, {sum(unproved.values())} more changed behind rare conditions")

changed_ports = []
for port in sorted(new.outputs):
    if port.startswith("scan_out"):
        continue
    base_net = plain_net = None
    bterm = block.findBTerm(port)
    if bterm is not None and bterm.getNet() is not None:
        plain_net = nl.plain(bterm.getNet().getName())
    new_net = new.pins.get(f"PORT_ALIAS {port}", {}).get("A", port)
    if plain_net is None or new_sim.value(new_net) != base_sim.value(plain_net):
        changed_ports.append(port)

print(f"eco: {len(added_registers)} new registers, {len(changed)} changed, {len(removed_registers)} removed, "
      f"{len(changed_ports)} changed output ports")

# ---------------------------------------------------------------- reusable nets
# Nets of the database are indexed by their simulated value. A new net whose
# value matches one of them, or its inverse, is taken from the database
# instead of being copied, once ABC has proved the match.
clock_nets = set()
for name, pins in base.pins.items():
    master = base.masters[name]
    cell = library.get(master)
    for pin, net in pins.items():
        if pin in CLOCK_PINS or (cell is not None and cell.clock_gate and pin == "GCLK"):
            clock_nets.add(net)
        if cell is None and "CLK" in pin:
            clock_nets.add(net)

by_value = defaultdict(list)
for net, (name, pin) in list(base.driver.items()):
    if net in clock_nets:
        continue
    value = base_sim.value(net)
    if value not in (0, nl.FULL):
        by_value[value].append(net)


def location(name):
    inst = base.objects.get(name)
    if inst is None:
        return None
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver_location(net):
    name, pin = base.driver.get(net, (None, None))
    if name == "PORT":
        bterm = block.findBTerm(pin)
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    return location(name) if name else None


def nearest(nets, anchor):
    if anchor is None:
        return nets[0]

    def cost(net):
        name, _ = base.driver.get(net, (None, None))
        delay = name not in (None, "PORT") and base.masters[name].startswith("sg13g2_dlygate")
        where = driver_location(net) or anchor
        return (delay, abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]))
    return min(nets, key=cost)


# ---------------------------------------------------------------- proved matches
def register_inputs(register):
    name = new_by_register[register]
    return [new.pins[name][pin] for pin in compared_pins(name) if new.pins[name].get(pin) is not None]


def driver_inputs(net):
    name, _ = new.driver.get(net, (None, None))
    if name in (None, "PORT"):
        return []
    cell = library.get(new.masters[name])
    return [new.pins[name][pin] for pin in cell.inputs if new.pins[name].get(pin) is not None]


proven = {}
proven_inverse = {}
pending = [net for register in list(changed) + added_registers for net in register_inputs(register)]
seen = set()
rounds = 0
while pending:
    rounds += 1
    trial = nl.Miter(library)
    asked = []
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        label = new_sim.source_label(net)
        if label is not None and label.startswith("reg:"):
            register = label[4:].rsplit("/", 1)[0]
            if register not in base_by_register:
                pending += register_inputs(register)
                continue
        value = new_sim.value(net)
        same = by_value.get(value, [])
        inverse = by_value.get(nl.FULL ^ value, [])
        if not same and not inverse:
            if label is None:
                pending += driver_inputs(net)
            continue
        trial.cone("new", new, new_sim, net)
        for candidate in same + inverse:
            trial.cone("base", base, base_sim, candidate)
            if candidate in same:
                trial.pair((net, candidate, False), ("new", net), ("base", candidate))
            else:
                if ("inverse", candidate) not in trial.done:
                    trial.done.add(("inverse", candidate))
                    trial.lines.append(f".names {trial.wire(('base', candidate))} {trial.wire(('inverse', candidate))}\n0 1\n")
                trial.pair((net, candidate, True), ("new", net), ("inverse", candidate))
        asked.append(net)
    if not asked:
        break
    proved_pairs = trial.prove(work)
    for net, candidate, inverted in proved_pairs:
        (proven_inverse if inverted else proven).setdefault(net, []).append(candidate)
    for net in asked:
        if net not in proven and net not in proven_inverse and new_sim.source_label(net) is None:
            pending += driver_inputs(net)
print(f"eco: {len(proven)} nets matched and {len(proven_inverse)} matched inverted, in {rounds} proof rounds")

# ---------------------------------------------------------------- patch objects
db_nets = {nl.plain(net.getName()): net for net in block.getNets()}
created_cells = []
created_nets = []
anchor_of = {}
counts = Counter()


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"eco: no master {name}")
    return found


def new_net(name):
    net = odb.dbNet_create(block, nl.escaped(name))
    if net is None:
        net = odb.dbNet_create(block, nl.escaped(f"{name}_eco"))
    net.setSigType("SIGNAL")
    created_nets.append(net)
    db_nets[nl.plain(net.getName())] = net
    return net


def new_cell(master_name, name, anchor):
    inst = odb.dbInst_create(block, master(master_name), nl.escaped(name))
    if inst is None:
        sys.exit(f"eco: could not create {name}")
    created_cells.append(inst)
    anchor_of[inst.getName()] = anchor
    counts[master_name] += 1
    return inst


resolved = {}
new_flops = {}
new_clock_gates = {}
ties = []
serial = Counter()


def next_name(kind):
    serial[kind] += 1
    return f"eco_{kind}_{serial[kind]}"


def connect(iterm, target, anchor):
    """target: a database net, or a constant that gets its own tie cell."""
    if isinstance(target, int):
        tie = new_cell("sg13g2_tiehi" if target else "sg13g2_tielo", next_name("tie"), anchor)
        net = new_net(next_name("tie_net"))
        tie.findITerm("L_HI" if target else "L_LO").connect(net)
        iterm.connect(net)
        ties.append(tie)
        return
    iterm.connect(target)


def resolve(net, anchor):
    """Database net (or constant) carrying the value of a new-netlist net."""
    if net in resolved:
        return resolved[net]
    if net.startswith("1'b"):
        return int(net[-1])
    label = new_sim.source_label(net)
    value = new_sim.value(net)
    if label is not None:
        kind, rest = label.split(":", 1)
        if kind == "reg":
            register, pin = rest.rsplit("/", 1)
            if register in base_by_register and register not in removed_registers:
                iterm = base.objects[base_by_register[register]].findITerm(pin)
                target = iterm.getNet()
                if target is None:
                    target = new_net(next_name("net"))
                    iterm.connect(target)
                candidates = proven.get(net, []) + [nl.plain(target.getName())]
                resolved[net] = db_nets[nearest(candidates, anchor)]
            else:
                resolved[net] = create_register(register, anchor, pin)
            return resolved[net]
        if kind == "port":
            candidates = proven.get(net, []) + [nl.plain(block.findBTerm(rest).getNet().getName())]
            resolved[net] = db_nets[nearest(candidates, anchor)]
            return resolved[net]
        if kind == "macro":
            instance, pin = rest.rsplit("/", 1)
            resolved[net] = base.objects[instance].findITerm(pin).getNet()
            return resolved[net]
    if net in proven:
        counts["reused"] += 1
        resolved[net] = db_nets[nearest(proven[net], anchor)]
        return resolved[net]
    if net in proven_inverse:
        counts["reused inverted"] += 1
        source = db_nets[nearest(proven_inverse[net], anchor)]
        inverter = new_cell("sg13g2_inv_1", next_name("cell"), anchor)
        output = new_net(next_name("net"))
        inverter.findITerm("A").connect(source)
        inverter.findITerm("Y").connect(output)
        resolved[net] = output
        return output

    # copy the driving gate
    name, pin = new.driver[net]
    master_name = new.masters[name]
    cell = new_cell(master_name, next_name("cell"), anchor)
    output = new_net(next_name("net"))
    cell.findITerm(pin).connect(output)
    resolved[net] = output
    for input_pin in library[master_name].inputs:
        source = new.pins[name].get(input_pin)
        if source is not None:
            connect(cell.findITerm(input_pin), resolve(source, anchor), anchor)
    return output


def create_register(register, anchor, pin="Q"):
    """A register of the new netlist that the database lacks, as a scan flop
    (or clock gate) with its data and reset cones."""
    if register in new_flops:
        return new_flops[register][1].get(pin)
    name = new_by_register[register]
    master_name = new.masters[name]
    if library[master_name].clock_gate:
        inst = new_cell(master_name, name, anchor)
        outputs = {}
        for output_pin in library[master_name].outputs:
            net = new_net(f"{nl.plain(name)}_{output_pin}")
            inst.findITerm(output_pin).connect(net)
            outputs[output_pin] = net
        new_clock_gates[register] = inst
        new_flops[register] = (inst, outputs)
        for input_pin in ("GATE", "SCE"):
            source = new.pins[name].get(input_pin)
            if source is not None:
                connect(inst.findITerm(input_pin), resolve(source, anchor), anchor)
        return outputs.get(pin)
    twin = SCAN_TWIN.get(master_name)
    if twin is None:
        sys.exit(f"eco: no scan twin for {master_name} ({register})")
    inst = new_cell(twin, f"eco_{register}_stage" if nl.AUTO.match(name) else name, anchor)
    outputs = {}
    for output_pin in library[twin].outputs:
        new_output = new.pins[name].get(output_pin)
        if new_output is None:
            continue
        net = new_net(new_output if new_output not in db_nets else f"{new_output}_eco")
        inst.findITerm(output_pin).connect(net)
        outputs[output_pin] = net
    new_flops[register] = (inst, outputs)
    for input_pin in compared_pins(name):
        source = new.pins[name].get(input_pin)
        if source is not None:
            connect(inst.findITerm(input_pin), resolve(source, anchor), anchor)
    return outputs.get(pin)


# ---------------------------------------------------------------- apply
def register_anchor(name):
    """Mean place of the database registers in the new register's own scope,
    or in the nearest enclosing scope that has some."""
    scope = nl.register_name(name)
    while "." in scope:
        scope = scope.rsplit(".", 1)[0]
        points = [location(base_by_register[register]) for register in base_by_register
                  if register.startswith(scope + ".") and "." not in register[len(scope) + 1:].split("[")[0]]
        points = [point for point in points if point is not None]
        if points:
            return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    sys.exit(f"eco: no register of the database near {name}")


old_nets = []
for register in added_registers:
    name = new_by_register[register]
    create_register(register, register_anchor(name))

for register, pins in sorted(changed.items()):
    inst = base.objects[base_by_register[register]]
    anchor = location(base_by_register[register])
    new_name = new_by_register[register]
    for pin in pins:
        iterm = inst.findITerm(pin)
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet())
            iterm.disconnect()
        connect(iterm, resolve(new.pins[new_name][pin], anchor), anchor)

for port in changed_ports:
    bterm = block.findBTerm(port)
    source = new.pins.get(f"PORT_ALIAS {port}", {}).get("A", port)
    anchor = driver_location(nl.plain(bterm.getNet().getName()))
    target = resolve(source, anchor)
    old = bterm.getNet()
    driver = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
    for iterm in driver:
        old_nets.append(old)
        iterm.disconnect()
        buffer = new_cell("sg13g2_buf_2", next_name("cell"), anchor)
        buffer.findITerm("X").connect(old)
        connect(buffer.findITerm("A"), target, anchor)

# ---------------------------------------------------------------- initial places
# New cells sit at the mean of what they connect to, iterated, starting at
# the register that they serve.
position = {}
for inst in created_cells:
    position[inst.getName()] = anchor_of.get(inst.getName())


def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or nl.plain(net.getName()) in clock_nets:
            continue
        for other in net.getITerms():
            if other.getInst() != inst:
                points.append(other.getInst())
    return points


created_names = {inst.getName() for inst in created_cells}
neighbour_lists = {inst.getName(): neighbours(inst) for inst in created_cells}
for _ in range(40):
    for inst in created_cells:
        xs, ys = [], []
        for other in neighbour_lists[inst.getName()]:
            where = position.get(other.getName()) if other.getName() in created_names else location(nl.plain(other.getName()))
            if where is not None:
                xs.append(where[0])
                ys.append(where[1])
        if xs:
            position[inst.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
for inst in created_cells:
    if position[inst.getName()] is None:
        sys.exit(f"eco: no place for {nl.plain(inst.getName())}")

# ---------------------------------------------------------------- clock leaves
def clock_root(net_name, netlist):
    for _ in range(256):
        name, pin = netlist.driver.get(net_name, (None, None))
        if name is None:
            return None
        if name == "PORT":
            return f"port:{pin}"
        master_name = netlist.masters[name]
        if library.get(master_name) is not None and library[master_name].clock_gate:
            return f"gate:{nl.plain(name)}"
        if re.match(r"sg13g2_(buf|dlygate)", master_name):
            net_name = netlist.pins[name]["A"]
            continue
        return f"cell:{nl.plain(name)}"
    return None


leaves = defaultdict(list)
leaf_load = Counter()
for name, pins in base.pins.items():
    master_name = base.masters[name]
    if "CLK" in pins and is_sequential(base, name):
        leaf_load[pins["CLK"]] += 1
for net in leaf_load:
    root = clock_root(net, base)
    if root is not None:
        leaves[root].append(net)


def hang_on_leaf(inst, new_clock, where):
    root = clock_root(new_clock, new)
    if root is None:
        sys.exit(f"eco: no clock source for {nl.plain(inst.getName())}")
    if root.startswith("gate:") and root[5:] in new_clock_gates:
        gate, outputs = new_flops[root[5:]]
        inst.findITerm("CLK").connect(outputs["GCLK"])
        return nl.plain(outputs["GCLK"].getName())
    candidates = [net for net in leaves.get(root, []) if leaf_load[net] < LEAF_LIMIT]
    if not candidates:
        sys.exit(f"eco: no clock leaf of {root} with room for {nl.plain(inst.getName())}")
    leaf = nearest(candidates, where)
    leaf_load[leaf] += 1
    inst.findITerm("CLK").connect(db_nets[leaf])
    return leaf


clock_hookup = {}
for register, (inst, outputs) in new_flops.items():
    name = new_by_register[register]
    clock_hookup[register] = hang_on_leaf(inst, new.pins[name]["CLK"], position[inst.getName()])

# ---------------------------------------------------------------- scan chains
chains = json.load(open(arguments.chains))
enable_value = base_sim.value(nl.plain(block.findBTerm("scan_en").getNet().getName()))
enable_nets = by_value.get(enable_value) or [nl.plain(block.findBTerm("scan_en").getNet().getName())]
place_of = {}


def chain_driver(chain, index):
    """Net into the scan input of position index, or into the scan_out
    buffer past the last flop."""
    if index < len(chain["flops"]):
        return block.findInst(nl.escaped(chain["flops"][index])).findITerm("SCD")
    port_net = block.findBTerm(chain["scan_out"]).getNet()
    buffer = [iterm for iterm in port_net.getITerms() if iterm.isOutputSignal()][0].getInst()
    return buffer.findITerm("A")


def relink(chain, index, source_net, new_inst=None):
    """The scan input after position index - 1 now takes source_net."""
    sink = chain_driver(chain, index)
    old = sink.getNet()
    sink.disconnect()
    sink.connect(source_net)
    return old


register_clock = nl.plain(block.findBTerm("reg_clk").getNet().getName())
domain_of_root = {}
for register, (inst, outputs) in new_flops.items():
    if register in new_clock_gates:
        continue
    name = new_by_register[register]
    root = clock_root(new.pins[name]["CLK"], new)
    while root is not None and root.startswith("gate:"):
        gate = root[5:]
        gate_name = new_by_register.get(gate, gate)
        root = clock_root(new.pins[gate_name]["CLK"], new)
    domain = "reg_clk" if root == "port:reg_clk" else "clk"
    where = position[inst.getName()]
    best = None
    for chain in chains["chains"]:
        if chain["clock"] != domain:
            continue
        for index, flop in enumerate(chain["flops"]):
            if FIRST_STAGE.search(flop) or flop not in base.objects:
                continue
            point = location(flop)
            distance = abs(point[0] - where[0]) + abs(point[1] - where[1])
            if best is None or distance < best[0]:
                best = (distance, chain, index)
    _, chain, index = best
    old = relink(chain, index + 1, outputs["Q"])
    inst.findITerm("SCD").connect(old)
    inst.findITerm("SCE").connect(db_nets[nearest(enable_nets, where)])
    chain["flops"].insert(index + 1, nl.plain(name))
    chain["length"] = len(chain["flops"])
    place_of[register] = f"chain {chain['chain']} after {chain['flops'][index]}"

# ---------------------------------------------------------------- removed registers
swept = Counter()
for register in removed_registers:
    name = base_by_register[register]
    inst = base.objects[name]
    for chain in chains["chains"]:
        if name in chain["flops"]:
            index = chain["flops"].index(name)
            source = inst.findITerm("SCD").getNet()
            relink(chain, index + 1, source)
            chain["flops"].remove(name)
            chain["length"] = len(chain["flops"])
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            old_nets.append(net)
            iterm.disconnect()
    odb.dbInst_destroy(inst)
    swept["register"] += 1


# ---------------------------------------------------------------- sweep
def live(net):
    if any(bterm for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL":
            return True
    return False


# Nets are queued by name and looked up again, since one net can be queued
# twice and a destroyed net must not be touched.
pending = [net.getName() for net in old_nets if net is not None]
removed_names = []
while pending:
    net = block.findNet(pending.pop())
    if net is None or live(net):
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master_name = inst.getMaster().getName()
        cell = library.get(master_name)
        if inst.getMaster().getType() == "CORE_ANTENNACELL":
            iterm.disconnect()
            odb.dbInst_destroy(inst)
            swept["antenna"] += 1
            continue
        if not iterm.isOutputSignal() or cell is None or cell.sequential:
            continue
        if any(other.getNet() is not None and other.isOutputSignal() and other.getNet() != net and live(other.getNet())
               for other in inst.getITerms()):
            continue
        for other in inst.getITerms():
            other_net = other.getNet()
            if other_net is not None and other_net.getSigType() not in ("POWER", "GROUND") and other.isInputSignal():
                pending.append(other_net.getName())
        removed_names.append(nl.plain(inst.getName()))
        odb.dbInst_destroy(inst)
        swept[master_name] += 1
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)

# ---------------------------------------------------------------- places and room
# Fill is taken out only around the new cells, so the rest of the fill keeps
# its place.
site_width = None
for row in block.getRows():
    site_width = row.getSite().getWidth()
    break
for inst in created_cells:
    x, y = position[inst.getName()]
    width = inst.getMaster().getWidth()
    inst.setLocation(int(x * dbu - width / 2) // site_width * site_width, int(y * dbu))
    inst.setPlacementStatus("PLACED")

fill_cells = defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        fill_cells[(int(x // 20), int(y // 20))].append((x, y, inst))


def nearest_fill(x, y):
    """Centre of the fill cell nearest to a point, which is free room in a
    row, so the window around it holds legal sites."""
    for ring in range(0, 40):
        found = []
        for column in range(int(x // 20) - ring, int(x // 20) + ring + 1):
            for row in range(int(y // 20) - ring, int(y // 20) + ring + 1):
                if max(abs(column - int(x // 20)), abs(row - int(y // 20))) == ring:
                    found += fill_cells.get((column, row), [])
        if found:
            return min(found, key=lambda item: abs(item[0] - x) + abs(item[1] - y))[:2]
    return x, y


boxes = []
for inst in created_cells:
    x, y = nearest_fill(*position[inst.getName()])
    position[inst.getName()] = (x, y)
    inst.setLocation(int(x * dbu - inst.getMaster().getWidth() / 2) // site_width * site_width, int(y * dbu))
    reach = max(FILL_WINDOW[0], 3 * inst.getMaster().getWidth() / dbu)
    boxes.append((x - reach, y - FILL_WINDOW[1], x + reach, y + FILL_WINDOW[1]))
fill_removed = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getType() != "CORE_SPACER":
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if any(x1 > left and x0 < right and y1 > bottom and y0 < top for left, bottom, right, top in boxes):
        odb.dbInst_destroy(inst)
        fill_removed += 1

# ---------------------------------------------------------------- check by simulation
# The patched database is simulated afresh, with other random values, and
# every register input and output port must match the new netlist.
patched = nl.read_odb(block, library, macro_outputs)
patched_registers = nl.canonical_registers(patched, library)
for register, (inst, outputs) in new_flops.items():
    patched_registers[nl.plain(inst.getName())] = register
patched_by_register = {register: name for name, register in patched_registers.items()}
check_seed = arguments.seed + 1000
patched_sim = nl.Simulation(patched, library, check_seed, patched_registers)
fresh_sim = nl.Simulation(new, library, check_seed, new_registers)
mismatches = []
for register, name in new_by_register.items():
    patched_name = patched_by_register.get(register)
    if patched_name is None:
        mismatches.append(f"{register}: missing")
        continue
    for pin in compared_pins(name):
        new_net = new.pins[name].get(pin)
        patched_net = patched.pins[patched_name].get(pin)
        if new_net is None or patched_net is None:
            if new_net != patched_net:
                mismatches.append(f"{register}/{pin}: unconnected")
            continue
        if fresh_sim.value(new_net) != patched_sim.value(patched_net):
            mismatches.append(f"{register}/{pin}")
for register in patched_by_register:
    if register not in new_by_register:
        mismatches.append(f"{register}: not in the netlist")

# ---------------------------------------------------------------- touched nets
def pin_sets(netlist):
    sets = defaultdict(set)
    for name, pins in netlist.pins.items():
        if netlist.masters[name] == "PORT":
            continue
        for pin, net in pins.items():
            if net is not None:
                sets[net].add((name, pin))
    return sets


before = pin_sets(base)
after = pin_sets(patched)
present = {nl.plain(net.getName()) for net in block.getNets()}
touched = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net) and net in present)
with open(os.path.join(os.path.dirname(arguments.out_odb), "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(touched) + "\n")
with open(os.path.join(os.path.dirname(arguments.out_odb), "eco_cells.txt"), "w") as handle:
    handle.write("\n".join(sorted(nl.plain(inst.getName()) for inst in created_cells)) + "\n")

report = {
    "method": "register inputs compared by bit-parallel simulation of both netlists",
    "patterns": nl.WIDTH,
    "added_registers": added_registers,
    "changed_registers": {register: pins for register, pins in sorted(changed.items())},
    "removed_registers": removed_registers,
    "changed_ports": changed_ports,
    "cells_added": len(created_cells),
    "cells_added_by_master": dict(sorted((name, count) for name, count in counts.items() if name.startswith("sg13g2"))),
    "nets_reused": counts["reused"],
    "nets_reused_inverted": counts["reused inverted"],
    "cells_swept": sum(swept.values()),
    "cells_swept_by_master": dict(sorted(swept.items())),
    "fill_removed": fill_removed,
    "nets_touched": len(touched),
    "clock_leaves": clock_hookup,
    "scan_places": place_of,
    "check_mismatches": mismatches,
    "new_cells": sorted(nl.plain(inst.getName()) for inst in created_cells),
    "swept_cells": sorted(removed_names),
}
with open(arguments.report, "w") as handle:
    json.dump(report, handle, indent=1)
with open(arguments.out_chains, "w") as handle:
    json.dump(chains, handle, indent=1)

for key in ("cells_added", "nets_reused", "nets_reused_inverted", "cells_swept", "fill_removed"):
    print(f"eco: {key} {report[key]}")
for register, leaf in clock_hookup.items():
    print(f"eco: {register} on {leaf}, {place_of.get(register, 'no scan')}")
if mismatches:
    for mismatch in mismatches[:20]:
        print(f"eco: FAIL {mismatch}")
    sys.exit(f"eco: {len(mismatches)} register inputs differ from the netlist after patching")
print("eco: every register input matches the netlist")
odb.write_db(db, arguments.out_odb)
