#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal.py  TopMetal2, TM2.bR, notch and die edge on the GDS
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
DIE_WIDTH     = 4608.0
LAYER_NAMES   = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
                 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
                 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
PURPOSES      = {0: "drawing", 2: "pin", 25: "label"}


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


def outside_die(layout, top, die):
    problems = []
    dbu = layout.dbu
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                    layout.get_info(index).datatype)):
        reach = top.bbox(index)
        if reach.empty() or die.contains(reach.p1) and die.contains(reach.p2):
            continue

        # Only the strips between the die and the layer's extent are searched,
        # and every shape that touches one is judged by its own box, so that a
        # label's point on the edge passes and one beyond it fails.
        strips = []
        if reach.left < die.left:
            strips.append(kdb.Box(reach.left, reach.bottom, die.left, reach.top))
        if reach.right > die.right:
            strips.append(kdb.Box(die.right, reach.bottom, reach.right, reach.top))
        if reach.bottom < die.bottom:
            strips.append(kdb.Box(reach.left, reach.bottom, reach.right, die.bottom))
        if reach.top > die.top:
            strips.append(kdb.Box(reach.left, die.top, reach.right, reach.top))
        count, overhang, first, seen = 0, 0, None, set()
        for strip in strips:
            shapes = top.begin_shapes_rec_touching(index, strip)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                past = max(die.left - box.left, box.right - die.right, die.bottom - box.bottom, box.top - die.top)
                key = (box.left, box.bottom, box.right, box.top, shapes.shape().is_text())
                if past > 0 and key not in seen:
                    seen.add(key)
                    count += 1
                    if past > overhang:
                        overhang, first = past, box
                shapes.next()
        if count:
            info = layout.get_info(index)
            name = LAYER_NAMES.get(info.layer, "layer")
            purpose = PURPOSES.get(info.datatype, "datatype")
            problems.append(f"{count} {name} {purpose} shapes ({info.layer}/{info.datatype}) outside the die, "
                            f"up to {overhang * dbu:.3f} um past its edge at ({first.left * dbu:.2f}, "
                            f"{first.bottom * dbu:.2f}) to ({first.right * dbu:.2f}, {first.top * dbu:.2f})")
    return problems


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

    # ---------------------------------------------------------------- die box
    die_layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) == DIE_AREA]
    die_shapes = kdb.Region()
    for index in die_layers:
        die_shapes.insert(top.shapes(index))
    if not die_shapes.is_empty():
        die = die_shapes.bbox()
        source = "the GDS die area (189/4)"
    elif arguments.die_height:
        die = kdb.Box(0, 0, int(round(DIE_WIDTH / dbu)), int(round(arguments.die_height / dbu)))
        source = "the flow's DIE_HEIGHT"
    else:
        problems.append("no die area in the GDS and no --die-height")
        return problems, notes
    bottom, height = die.bottom * dbu, die.height() * dbu

    # ---------------------------------------------------------------- die edge
    notes.append(f"die ({die.left * dbu:.2f}, {die.bottom * dbu:.2f}) to ({die.right * dbu:.2f}, "
                 f"{die.top * dbu:.2f}) um from {source}")
    problems += outside_die(layout, top, die)

    # ---------------------------------------------------------------- notch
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
                        help="pass only if the check fails with every such reason and no other")
    arguments = parser.parse_args()

    problems, notes = check(arguments)
    for note in notes:
        print(f"topmetal: {note}")
    for problem in problems:
        print(f"topmetal: FAIL {problem}")
    reason = "; ".join(problems)
    if arguments.expect_fail:
        missed = [pattern for pattern in arguments.expect_fail
                  if not any(re.search(pattern, problem) for problem in problems)]
        stray = [problem for problem in problems
                 if not any(re.search(pattern, problem) for pattern in arguments.expect_fail)]
        if problems and not missed and not stray:
            print(f"CHECK topmetal-bad PASS: {arguments.gds} fails the check ({reason})")
            return 0
        print(f"CHECK topmetal-bad FAIL: {arguments.gds} gave '{reason or 'PASS'}', "
              f"missing {', '.join(missed) or 'nothing'}, unexpected {'; '.join(stray) or 'nothing'}")
        return 1
    print("CHECK topmetal PASS" if not problems else f"CHECK topmetal FAIL: {reason}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
