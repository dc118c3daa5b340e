# ----------------------------------------------------------------------------
# eco_patch.py  Functional patch of the routed database from new RTL
# ----------------------------------------------------------------------------
import argparse
import json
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

work = os.path.dirname(os.path.abspath(arguments.out_odb))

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

print(f"eco: {len(added_registers)} new registers, {len(changed)} changed by simulation, {len(removed_registers)} removed, "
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


def index_values():
    by_value.clear()
    for net in list(base.driver):
        if net in clock_nets:
            continue
        value = base_sim.value(net)
        if value not in (0, nl.FULL):
            by_value[value].append(net)


index_values()
original = base


def location(name):
    inst = base.objects.get(name)
    if inst is None:
        return None
    if inst.getName() in anchor_of:
        return anchor_of[inst.getName()]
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
seen = set()


def match_cones(pending):
    """Prove, from the given nets down, which new nets equal a database net
    or its inverse. The walk stops at proved nets and at registers."""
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
                    trial.pair((net, candidate, True), ("new", net), inverted(trial, candidate))
            asked.append(net)
        if not asked:
            break
        for net, candidate, inverse_match in trial.prove(work):
            (proven_inverse if inverse_match else proven).setdefault(net, []).append(candidate)
        for net in asked:
            if net not in proven and net not in proven_inverse and new_sim.source_label(net) is None:
                pending += driver_inputs(net)
    return rounds


def inverted(trial, candidate):
    if ("inverse", candidate) not in trial.done:
        trial.done.add(("inverse", candidate))
        trial.lines.append(f".names {trial.wire(('base', candidate))} {trial.wire(('inverse', candidate))}\n0 1\n")
    return ("inverse", candidate)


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
deferred = []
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

    # Synthesis buffers are not copied, since placement repair buffers the
    # copied nets for their own loads.
    name, pin = new.driver[net]
    master_name = new.masters[name]
    if re.match(r"sg13g2_buf_", master_name):
        resolved[net] = resolve(new.pins[name]["A"], anchor)
        return resolved[net]

    # copy the driving gate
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
    anchor = register_anchor(name)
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
            if new.pins[name].get(input_pin) is not None:
                deferred.append((inst, input_pin, new.pins[name][input_pin], anchor))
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
        if new.pins[name].get(input_pin) is not None:
            deferred.append((inst, input_pin, new.pins[name][input_pin], anchor))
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



# ---------------------------------------------------------------- patch point loads
# A load of the database net moves to the new eco_S net when the new netlist
# reads the new value there: a register, clock gate or macro pin by its own
# net, and a gate when its output with the new value occurs in the new
# netlist and its present output does not.
new_values = {new_sim.value(net) for net in new.driver if not net.startswith("1'b")}


def present(value):
    return value in new_values or (nl.FULL ^ value) in new_values


def counterpart(name):
    if name in base_registers and base_registers[name] in new_by_register:
        return new_by_register[base_registers[name]]
    return name if name in new.pins else None


def reads_new_value(name, pin, old_value, new_value):
    master_name = base.masters[name]
    cell = library.get(master_name)
    if cell is None or cell.sequential:
        other = counterpart(name)
        if other is None or new.pins[other].get(pin) is None:
            return True
        value = new_sim.value(new.pins[other][pin])
        return value == new_value or value != old_value
    values = {input_pin: base_sim.value(base.pins[name][input_pin]) if base.pins[name].get(input_pin) else 0
              for input_pin in cell.inputs}
    outputs = [output_pin for output_pin in cell.outputs if base.pins[name].get(output_pin)]
    if not outputs:
        return True
    kept = evaluate_pin(cell, outputs[0], values)
    values[pin] = new_value
    moved = evaluate_pin(cell, outputs[0], values)
    return not (present(kept) and not present(moved))


def evaluate_pin(cell, pin, values):
    return nl.evaluate(cell.outputs[pin], values)



# ---------------------------------------------------------------- patch points
# The new RTL keeps the base expression of every changed internal signal S
# on eco_base_S and its new value on eco_S. The database net equal to
# eco_base_S (or its inverse) is found by simulation and proved by ABC.
POINT = re.compile(r"^(.*?)eco_base_([A-Za-z_]\w*(\[\d+\])?)$")
points = []
for name in sorted(set(new.driver) | set(new.loads) | set(new.alias)):
    match = POINT.match(name)
    if match is None or (match.group(1) and not match.group(1).endswith(".")):
        continue
    partner = f"{match.group(1)}eco_{match.group(2)}"
    base_net, patch_net = new.find(name), new.find(partner)
    if patch_net not in new.driver and patch_net not in new.loads:
        print(f"eco: patch point {name} has no {partner}")
        continue
    points.append({"name": f"{match.group(1)}{match.group(2)}", "base": base_net, "patch": patch_net, "roots": []})

INVERTING = re.compile(r"sg13g2_inv_")
BUFFERING = re.compile(r"sg13g2_(buf|dlygate)")


def is_copy(net, others):
    """A net driven by a buffer or inverter from another candidate."""
    name, _ = base.driver.get(net, (None, None))
    if name in (None, "PORT"):
        return False
    master_name = base.masters[name]
    return bool(INVERTING.match(master_name) or BUFFERING.match(master_name)) and base.pins[name].get("A") in others


def support(netlist, simulation, net, memo):
    """Source labels that a net depends on."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        label = simulation.source_label(current)
        name, pin = netlist.driver.get(current, (None, None))
        if label is not None or name is None or current.startswith("1'b"):
            memo[current] = frozenset([label] if label else [])
            stack.pop()
            continue
        if netlist.masters[name] == "PORT":
            inputs = [netlist.pins[name]["A"]]
        else:
            inputs = [source for input_pin, source in netlist.pins[name].items()
                      if source is not None and input_pin in library[netlist.masters[name]].inputs]
        missing = [source for source in inputs if source not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*[memo[source] for source in inputs])
        stack.pop()
    return memo[net]


def constant_candidates(net, value):
    """Database nets for a base value that simulates constant: those in the
    fanout of its least loaded source that have the same sources."""
    sources = support(new, new_sim, net, {})
    source_nets = []
    for label in sources:
        kind, rest = label.split(":", 1)
        if kind == "reg":
            register, pin = rest.rsplit("/", 1)
            if register in base_by_register:
                source_nets.append(base.pins[base_by_register[register]].get(pin))
        elif kind == "port":
            bterm = block.findBTerm(rest)
            if bterm is not None and bterm.getNet() is not None:
                source_nets.append(nl.plain(bterm.getNet().getName()))
    source_nets = [source for source in source_nets if source is not None]
    if not source_nets:
        return [], []
    start = min(source_nets, key=lambda source: len(base.loads.get(source, [])))
    fanout, queue = set(), [start]
    while queue and len(fanout) < 20000:
        current = queue.pop()
        for name, pin in base.loads.get(current, []):
            cell = library.get(base.masters[name])
            if cell is None or cell.sequential:
                continue
            for output_pin in cell.outputs:
                output = base.pins[name].get(output_pin)
                if output is not None and output not in fanout and output not in clock_nets:
                    fanout.add(output)
                    queue.append(output)
    memo = {}
    same, inverse = [], []
    for candidate in fanout:
        candidate_value = base_sim.value(candidate)
        if candidate_value not in (0, nl.FULL) or support(base, base_sim, candidate, memo) != sources:
            continue
        (same if candidate_value == value else inverse).append(candidate)
    return same, inverse


def load_database():
    """The patched database as the new reference for matching."""
    global base, base_registers, base_by_register, base_sim
    base = nl.read_odb(block, library, macro_outputs)
    base_registers = nl.canonical_registers(base, library)
    for register, (inst, outputs) in new_flops.items():
        base_registers[nl.plain(inst.getName())] = register
    base_by_register = {register: name for name, register in base_registers.items()}
    base_sim = nl.Simulation(base, library, arguments.seed, base_registers)
    index_values()


# A point whose base value depends on another point's new value matches
# only once that point's loads have moved, so points are taken in rounds.
old_nets = []
moved_loads = Counter()
kept_loads = Counter()
open_points = list(points)
for round_index in range(1, 6):
    if round_index > 1:
        load_database()
    created = {nl.plain(net.getName()) for net in created_nets}
    trial = nl.Miter(library)
    for point in open_points:
        value = new_sim.value(point["base"])
        if value in (0, nl.FULL):
            same, inverse = constant_candidates(point["base"], value)
        else:
            same = by_value.get(value, [])
            inverse = by_value.get(nl.FULL ^ value, [])
        same = [net for net in same if net not in created]
        inverse = [net for net in inverse if net not in created]
        if not same and not inverse:
            continue
        trial.cone("new", new, new_sim, point["base"])
        for candidate in same + inverse:
            trial.cone("base", base, base_sim, candidate)
            if candidate in same:
                trial.pair((point["name"], candidate, False), ("new", point["base"]), ("base", candidate))
            else:
                trial.pair((point["name"], candidate, True), ("new", point["base"]), inverted(trial, candidate))
    matched = defaultdict(list)
    if trial.outputs:
        for name, candidate, inverse_match in trial.prove(work):
            matched[name].append((candidate, inverse_match))
    found = []
    for point in open_points:
        candidates = matched.get(point["name"], [])
        nets = {net for net, _ in candidates}
        point["roots"] = [(net, inverse_match) for net, inverse_match in candidates if not is_copy(net, nets)]
        if point["roots"]:
            found.append(point)
    if not found:
        break

    # Nets behind a point's database net change once its loads move, so
    # none of them may stand in for a new net.
    behind = set()
    queue = [net for point in found for net, _ in point["roots"]]
    while queue:
        net = queue.pop()
        for name, pin in base.loads.get(net, []):
            cell = library.get(base.masters[name])
            if cell is None or cell.sequential:
                continue
            for output_pin in cell.outputs:
                output = base.pins[name].get(output_pin)
                if output is not None and output not in behind:
                    behind.add(output)
                    queue.append(output)
    for value in list(by_value):
        kept = [net for net in by_value[value] if net not in behind]
        if kept:
            by_value[value] = kept
        else:
            del by_value[value]
    for table in (proven, proven_inverse):
        for net in list(table):
            table[net] = [candidate for candidate in table[net] if candidate not in behind]
            if not table[net]:
                del table[net]
    for net in list(resolved):
        if not isinstance(resolved[net], int) and nl.plain(resolved[net].getName()) in behind:
            del resolved[net]

    # Each point's base value is its database net, so that the copy of
    # eco_S and the new registers' cones stop there.
    for point in found:
        equal = [net for net, inverse_match in point["roots"] if not inverse_match]
        anchor = driver_location(point["roots"][0][0])
        if equal:
            resolved[point["base"]] = db_nets[nearest(equal, anchor)]
        else:
            source = db_nets[nearest([net for net, _ in point["roots"]], anchor)]
            inverter = new_cell("sg13g2_inv_1", next_name("cell"), anchor)
            output = new_net(next_name("net"))
            inverter.findITerm("A").connect(source)
            inverter.findITerm("Y").connect(output)
            resolved[point["base"]] = output
    seen.clear()
    seen.update(point["base"] for point in found)
    proof_rounds = match_cones([point["patch"] for point in found])

    # ------------------------------------------------------------ load moves
    for point in found:
        anchor = driver_location(point["roots"][0][0])
        target = resolve(point["patch"], anchor)
        patch_value = new_sim.value(point["patch"])
        inverse_target = None
        for root, inverse_match in point["roots"]:
            old_value = base_sim.value(root)
            new_value = nl.FULL ^ patch_value if inverse_match else patch_value
            moving = []
            for name, pin in base.loads.get(root, []):
                if base.masters[name] == "PORT" or base.objects[name].getName() in anchor_of:
                    continue
                if reads_new_value(name, pin, old_value, new_value):
                    moving.append((name, pin))
                else:
                    kept_loads[point["name"]] += 1
            if not moving:
                continue
            if inverse_match and inverse_target is None:
                inverter = new_cell("sg13g2_inv_1", next_name("cell"), anchor)
                inverse_target = new_net(next_name("net"))
                inverter.findITerm("A").connect(target)
                inverter.findITerm("Y").connect(inverse_target)
            for name, pin in moving:
                iterm = base.objects[name].findITerm(pin)
                iterm.disconnect()
                iterm.connect(inverse_target if inverse_match else target)
                moved_loads[point["name"]] += 1
            old_nets.append(db_nets[root])
    open_points = [point for point in open_points if point not in found]
    print(f"eco: round {round_index}: {len(found)} patch points found in the database, {len(behind)} nets behind them, "
          f"{proof_rounds} proof rounds")
for point in open_points:
    point["roots"] = []
    print(f"eco: patch point {point['name']}: no database net equals its base value")
print(f"eco: {len(points) - len(open_points)} of {len(points)} patch points applied, "
      f"{sum(moved_loads.values())} loads moved to the new values, {sum(kept_loads.values())} left on the base values")

# ---------------------------------------------------------------- new registers
for register in added_registers:
    if register not in new_flops:
        create_register(register, register_anchor(new_by_register[register]))
if added_registers:
    load_database()
seen.clear()
match_cones([net for _, _, net, _ in deferred])
while deferred:
    inst, pin, source, anchor = deferred.pop()
    connect(inst.findITerm(pin), resolve(source, anchor), anchor)
print(f"eco: {len(proven)} nets matched and {len(proven_inverse)} matched inverted")

# ---------------------------------------------------------------- check
def check(seed, prove=True):
    """Register inputs and output ports of the database that differ from the
    new netlist, by simulation and then by an ABC proof of the rest."""
    patched = nl.read_odb(block, library, macro_outputs)
    patched_registers = nl.canonical_registers(patched, library)
    for register, (inst, outputs) in new_flops.items():
        patched_registers[nl.plain(inst.getName())] = register
    patched_by_register = {register: name for name, register in patched_registers.items()}
    patched_sim = nl.Simulation(patched, library, seed, patched_registers)
    fresh_sim = nl.Simulation(new, library, seed, new_registers)
    differ = []
    alike = []
    for register, name in new_by_register.items():
        patched_name = patched_by_register.get(register)
        if patched_name is None:
            differ.append((register, "missing"))
            continue
        for pin in compared_pins(name):
            new_net = new.pins[name].get(pin)
            patched_net = patched.pins[patched_name].get(pin)
            if new_net is None or patched_net is None:
                if new_net != patched_net:
                    differ.append((register, pin))
                continue
            if fresh_sim.value(new_net) != patched_sim.value(patched_net):
                differ.append((register, pin))
            else:
                alike.append((register, pin, patched_net, new_net))
    for register in patched_by_register:
        if register not in new_by_register:
            differ.append((register, "not in the netlist"))
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        bterm = block.findBTerm(port)
        new_net = new.pins.get(f"PORT_ALIAS {port}", {}).get("A", port)
        if bterm is None or bterm.getNet() is None:
            differ.append(("port", port))
            continue
        patched_net = nl.plain(bterm.getNet().getName())
        if fresh_sim.value(new_net) != patched_sim.value(patched_net):
            differ.append(("port", port))
        else:
            alike.append(("port", port, patched_net, new_net))
    if prove and alike:
        miter = nl.Miter(library)
        for register, pin, patched_net, new_net in alike:
            miter.cone("patched", patched, patched_sim, patched_net)
            miter.cone("new", new, fresh_sim, new_net)
            miter.pair((register, pin), ("patched", patched_net), ("new", new_net))
        proved = miter.prove(work)
        differ += [(register, pin) for register, pin, _, _ in alike if (register, pin) not in proved]
    return differ, len(alike)


# ---------------------------------------------------------------- cone copies
# A register pin or port that still differs gets the cone of its new input,
# down to nets that equal database nets.
differ, _ = check(arguments.seed + 500)
fallback = sorted({register for register, _ in differ if register != "port"})
print(f"eco: {len(differ)} register inputs and ports differ after the patch points, "
      f"cones copied for {len(fallback)} registers")
match_cones([new.pins[new_by_register[register]][pin] for register, pin in differ
             if register != "port" and register in new_by_register and pin in compared_pins(new_by_register[register])])
for register, pin in differ:
    if register == "port" or register not in base_by_register or pin not in compared_pins(new_by_register[register]):
        continue
    inst = base.objects[base_by_register[register]]
    anchor = location(base_by_register[register])
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        old_nets.append(iterm.getNet())
        iterm.disconnect()
    connect(iterm, resolve(new.pins[new_by_register[register]][pin], anchor), anchor)

changed_ports = [port for register, port in differ if register == "port"]
for port in changed_ports:
    bterm = block.findBTerm(port)
    source = new.pins.get(f"PORT_ALIAS {port}", {}).get("A", port)
    anchor = driver_location(nl.plain(bterm.getNet().getName()))
    target = resolve(source, anchor)
    old = bterm.getNet()
    for iterm in [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]:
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
# New flops stay at their unit's registers, since the mean of their loads
# can fall in the notch, where no row is.
anchored = {inst.getName() for inst, _ in new_flops.values()}
for _ in range(40):
    for inst in created_cells:
        if inst.getName() in anchored:
            continue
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


# A leaf is a clock net that drives flop clock pins only. Its fanout
# counts every load, against the kit's limit of 8.
leaves = defaultdict(list)
leaf_load = Counter()
for net in clock_nets:
    loads = base.loads.get(net, [])
    if loads and all(pin == "CLK" and is_sequential(base, name) and not library[base.masters[name]].clock_gate
                     for name, pin in loads):
        leaf_load[net] = len(loads)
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

# ---------------------------------------------------------------- places
# The fill stays. Placement takes out only the fill that the legalized
# cells overlap.
site_width = None
for row in block.getRows():
    site_width = row.getSite().getWidth()
    break
created_cells = [inst for inst in created_cells if block.findInst(inst.getName()) is not None]
for inst in created_cells:
    x, y = position[inst.getName()]
    width = inst.getMaster().getWidth()
    inst.setLocation(int(x * dbu - width / 2) // site_width * site_width, int(y * dbu))
    inst.setPlacementStatus("PLACED")

# ---------------------------------------------------------------- final check
# The patched database is simulated afresh, with other random values, and
# every register input and output port must match the new netlist, proved
# by ABC where the values agree.
differ, proved_count = check(arguments.seed + 1000)
mismatches = [f"{register}/{pin}" for register, pin in differ]
print(f"eco: {proved_count} register inputs and ports simulated alike, {len(differ)} differ or are unproved")
patched = nl.read_odb(block, library, macro_outputs)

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


before = pin_sets(original)
after = pin_sets(patched)
existing = {nl.plain(net.getName()) for net in block.getNets()}
touched = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net) and net in existing)
with open(os.path.join(os.path.dirname(arguments.out_odb), "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(touched) + "\n")
with open(os.path.join(os.path.dirname(arguments.out_odb), "eco_cells.txt"), "w") as handle:
    handle.write("\n".join(sorted(nl.plain(inst.getName()) for inst in created_cells)) + "\n")

report = {
    "method": "patch points matched by simulation and ABC, register inputs checked by simulation and ABC",
    "patch_points": {point["name"]: {"database": [net + (" inverted" if inverse_match else "") for net, inverse_match in point["roots"]],
                                     "loads_moved": moved_loads[point["name"]], "loads_kept": kept_loads[point["name"]]}
                     for point in points},
    "cone_copies": fallback,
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

for key in ("cells_added", "nets_reused", "nets_reused_inverted", "cells_swept"):
    print(f"eco: {key} {report[key]}")
for register, leaf in clock_hookup.items():
    print(f"eco: {register} on {leaf}, {place_of.get(register, 'no scan')}")
if mismatches:
    for mismatch in mismatches[:20]:
        print(f"eco: FAIL {mismatch}")
    sys.exit(f"eco: {len(mismatches)} register inputs differ from the netlist after patching")
print("eco: every register input matches the netlist")
odb.write_db(db, arguments.out_odb)
