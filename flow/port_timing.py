#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing.py  Port timing of the block's Liberty models
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def interpolate(index, values, load):
    if load <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


# Liberty groups as (header, attributes, children), read by braces.
def groups(text):
    root = ("library", {}, [])
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        if line.endswith("{"):
            group = (line[:-1].strip(), {}, [])
            stack[-1][2].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
        elif ":" in line:
            key, value = line.rstrip(";").split(":", 1)
            stack[-1][1][key.strip()] = value.strip().strip('"')
        elif line.startswith(("values(", "index_1(")):
            key, value = line.split("(", 1)
            stack[-1][1][key] = numbers(value.rsplit(")", 1)[0])
    return root


def pins(group):
    for child in group[2]:
        if child[0].startswith("pin("):
            yield child[0][4:-1].strip('"'), child
        else:
            yield from pins(child)


# Setup and hold are the worst over rise and fall. Clock-to-output is read
# at the pin's own capacitance, the worse of rise and fall.
def read(path):
    ports = {}
    for name, pin in pins(groups(Path(path).read_text())):
        base = re.sub(r"\[\d+\]$", "", name)
        capacitance = float(pin[1].get("capacitance", 0))
        for timing in (child for child in pin[2] if child[0].startswith("timing(")):
            clock, kind = timing[1].get("related_pin"), timing[1].get("timing_type")
            entry = ports.setdefault((base, clock), {})
            tables = {child[0].split("(")[0]: child[1] for child in timing[2]}
            if kind in ("setup_rising", "hold_rising"):
                value = max(tables[side]["values"][0] for side in ("rise_constraint", "fall_constraint") if side in tables)
                side = kind.split("_")[0]
                entry[side] = max(entry.get(side, value), value)
            elif kind == "rising_edge":
                delays = [interpolate(tables[side]["index_1"], tables[side]["values"], capacitance)
                          for side in ("cell_rise", "cell_fall") if side in tables]
                entry.setdefault("output", []).append(max(delays))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    arguments = parser.parse_args()
    corners = {"slow": read(arguments.slow), "fast": read(arguments.fast)}

    def figure(entry):
        if "output" in entry:
            low, high = min(entry["output"]), max(entry["output"])
            return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"
        if "setup" in entry:
            return f"setup {entry['setup']:.3f}" + (f", hold {entry['hold']:.3f}" if "hold" in entry else "")
        return None

    rows = []
    for key in corners["slow"]:
        slow, fast = figure(corners["slow"][key]), figure(corners["fast"].get(key, {}))
        if slow is None or fast is None:
            continue
        rows.append((key[0], key[1], slow, fast))
    rows.sort(key=lambda row: ("output" in corners["slow"][(row[0], row[1])], row[1], row[0]))
    print(f"{'Port':<15}  {'Clock':<7}  {'Slow':<24}  {'Fast':<24}")
    for port, clock, slow, fast in rows:
        print(f"{port:<15}  {clock:<7}  {slow:<24}  {fast:<24}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
