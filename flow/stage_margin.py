#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_margin.py  Stage slack against routed slack, endpoint by endpoint
# ----------------------------------------------------------------------------
import argparse
import sys


def read(path):
    slacks = {}
    for line in open(path):
        side, pin, slack = line.rstrip("\n").split("\t")
        slacks[(side, pin)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="endpoint slacks of the routed database")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME:FILE")
    parser.add_argument("--worst", type=int, default=500, help="endpoints compared, worst at the routed database")
    arguments = parser.parse_args()

    final = read(arguments.final)
    print(f"{'Stage':<10} {'Check':<6} {'Endpoints':>9} {'Most optimistic (ns)':>21} {'Mean (ns)':>10} "
          f"{'Worst at stage (ns)':>20} {'Worst routed (ns)':>18}")
    for entry in arguments.stage:
        name, path = entry.split(":", 1)
        stage = read(path)
        for side in ("max", "min"):
            ends = sorted((slack, pin) for (kind, pin), slack in final.items() if kind == side)[:arguments.worst]
            pairs = [(stage[(side, pin)], slack) for slack, pin in ends if (side, pin) in stage]
            if not pairs:
                print(f"stage_margin: no common {side} endpoint in {path}")
                return 1
            gaps = [early - late for early, late in pairs]
            worst_stage = min(value for (kind, _), value in stage.items() if kind == side)
            print(f"{name:<10} {'setup' if side == 'max' else 'hold':<6} {len(pairs):9d} {max(gaps):21.4f} "
                  f"{sum(gaps) / len(gaps):10.4f} {worst_stage:20.4f} {ends[0][0]:18.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
