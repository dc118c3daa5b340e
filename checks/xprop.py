#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop.py  Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
KIT        = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB   = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB   = KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
KIT_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
TESTBENCH  = ROOT / "checks/xprop_tb.sv"


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    return result.returncode


def simulate(arguments):
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    source = out / "source"
    source.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    for name in design["files"]:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, source / name)
    for path in KIT_MODELS + [CELL_LIB, SRAM_LIB, TESTBENCH]:
        if not path.is_file():
            return False, f"missing {path}"

    # ---------------------------------------------------------------- planted fault
    if arguments.patch:
        with open(arguments.patch) as patch:
            applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(source)],
                                     stdin=patch, capture_output=True, text=True)
        (out / "patch.log").write_text(applied.stdout + applied.stderr)
        if applied.returncode != 0:
            return False, f"{arguments.patch} does not apply (see {out}/patch.log)"

    # ---------------------------------------------------------------- elaboration
    # Icarus 13 rejects variable indexes into multi-dimensional packed arrays
    # (strobe_manager), so Yosys elaborates the RTL first. Its ?: muxes give X
    # for an unknown select where an RTL if-statement takes the else branch,
    # so X shows here more readily than in a simulation of the sources.
    elaborated = out / "rtl_elaborated.v"
    files = " ".join(design["files"])
    slots = f"-G STROBE_SLOTS={arguments.strobe_slots} " if arguments.strobe_slots else ""
    script = (f"read_liberty -lib {CELL_LIB}; read_liberty -lib {SRAM_LIB}; "
              f"read_slang {slots}--top {design['top']} --keep-hierarchy {files}; "
              f"hierarchy -check -top {design['top']}; proc; chformal -remove; opt_clean; "
              f"write_verilog -noattr {elaborated.resolve()}")
    if run(["yosys", "-q", "-p", script], out / "yosys.log", 600, cwd=source) != 0:
        return False, f"Yosys could not elaborate the RTL (see {out}/yosys.log)"

    # ---------------------------------------------------------------- simulation
    binary = out / "xprop.vvp"
    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(binary),
                       str(TESTBENCH), str(elaborated)] + [str(model) for model in KIT_MODELS]
    if run(compile_command, out / "iverilog.log", 600) != 0 or not binary.is_file():
        errors = [line for line in (out / "iverilog.log").read_text().splitlines() if "error" in line.lower()]
        return False, f"Icarus could not compile ({errors[0] if errors else 'see ' + str(out / 'iverilog.log')})"
    try:
        run(["vvp", "-n", str(binary)], out / "xprop.log", arguments.timeout)
    except subprocess.TimeoutExpired:
        return False, f"the simulation ran past {arguments.timeout} s"

    lines = (out / "xprop.log").read_text().splitlines()
    for line in lines:
        if line.startswith("XPROP"):
            print(line)
    verdicts = [line for line in lines if re.match(r"XPROP (PASS|FAIL)", line)]
    if not verdicts:
        return False, f"the simulation ended without a verdict (see {out}/xprop.log)"
    if verdicts[-1] == "XPROP PASS":
        return True, ""
    first = next((line for line in lines if line.startswith("XPROP") and "cycles" not in line), verdicts[-1])
    return False, first.removeprefix("XPROP ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--strobe-slots", type=int, help="default: the RTL's own value")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--expect-fail", metavar="REGEX", help="pass only if the check fails with a matching reason")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    passed, reason = simulate(arguments)
    if arguments.expect_fail:
        if not passed and re.search(arguments.expect_fail, reason):
            print(f"CHECK xprop-bad PASS: {arguments.patch} fails the check ({reason})")
            return 0
        print(f"CHECK xprop-bad FAIL: {arguments.patch} gave '{reason or 'PASS'}', "
              f"expected a failure matching '{arguments.expect_fail}'")
        return 1
    print(f"CHECK xprop PASS" if passed else f"CHECK xprop FAIL: {reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
