#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views read back by the tools
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import NOTCH, NOTCH_DEPTH  # noqa: E402

KEEP_OUT_LAYERS = ("Metal1", "Metal2", "Metal3")
SUPPLY_LAYER    = "TopMetal1"
TOLERANCE       = 0.0005


def run(command, log, environment):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=1800)
    text = Path(log).read_text()
    if result.returncode != 0 or not re.search(r"^views-(lef|sta): done$", text, re.M):
        return None, f"{command[0]} stopped (exit {result.returncode}, see {log})"
    return text, None


# ---------------------------------------------------------------- LEF
def check_lef(arguments, failures, notes):
    text, error = run(["openroad", "-no_init", "-exit", "-threads", "1", "checks/views_lef.tcl"],
                      f"{arguments.work}/lef.log", {"CHECK_TECH_LEF": arguments.tech_lef, "CHECK_LEF": arguments.lef})
    if error:
        failures.append(f"lef: {error}")
        return
    for line in text.splitlines():
        if re.search(r"\[(ERROR|WARNING) ODB", line):
            failures.append(f"lef: {line.strip()}")
    size = re.search(r"^views-lef: size (\S+) (\S+)$", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    notch = (NOTCH[0], 0.0, NOTCH[1], NOTCH_DEPTH * height)
    pins = dict(re.findall(r"^views-lef: pin (\S+) (\S+)$", text, re.M))
    shapes = [(kind, name, layer, tuple(map(float, box.split())))
              for kind, name, layer, box in re.findall(r"^views-lef: shape (\S+) (\S+) (\S+) (.+)$", text, re.M)]

    outside = [shape for shape in shapes
               if shape[3][0] < -TOLERANCE or shape[3][1] < -TOLERANCE
               or shape[3][2] > width + TOLERANCE or shape[3][3] > height + TOLERANCE]
    if outside:
        reach = max(max(-box[0], -box[1], box[2] - width, box[3] - height) for _, _, _, box in outside)
        layers = sorted({layer for _, _, layer, _ in outside})
        failures.append(f"lef: {len(outside)} shapes outside the die on {', '.join(layers)}, "
                        f"up to {reach:.3f} um (first: {outside[0][0]} {outside[0][1]} {outside[0][3]})")
    in_notch = [shape for shape in shapes if shape[2] in KEEP_OUT_LAYERS
                and shape[3][0] < notch[2] - TOLERANCE and shape[3][2] > notch[0] + TOLERANCE
                and shape[3][1] < notch[3] - TOLERANCE and shape[3][3] > notch[1] + TOLERANCE]
    if in_notch:
        failures.append(f"lef: {len(in_notch)} shapes on Metal1 to Metal3 in the notch "
                        f"(first: {in_notch[0][0]} {in_notch[0][1]} on {in_notch[0][2]})")

    supplies = {name: use for name, use in pins.items() if use in ("POWER", "GROUND")}
    if set(supplies.values()) != {"POWER", "GROUND"}:
        found = ", ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "none"
        failures.append(f"lef: supply pins {found}, expected one POWER and one GROUND")
    for name in supplies:
        layers = {layer for kind, pin, layer, _ in shapes if kind == "pin" and pin == name}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"lef: supply pin {name} on {', '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_LAYER}")
    shaped = {pin for kind, pin, _, _ in shapes if kind == "pin"}
    bare = sorted(set(pins) - shaped)
    if bare:
        failures.append(f"lef: {len(bare)} pins without a shape (first: {bare[0]})")
    obstructed = sorted({layer for kind, _, layer, _ in shapes if kind == "obs"})
    notes.append(f"lef: {width} x {height} um, {len(pins)} pins ({len(supplies)} supply), "
                 f"obstructions on {', '.join(obstructed) or 'no layer'}")


# ---------------------------------------------------------------- Liberty
def write_stub(netlist, stub):
    text = Path(netlist).read_text()[:400000]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\[\]]+);", text, re.M)
    if not ports:
        return False
    names = [name for _, _, name in ports]
    lines = [f"module views_stub ({', '.join(names)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in ports]
    lines += [f" rdo_periphery u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule", ""]
    Path(stub).write_text("\n".join(lines))
    return True


def check_liberty(arguments, failures, notes):
    stub = f"{arguments.work}/views_stub.v"
    if not write_stub(arguments.netlist, stub):
        failures.append(f"liberty: no port declarations in {arguments.netlist}")
        return
    text, error = run(["sta", "-no_init", "-exit", "checks/views_sta.tcl"], f"{arguments.work}/liberty.log",
                      {"CHECK_TASK": "liberty", "CHECK_LIB_SLOW": arguments.liberty_slow,
                       "CHECK_LIB_FAST": arguments.liberty_fast, "CHECK_STUB": stub})
    if error:
        failures.append(f"liberty: {error}")
        return
    for line in text.splitlines():
        if re.match(r"(Warning|Error)", line):
            failures.append(f"liberty: {line.strip()}")
    arrivals = {}
    for port, corner, value, clock in re.findall(r"^views-sta: output (\S+) (slow|fast) (\S+) ?(\S*)$", text, re.M):
        if value == "none":
            failures.append(f"liberty: {port} has no clock-to-output arc at {corner}")
            continue
        arrivals.setdefault(port, {})[corner] = (float(value), clock)
    if not arrivals:
        failures.append("liberty: no output was timed")
        return
    inverted = [port for port, corners in arrivals.items()
                if len(corners) == 2 and corners["fast"][0] >= corners["slow"][0]]
    if inverted:
        failures.append(f"liberty: {len(inverted)} outputs not faster at fast than at slow "
                        f"(first: {inverted[0]} {arrivals[inverted[0]]['slow'][0]:.3f} ns slow, "
                        f"{arrivals[inverted[0]]['fast'][0]:.3f} ns fast)")
    for corner in ("slow", "fast"):
        for clock in sorted({corners[corner][1] for corners in arrivals.values() if corner in corners}):
            values = [corners[corner][0] for corners in arrivals.values()
                      if corner in corners and corners[corner][1] == clock]
            notes.append(f"liberty: {corner} clock-to-output from {clock}, {len(values)} outputs, "
                         f"{min(values):.3f} to {max(values):.3f} ns")


# ---------------------------------------------------------------- SPEF
def spef_capacitance(path):
    unit, total, nets = 1.0, 0.0, 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale, name = line.split()[1:3]
                unit = float(scale) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return nets, total * unit


def check_spef(arguments, failures, notes):
    slow, fast = arguments.spef_slow, arguments.spef_fast
    if Path(slow).read_bytes() == Path(fast).read_bytes():
        failures.append(f"spef: {slow} and {fast} are the same parasitics")
        return
    (slow_nets, slow_total), (fast_nets, fast_total) = spef_capacitance(slow), spef_capacitance(fast)
    if not slow_nets or slow_nets != fast_nets:
        failures.append(f"spef: {slow_nets} nets at slow and {fast_nets} at fast")
        return
    if slow_total <= fast_total:
        failures.append(f"spef: {slow_total:.1f} pF of wire at slow, not more than the {fast_total:.1f} pF at fast")
    notes.append(f"spef: {slow_nets} nets, {slow_total:.1f} pF at slow and {fast_total:.1f} pF at fast "
                 f"({slow_total / fast_total:.4f} to 1)")


# ---------------------------------------------------------------- SDC
def check_sdc(arguments, failures, notes):
    for entry in arguments.sdc:
        mode, corner, path = entry.split(":", 2)
        spef = arguments.spef.get(corner, "")
        text, error = run(["sta", "-no_init", "-exit", "checks/views_sta.tcl"],
                          f"{arguments.work}/sdc_{mode}_{corner}.log",
                          {"CHECK_TASK": "sdc", "CHECK_LIBS": " ".join(arguments.libs[corner]),
                           "CHECK_NETLIST": arguments.netlist, "CHECK_SDC": path, "CHECK_SPEF": spef})
        if error:
            failures.append(f"sdc: {path}: {error}")
            continue
        reading = text.split("views-sta: sdc begin", 1)[-1].split("views-sta: sdc end", 1)[0]
        refused = [line.strip() for line in reading.splitlines() if re.match(r"(Warning|Error)", line)]
        if refused:
            failures.append(f"sdc: {path}: {len(refused)} unmatched or refused ({refused[0]})")
        figures = dict(re.findall(r"^views-sta: (clocks|setup|hold) (\S+)$", text, re.M))
        if figures.get("clocks", "0") == "0":
            failures.append(f"sdc: {path}: defines no clock")
        notes.append(f"sdc: {mode} {corner} read back with {len(refused)} warnings"
                     + (f", setup {float(figures['setup']):.3f} ns, hold {float(figures['hold']):.3f} ns"
                        if "setup" in figures else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef")
    parser.add_argument("--liberty-slow")
    parser.add_argument("--liberty-fast")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER:PATH")
    parser.add_argument("--libs-slow", nargs="*", default=[])
    parser.add_argument("--libs-fast", nargs="*", default=[])
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect-fail", metavar="REGEX", action="append",
                        help="pass only if the check fails with every such reason")
    arguments = parser.parse_args()
    arguments.libs = {"slow": arguments.libs_slow, "fast": arguments.libs_fast}
    arguments.spef = {"slow": arguments.spef_slow, "fast": arguments.spef_fast}
    name = "views-bad" if arguments.expect_fail else "views"
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    failures, notes = [], []
    needed = [arguments.netlist, arguments.lef, arguments.tech_lef, arguments.liberty_slow, arguments.liberty_fast,
              *[entry.split(":", 2)[-1] for entry in arguments.sdc], *arguments.libs_slow, *arguments.libs_fast,
              arguments.spef_slow, arguments.spef_fast]
    missing = [path for path in needed if path and not Path(path).is_file()]
    if missing:
        print(f"CHECK {name} FAIL: missing {', '.join(missing)}")
        return 1
    if arguments.lef:
        check_lef(arguments, failures, notes)
    if arguments.liberty_slow and arguments.liberty_fast:
        check_liberty(arguments, failures, notes)
    if arguments.spef_slow and arguments.spef_fast:
        check_spef(arguments, failures, notes)
    if arguments.sdc:
        check_sdc(arguments, failures, notes)
    if not notes and not failures:
        print(f"CHECK {name} FAIL: no view was given")
        return 1

    for note in notes:
        print(f"views: {note}")
    for failure in failures:
        print(f"views: FAIL {failure}")
    if arguments.expect_fail:
        reasons = "\n".join(failures)
        missed = [pattern for pattern in arguments.expect_fail if not re.search(pattern, reasons)]
        if failures and not missed:
            print(f"CHECK views-bad PASS: the bad views fail the check on {len(arguments.expect_fail)} planted faults")
            return 0
        print(f"CHECK views-bad FAIL: missing {', '.join(missed) if failures else 'any failure'}")
        return 1
    if failures:
        print(f"CHECK views FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("CHECK views PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
