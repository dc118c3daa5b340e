# ----------------------------------------------------------------------------
# netlist.py  Gate netlists, cell functions and signature simulation
# ----------------------------------------------------------------------------
import hashlib
import re
from collections import defaultdict

WIDTH = 4096
FULL  = (1 << WIDTH) - 1
AUTO  = re.compile(r"_\d+_$")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(instance):
    """A flop's register: its instance name without Yosys's cell suffix."""
    return plain(instance).split("$")[0]


# ---------------------------------------------------------------- Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def parse_function(text):
    """Liberty boolean expression to a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[()!'*+^&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return FULL if node[1] else 0
    if kind == "not":
        return FULL ^ evaluate(node[1], values)
    if kind == "and":
        return evaluate(node[1], values) & evaluate(node[2], values)
    if kind == "or":
        return evaluate(node[1], values) | evaluate(node[2], values)
    return evaluate(node[1], values) ^ evaluate(node[2], values)


def read_liberty(path):
    cells = {}
    current = None
    pin = None
    direction = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and current is None:
                current = Cell(match.group(1))
                cells[current.name] = current
                cell_depth = depth
            elif current is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin, direction, pin_depth = match.group(1), None, depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    current.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    current.clock_gate = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                        if direction == "input" and pin not in current.inputs:
                            current.inputs.append(pin)
                        if direction == "output":
                            current.outputs.setdefault(pin, ("pin", "IQ"))
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match and direction == "output":
                        current.outputs[pin] = parse_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if current is not None and depth <= cell_depth:
                current = None
    for cell in cells.values():
        if any(node == ("pin", "IQ") or node == ("pin", "IQN") or "int_GATE" in str(node)
               for node in cell.outputs.values()):
            cell.sequential = True
    return cells


# ---------------------------------------------------------------- netlist model
class Netlist:
    """Instances with pin-to-net maps, one net per bit, driver and loads."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.constants = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def find(self, net):
        return self.alias.get(net, net)

    def index(self, library):
        for name, pins in self.pins.items():
            cell = library.get(self.masters[name])
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif cell is None and self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("PORT", port))

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.macro_outputs.get(self.masters[name], ())


# ---------------------------------------------------------------- Verilog reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}(),.;:=]")


def read_verilog(path, top, library, macro_outputs):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).start()
    body = text[start:text.index("endmodule", start)]
    tokens = TOKEN.findall(body)
    netlist = Netlist()
    netlist.macro_outputs = macro_outputs
    ranges = {}
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    position = 0

    def bits(expression):
        """Bits of a connection, most significant first."""
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            match = re.match(r"(\d+)'([bh])(\S+)", token)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
                result += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
                index += 1
                continue
            name = plain(token[1:] if token.startswith("\\") else token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                high = int(expression[index + 2])
                if expression[index + 3] == ":":
                    low = int(expression[index + 4])
                    index += 6
                else:
                    low = high
                    index += 4
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                continue
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(name)
            index += 1
        return result

    while position < len(tokens):
        token = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if token in ("input", "output", "wire", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = plain(name[1:] if name.startswith("\\") else name)
                if width:
                    ranges[name] = width
                if token != "wire":
                    expanded = bits([name])
                    (netlist.inputs if token == "input" else netlist.outputs).update(expanded)
        elif token == "assign":
            split = statement.index("=")
            left, right = bits(statement[1:split]), bits(statement[split + 1:])
            for target, source in zip(left, right):
                alias[target] = source
        elif token == "module":
            continue
        else:
            master, name = statement[0], plain(statement[1].lstrip("\\"))
            cell = library.get(master)
            connections = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, close = 0, index + 2
                    while True:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    expression = statement[index + 3:close]
                    connected = bits(expression)
                    if len(connected) == 1 and (cell is not None or "[" not in pin):
                        connections[pin] = connected[0]
                    else:
                        for offset, net in enumerate(connected):
                            connections[f"{pin}[{len(connected) - 1 - offset}]"] = net
                    index = close + 1
                else:
                    index += 1
            netlist.masters[name] = master
            netlist.pins[name] = connections

    # aliases resolved to their source, constants split off
    for name, connections in netlist.pins.items():
        for pin, net in connections.items():
            net = find(net)
            connections[pin] = net
    for output in list(netlist.outputs):
        source = find(output)
        if source != output:
            netlist.pins[f"PORT_ALIAS {output}"] = {"A": source}
            netlist.masters[f"PORT_ALIAS {output}"] = "PORT"
    netlist.alias = {name: find(name) for name in alias}
    netlist.index(library)
    return netlist


# ---------------------------------------------------------------- OpenDB reader
def read_odb(block, library, macro_outputs, skip=("sg13g2_fill", "sg13g2_decap")):
    netlist = Netlist()
    netlist.macro_outputs = macro_outputs
    netlist.objects = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(skip):
            continue
        name = plain(inst.getName())
        netlist.masters[name] = master
        netlist.objects[name] = inst
        connections = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            connections[iterm.getMTerm().getName()] = plain(net.getName())
        netlist.pins[name] = connections
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs.add(plain(bterm.getName()))
            netlist.pins[f"PORT_IN {plain(bterm.getName())}"] = {"X": plain(net.getName())}
            netlist.masters[f"PORT_IN {plain(bterm.getName())}"] = "PORT"
        else:
            netlist.outputs.add(plain(bterm.getName()))
    netlist.index(library)
    for name, pins in netlist.pins.items():
        if netlist.masters[name] == "PORT" and name.startswith("PORT_IN"):
            netlist.driver[pins["X"]] = ("PORT", name.split(" ", 1)[1])
    return netlist


# ---------------------------------------------------------------- signatures
def pattern(label, seed):
    """Random word for one named source. Each block of 64 patterns gives the
    source its own bias, from 1/16 to 15/16, so that wide AND and OR terms
    of mixed polarity also take both values."""
    value = 0
    for block in range(WIDTH // 64):
        digest = hashlib.sha256(f"{seed}/{label}/{block}".encode()).digest()
        words = [int.from_bytes(digest[offset:offset + 8], "little") for offset in range(0, 32, 8)]
        bias = words[0] % 5
        if bias == 0:
            word = words[1] & words[2] & words[3] & words[0] >> 3
        elif bias == 1:
            word = words[1] & words[2]
        elif bias == 2:
            word = words[1]
        elif bias == 3:
            word = words[1] | words[2]
        else:
            word = words[1] | words[2] | words[3] | words[0] >> 3
        value |= (word & 0xFFFFFFFFFFFFFFFF) << (64 * block)
    return value


class Simulation:
    """Bit-parallel values of every net, with flops, clock gates and macro
    outputs as named sources."""

    BUFFER = re.compile(r"sg13g2_(buf|dlygate)")

    def __init__(self, netlist, library, seed, register_of):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.register_of = register_of
        self.values = {}
        self.sources = {}

    def source_label(self, net):
        name, pin = self.netlist.driver.get(net, (None, None))
        if name is None:
            return None
        if name == "PORT":
            return f"port:{pin}"
        master = self.netlist.masters[name]
        cell = self.library.get(master)
        if cell is None:
            return f"macro:{name}/{pin}"
        if cell.sequential:
            register = self.register_of.get(name, name)
            return f"reg:{register}/{pin}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = FULL if current.endswith("1") else 0
                stack.pop()
                continue
            label = self.source_label(current)
            if label is not None:
                if label.startswith("reg:") and label.endswith(("/Q_N", "/QN")):
                    base = label.rsplit("/", 1)[0] + "/Q"
                    self.values[current] = FULL ^ pattern(base, self.seed)
                else:
                    self.values[current] = pattern(label, self.seed)
                self.sources[current] = label
                stack.pop()
                continue
            name, pin = self.netlist.driver.get(current, (None, None))
            if name is None:
                self.values[current] = pattern(f"undriven:{current}", self.seed)
                self.sources[current] = f"undriven:{current}"
                stack.pop()
                continue
            if self.netlist.masters[name] == "PORT":
                source = self.netlist.pins[name]["A"]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            cell = self.library[self.netlist.masters[name]]
            pins = self.netlist.pins[name]
            missing = [pins[input_pin] for input_pin in cell.inputs
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] if pins.get(input_pin) is not None else 0
                      for input_pin in cell.inputs}
            self.values[current] = evaluate(cell.outputs[pin], inputs)
            stack.pop()
        return self.values[net]


def canonical_registers(netlist, library):
    """Register name of every flop. A flop that Yosys left unnamed sits in a
    delay line behind another flop, and is named after that flop with one
    quote per stage."""
    names = {}
    flops = [name for name, master in netlist.masters.items()
             if master in library and library[master].sequential and not library[master].clock_gate]

    def source_flop(net):
        for _ in range(64):
            name, pin = netlist.driver.get(net, (None, None))
            if name is None or name == "PORT":
                return None
            master = netlist.masters[name]
            if master in library and library[master].sequential:
                return name
            if Simulation.BUFFER.match(master):
                net = netlist.pins[name]["A"]
                continue
            return None
        return None

    def resolve(name, depth=0):
        if name in names:
            return names[name]
        if not AUTO.match(name) or depth > 64:
            names[name] = register_name(name)
            return names[name]
        source = source_flop(netlist.pins[name].get("D"))
        names[name] = resolve(source, depth + 1) + "'" if source else name
        return names[name]

    for name in flops:
        resolve(name)
    for name, master in netlist.masters.items():
        if master in library and library[master].clock_gate:
            names[name] = plain(name)
    return names


# ---------------------------------------------------------------- proof
def truth_rows(cell, pin):
    rows = []
    inputs = cell.inputs
    for code in range(1 << len(inputs)):
        values = {name: FULL if (code >> index) & 1 else 0 for index, name in enumerate(inputs)}
        if evaluate(cell.outputs[pin], values):
            rows.append("".join(str((code >> index) & 1) for index in range(len(inputs))))
    return inputs, rows


class Miter:
    """Both netlists' logic in one BLIF, sources shared by label, one XOR
    output per pair of nets that should be equal. ABC's fraig proves the
    equal ones constant, so an output left over is different or undecided."""

    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.lines = []
        self.inputs = set()
        self.done = set()
        self.outputs = []

    def wire(self, key):
        if key not in self.ids:
            self.ids[key] = f"w{len(self.ids)}"
        return self.ids[key]

    def cone(self, prefix, netlist, simulation, net):
        stack = [net]
        while stack:
            current = stack.pop()
            key = (prefix, current)
            if key in self.done:
                continue
            self.done.add(key)
            target = self.wire(key)
            if current.startswith("1'b"):
                self.lines.append(f".names {target}\n" + ("1\n" if current.endswith("1") else ""))
                continue
            label = simulation.source_label(current)
            name, pin = netlist.driver.get(current, (None, None))
            if label is None and name is None:
                label = f"undriven:{prefix}:{current}"
            if label is not None:
                if label.startswith("reg:") and label.endswith(("/Q_N", "/QN")):
                    source = self.wire(("label", label.rsplit("/", 1)[0] + "/Q"))
                    self.inputs.add(source)
                    self.lines.append(f".names {source} {target}\n0 1\n")
                else:
                    source = self.wire(("label", label))
                    self.inputs.add(source)
                    self.lines.append(f".names {source} {target}\n1 1\n")
                continue
            if netlist.masters[name] == "PORT":
                source = netlist.pins[name]["A"]
                self.lines.append(f".names {self.wire((prefix, source))} {target}\n1 1\n")
                stack.append(source)
                continue
            cell = self.library[netlist.masters[name]]
            inputs, rows = truth_rows(cell, pin)
            pins = netlist.pins[name]
            sources = []
            for input_pin in inputs:
                source = pins.get(input_pin) or "1'b0"
                sources.append(self.wire((prefix, source)))
                stack.append(source)
            text = f".names {' '.join(sources)} {target}\n" + "".join(f"{row} 1\n" for row in rows)
            self.lines.append(text)

    def pair(self, label, first, second):
        name = f"o{len(self.outputs)}"
        self.outputs.append((name, label))
        self.lines.append(f".names {self.wire(first)} {self.wire(second)} {name}\n10 1\n01 1\n")

    def prove(self, folder, conflicts=20000):
        import subprocess
        Miter.count = getattr(Miter, "count", 0) + 1
        source = f"{folder}/miter_{Miter.count}.blif"
        result = f"{folder}/miter_{Miter.count}_fraig.blif"
        with open(source, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(sorted(self.inputs)) + "\n")
            handle.write(".outputs " + " ".join(name for name, _ in self.outputs) + "\n")
            handle.write("".join(self.lines))
            handle.write(".end\n")
        subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; fraig -C {conflicts}; write_blif {result}"],
                       check=True, stdout=subprocess.DEVNULL)
        text = open(result).read().replace(".end", "")
        constant = set()
        for block in text.split(".names")[1:]:
            lines = block.strip().splitlines()
            names = lines[0].split()
            if len(names) == 1 and all(line.strip() in ("", "0") for line in lines[1:]):
                constant.add(names[0])
        return {label for name, label in self.outputs if name in constant}
