#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py  Flow's routed slack against sign-off's
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES   = ("func", "shift")
LIMIT   = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the flow's 6_final_MODE_CORNER.rpt")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--table", help="write the table here as well")
    arguments = parser.parse_args()

    path = Path(arguments.signoff)
    if not path.is_file():
        print(f"CHECK correlation FAIL: missing {path}")
        return 1
    figures = json.loads(path.read_text()).get("figures", {})

    rows, failures = [], []
    for mode in MODES:
        for corner, name in CORNERS.items():
            report = Path(arguments.reports) / f"6_final_{mode}_{corner}.rpt"
            if not report.is_file():
                failures.append(f"missing {report}")
                continue
            found = re.search(r"^final timing: mode \S+ corner \S+ setup (\S+) hold (\S+) ns$",
                              report.read_text(), re.M)
            if not found:
                failures.append(f"no slack line in {report}")
                continue
            for side, flow in zip(("setup", "hold"), map(float, found.groups())):
                key = f"{side}_slack_{mode}_{name}_ns"
                if key not in figures:
                    failures.append(f"sign-off gives no {key}")
                    continue
                difference = flow - figures[key]
                rows.append((mode, corner, side, flow, figures[key], difference))
                if abs(difference) > LIMIT + 1e-9:
                    failures.append(f"{side} {mode} {corner}: flow {flow:.4f} ns, sign-off {figures[key]:.4f} ns")

    lines = [f"{'Mode':<6}  {'Corner':<6}  {'Check':<5}  {'Flow (ns)':>9}  {'Sign-off (ns)':>13}  {'Difference (ps)':>15}"]
    lines += [f"{mode:<6}  {corner:<6}  {side:<5}  {flow:9.4f}  {signoff:13.4f}  {difference * 1000:15.1f}"
              for mode, corner, side, flow, signoff, difference in rows]
    print("\n".join(lines))
    if arguments.table:
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    if not rows:
        failures.append("no figure compared")
    if failures:
        print(f"CHECK correlation FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"CHECK correlation PASS: {len(rows)} slacks within {LIMIT * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
