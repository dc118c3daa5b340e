#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_chain.py  Copy of the stitched netlist with one chain cut
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3, help="position of the chain in scan_chains.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    data = json.loads(Path(arguments.chains).read_text())
    entries = data.get("chains", data) if isinstance(data, dict) else data
    if isinstance(entries, dict):
        entries = list(entries.values())
    chain = entries[arguments.chain]
    flops = next(chain[key] for key in ("flops", "cells", "instances", "order") if key in chain)
    flops = [flop if isinstance(flop, str) else flop.get("name", flop.get("instance")) for flop in flops]
    if len(flops) < 3:
        sys.exit(f"cut_chain: chain {arguments.chain} has only {len(flops)} flops")

    # The middle flop's scan input is tied low, so everything behind it
    # shifts zeros and the rest of the chain never reaches scan_out.
    victim = flops[len(flops) // 2].replace("\\", "")
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"(\s\\?" + "".join(f"\\\\?{re.escape(c)}" if c in "[]" else re.escape(c) for c in victim)
                         + r"\s*\([^;]*?)\.SCD\s*\([^()]*\)", re.S)
    cut, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"cut_chain: no SCD pin found on {victim}")
    Path(arguments.out).write_text(cut)

    # The failure that the scan check must report for this cut
    port = re.escape(str(chain.get("scan_out", "")))
    Path(arguments.out + ".expect").write_text(f"{port} (is stuck|is unknown|does not follow|follows)\n")
    print(f"cut_chain: tied the SCD pin of {victim} (position {len(flops) // 2} of chain {arguments.chain}) low")


if __name__ == "__main__":
    main()
