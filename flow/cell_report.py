#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_report.py  Cell counts by unit and trial die height
# ----------------------------------------------------------------------------
import argparse
import json
import math
import os
import re

WIDTH           = 4608.0
NOTCH_WIDTH     = 2304.0 - 1843.2
NOTCH_DEPTH     = 0.6
ROW_HEIGHT      = 3.78
UTILIZATION     = 0.52
TREE_AND_REPAIR = 1.20
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
UNITS = ["region_arbiter", "cluster_builder", "region_buffer", "region_unit",
         "strobe_manager", "frame_builder", "reg_file", "reg_port"]
CENTRAL = ["strobe_manager", "frame_builder", "reg_file", "reg_port"]


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def is_buffer(cell):
    return re.match(r"sg13g2_buf_\d+$", cell) is not None


def is_tie(cell):
    return cell in ("sg13g2_tiehi", "sg13g2_tielo")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def tally(by_type, areas):
    figures = {"cells": 0, "logic_cells": 0, "buffers": 0, "ties": 0, "flops": 0,
               "macros": 0, "cell_area": 0.0, "scan_area": 0.0, "macro_area": 0.0}
    for cell, count in by_type.items():
        area = areas.get(cell, 0.0) * count
        if is_macro(cell):
            figures["macros"] += count
            figures["macro_area"] += area
            continue
        figures["cells"] += count
        figures["cell_area"] += area
        figures["scan_area"] += areas.get(SCAN_TWINS.get(cell, cell), 0.0) * count
        if is_buffer(cell):
            figures["buffers"] += count
        elif is_tie(cell):
            figures["ties"] += count
        else:
            figures["logic_cells"] += count
        if is_flop(cell):
            figures["flops"] += count
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--strobe-slots", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    areas = {}
    for path in arguments.liberty:
        areas.update(liberty_areas(path))

    # ---------------------------------------------------------------- units
    modules = json.load(open(arguments.units))["modules"]
    units = {name: {"instances": 0} for name in UNITS}
    other = {"instances": 0}
    for module, stats in modules.items():
        unit = module.lstrip("\\").split("$")[0]
        by_type = {cell: count for cell, count in stats["num_cells_by_type"].items()
                   if not cell.startswith("$")}
        entry = units.get(unit, other)
        entry["instances"] += 1
        for key, value in tally(by_type, areas).items():
            entry[key] = entry.get(key, 0) + value
    units["other"] = other

    # ---------------------------------------------------------------- flat
    flat_modules = json.load(open(arguments.flat))["modules"]
    flat = tally(flat_modules["\\rdo_periphery"]["num_cells_by_type"], areas)

    # ---------------------------------------------------------------- trial height
    final_cell_area = flat["scan_area"] * TREE_AND_REPAIR
    core_needed = (final_cell_area + flat["macro_area"]) / UTILIZATION
    height = core_needed / (WIDTH - NOTCH_DEPTH * NOTCH_WIDTH)
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT

    central = {key: sum(units[name].get(key, 0) for name in CENTRAL)
               for key in ("logic_cells", "cell_area", "scan_area")}

    lines = [f"STROBE_SLOTS {arguments.strobe_slots}", ""]
    header = f"{'unit':<16} {'inst':>5} {'cells':>7} {'logic':>7} {'buffers':>7} {'flops':>6} {'area_um2':>10} {'scan_um2':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for name, entry in units.items():
        if not entry["instances"]:
            continue
        lines.append(f"{name:<16} {entry['instances']:>5} {entry.get('cells', 0):>7} "
                     f"{entry.get('logic_cells', 0):>7} {entry.get('buffers', 0):>7} "
                     f"{entry.get('flops', 0):>6} {entry.get('cell_area', 0):>10.0f} "
                     f"{entry.get('scan_area', 0):>10.0f}")
    lines.append("")
    lines.append("Unit rows come from the synthesis that keeps the hierarchy; the flat figures below are the netlist's.")
    lines.append("")
    summary = [
        ("flat cells", flat["cells"]),
        ("flat logic_cells", flat["logic_cells"]),
        ("flat buffers", flat["buffers"]),
        ("flat ties", flat["ties"]),
        ("flat flops", flat["flops"]),
        ("flat cell area um2", round(flat["cell_area"])),
        ("flat area with scan flops um2", round(flat["scan_area"])),
        ("macro area um2", round(flat["macro_area"])),
        ("central logic_cells", central["logic_cells"]),
        ("central area with scan flops um2", round(central["scan_area"])),
        ("estimated final cell area um2", round(final_cell_area)),
        ("trial DIE_HEIGHT um", round(height, 2)),
    ]
    for label, value in summary:
        lines.append(f"{label:<34} {value}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    figures = {"strobe_slots": int(arguments.strobe_slots), "flat": flat, "units": units,
               "central": central, "trial_height_um": round(height, 2)}
    with open(os.path.splitext(arguments.out)[0] + ".json", "w") as handle:
        json.dump(figures, handle, indent=1)
    print(text, end="")


if __name__ == "__main__":
    main()
