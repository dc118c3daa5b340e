#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal.py  TopMetal2, TM2.bR and notch layers on the final GDS
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

TOP_METAL2    = 134
TOP_VIA2      = 133
INDUCTOR      = (27, 0)
DIE_AREA      = (189, 4)
NOTCH_LAYERS  = {"Metal1": 8, "Metal2": 10, "Metal3": 30}
TEXT_TYPE     = 25
NOTCH_X       = (1843.2, 2304.0)
NOTCH_DEPTH   = 0.6
WIDE_LINE     = 5.0
WIDE_SPACE    = 5.0
PARALLEL_RUN  = 50.0


def layers_of(layout, number):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype != TEXT_TYPE]


def region(layout, cell, indexes, box=None):
    shapes = kdb.Region()
    for index in indexes:
        if box is None:
            shapes.insert(cell.begin_shapes_rec(index))
        else:
            shapes.insert(cell.begin_shapes_rec_overlapping(index, box))
    return shapes


def check(arguments):
    if not Path(arguments.gds).is_file():
        return [f"missing {arguments.gds}"], []
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return [f"cannot read {arguments.gds} ({error})"], []
    top = layout.cell(arguments.top) if arguments.top else None
    if top is None:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            return [f"{len(tops)} top cells and none named {arguments.top}"], []
        top = layout.cell(tops[0])
    dbu = layout.dbu
    problems, notes = [], []

    # ---------------------------------------------------------------- TopMetal2
    metal = region(layout, top, layers_of(layout, TOP_METAL2))
    vias = region(layout, top, layers_of(layout, TOP_VIA2))
    if not metal.is_empty():
        box = metal.bbox()
        problems.append(f"{metal.count()} TopMetal2 shapes within "
                        f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if not vias.is_empty():
        problems.append(f"{vias.count()} TopVia2 shapes")

    # TM2.bR as the kit deck states it: lines that keep a width above 5 um
    # after sizing down and up again, against every TopMetal2 edge, where the
    # two run side by side for more than 50 um. The check runs unshielded,
    # because a wide line's own TopMetal2 edge otherwise shields it and two
    # wide lines side by side pass.
    inductor = region(layout, top, [index for index in layout.layer_indexes()
                                    if (layout.get_info(index).layer, layout.get_info(index).datatype) == INDUCTOR])
    half = int(round(WIDE_LINE / 2 / dbu))
    wide = (metal - inductor).sized(-half).sized(half)
    spacing = metal.separation_check(wide, int(round(WIDE_SPACE / dbu)), False, kdb.Region.Euclidian, None,
                                     int(round(PARALLEL_RUN / dbu)) + 1, None, False)
    if spacing.count():
        first = spacing.bbox()
        problems.append(f"TM2.bR: {spacing.count()} places with TopMetal2 lines under {WIDE_SPACE} um apart "
                        f"beside a line wider than {WIDE_LINE} um for over {PARALLEL_RUN} um, near "
                        f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f})")
    if metal.is_empty():
        notes.append("TM2.bR measured: no TopMetal2 shape, so no line can break it")
    else:
        notes.append(f"TM2.bR measured on {metal.count()} TopMetal2 shapes ({wide.count()} wide): "
                     f"{spacing.count()} violations")

    # ---------------------------------------------------------------- notch
    die_layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) == DIE_AREA]
    die = kdb.Region()
    for index in die_layers:
        die.insert(top.shapes(index))
    if not die.is_empty():
        bottom, height = die.bbox().bottom * dbu, die.bbox().height() * dbu
        source = "the GDS die area (189/4)"
    elif arguments.die_height:
        bottom, height = 0.0, arguments.die_height
        source = "the flow's DIE_HEIGHT"
    else:
        problems.append("no die area in the GDS and no --die-height")
        return problems, notes
    notch = kdb.Box(int(round(NOTCH_X[0] / dbu)), int(round(bottom / dbu)),
                    int(round(NOTCH_X[1] / dbu)), int(round((bottom + NOTCH_DEPTH * height) / dbu)))
    notes.append(f"notch x {NOTCH_X[0]}..{NOTCH_X[1]} um, y {bottom:.2f}..{bottom + NOTCH_DEPTH * height:.2f} um "
                 f"(height {height:.2f} um from {source})")
    for name, number in NOTCH_LAYERS.items():
        inside = region(layout, top, layers_of(layout, number), notch) & kdb.Region(notch)
        if not inside.is_empty():
            first = inside.bbox()
            problems.append(f"{inside.count()} {name} shapes in the notch, within "
                            f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f}) to "
                            f"({first.right * dbu:.2f}, {first.top * dbu:.2f})")
    return problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="rdo_periphery")
    parser.add_argument("--die-height", type=float, help="used only when the GDS has no die area")
    parser.add_argument("--expect-fail", metavar="REGEX", action="append",
                        help="pass only if the check fails with every such reason")
    arguments = parser.parse_args()

    problems, notes = check(arguments)
    for note in notes:
        print(f"topmetal: {note}")
    for problem in problems:
        print(f"topmetal: FAIL {problem}")
    reason = "; ".join(problems)
    if arguments.expect_fail:
        missed = [pattern for pattern in arguments.expect_fail if not re.search(pattern, reason)]
        if problems and not missed:
            print(f"CHECK topmetal-bad PASS: {arguments.gds} fails the check ({reason})")
            return 0
        print(f"CHECK topmetal-bad FAIL: {arguments.gds} gave '{reason or 'PASS'}', "
              f"missing {', '.join(missed)}")
        return 1
    print("CHECK topmetal PASS" if not problems else f"CHECK topmetal FAIL: {reason}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
