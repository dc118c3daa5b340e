#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py  Pin order and sides on the final database
# ----------------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--json", required=True, help="database summary to write")
    arguments = parser.parse_args()

    if not Path(arguments.odb).is_file():
        print(f"CHECK pins FAIL: missing {arguments.odb}")
        return 1

    # The floorplan gate's own pin rules, read from the final database. Its
    # other rules (utilization, notch, macros, layers, scan) are left to it.
    summary = check_floorplan.summarise(arguments.odb)
    Path(arguments.json).write_text(json.dumps(summary))
    failures, notes, misses = check_floorplan.check(summary, trial=True, hold_aspect=False)
    pins = [failure for failure in failures if failure.startswith("pins:")]
    signal = summary["pins"]
    top = sum(1 for name, *rest in signal if name.startswith("mtx_"))
    print(f"pins: {len(signal)} pin shapes, {top} on the top edge, {len(signal) - top} at the foot of the central column")
    for failure in pins[:20]:
        print(f"pins: FAIL {failure}")
    if not signal:
        print("CHECK pins FAIL: the database has no signal pins")
        return 1
    if pins:
        print(f"CHECK pins FAIL: {pins[0]}" + (f" (and {len(pins) - 1} more)" if len(pins) > 1 else ""))
        return 1
    print("CHECK pins PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
