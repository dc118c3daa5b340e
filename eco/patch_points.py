#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_points.py  Patch-point nets kept through synthesis
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

INSTANCES = {
    "region_unit":    [f"g_region[{r}].u_region." for r in range(8)],
    "strobe_manager": ["u_strobe_manager."],
    "frame_builder":  ["u_frame_builder."],
    "reg_file":       ["u_reg_file."],
}

DECLARATION = re.compile(r"\(\*\s*keep\s*\*\)\s*logic\s*(?:\[(\d+):0\])?\s*(eco_\w+)\s*;")


def declared_points(rtl):
    points = []
    for path in sorted(pathlib.Path(rtl).glob("*.sv")):
        text = path.read_text()
        found = DECLARATION.findall(text)
        if not found:
            continue
        module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        if module not in INSTANCES:
            sys.exit(f"PATCH POINTS FAIL: {module} declares patch points but has no instance list")
        for msb, name in found:
            bits = [f"[{b}]" for b in range(int(msb) + 1)] if msb else [""]
            points += [prefix + name + bit for prefix in INSTANCES[module] for bit in bits]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    points = declared_points(args.rtl)
    names = {point.split(".")[-1].split("[")[0] for point in points}
    unpaired = sorted(name for name in names
                      if name.startswith("eco_base_") and "eco_" + name[len("eco_base_"):] not in names)
    if not points:
        sys.exit("PATCH POINTS FAIL: no patch point declared")
    if unpaired:
        sys.exit(f"PATCH POINTS FAIL: no new value for {', '.join(unpaired)}")

    # A net survives when it is declared and reaches at least one pin or assign.
    netlist = pathlib.Path(args.netlist).read_text()
    missing = []
    for point in points:
        token = "\\" + point + " "
        declared = ("wire " + token) in netlist
        if not declared or netlist.count(token) < 2:
            missing.append(point)

    for point in missing:
        print(f"missing: {point}")
    if missing:
        sys.exit(f"PATCH POINTS FAIL: {len(missing)} of {len(points)} nets lost in {args.netlist}")
    print(f"PATCH POINTS PASS: {len(points)} nets of {len(names)} wires kept in {args.netlist}")


if __name__ == "__main__":
    main()
