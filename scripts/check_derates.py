#!/usr/bin/env python3
"""Long-life derates and transition limits in every mode's SDC, read back by the timer."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["constraints/func.sdc", "constraints/shift.sdc"]


SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
EARLY_CHECK_DERATE = 0.87


def hold_values(path):
    """Every value of the hold and removal tables in a Liberty file."""
    text = Path(path).read_text()
    values = []
    for found in re.finditer(r"timing_type\s*:\s*\"?(hold|removal)_\w+", text):
        rest = text[found.end():]
        following = re.search(r"timing_type\s*:|\bpin\s*\(", rest)
        group = rest[:following.start()] if following else rest
        for table in re.findall(r"values\s*\(([^)]*)\)", group):
            values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table)]
    return values


def check_hold_signs(lib_dir):
    """The early check derate below 1 scales each hold time towards 0, which makes
    the check harder only while every hold time of the macros is at or below 0."""
    failures = 0
    for macro in SRAM_MACROS:
        path = Path(lib_dir) / f"{macro}.lib"
        if not path.is_file():
            print(f"FAIL  {macro}: no Liberty view at {path}")
            failures += 1
            continue
        values = hold_values(path)
        if not values:
            print(f"FAIL  {macro}: no hold or removal table in {path}")
            failures += 1
        elif max(values) > 0:
            print(f"FAIL  {macro}: hold time {max(values):+.3f} ns above 0, which the early check derate "
                  f"{EARLY_CHECK_DERATE} would relax")
            failures += 1
        else:
            print(f"ok    {macro}: {len(values)} hold values from {min(values):.3f} to {max(values):.3f} ns, "
                  f"so the early check derate {EARLY_CHECK_DERATE} moves each towards 0")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of nrx that the SDC is read on")
    parser.add_argument("--sdc", action="append", help="SDC files to check (default every mode's)")
    parser.add_argument("--sram-lib-dir", default=str(ROOT / "build/flow/lib"),
                        help="folder of the SRAM Liberty that the layout reads")
    parser.add_argument("--out", default=str(ROOT / "build/checks/derates"))
    args = parser.parse_args()

    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL derate check cannot run: openroad is not on PATH")
        sys.exit(1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = check_hold_signs(args.sram_lib_dir)
    for sdc in args.sdc or MODES:
        mode = Path(sdc).stem
        environment = dict(os.environ, NRX_NETLIST=str(Path(args.netlist).resolve()),
                           NRX_SDC=str(sdc), NRX_OUT=str(out),
                           NRX_SRAM_LIB_DIR=str(Path(args.sram_lib_dir).resolve()))
        log = out / f"{mode}.log"
        try:
            result = subprocess.run([openroad, "-no_init", "-exit", str(ROOT / "scripts/check_derates.tcl")],
                                    cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=1200)
        except subprocess.TimeoutExpired:
            print(f"FAIL  {mode}: the timer ran past 1200 s")
            failures += 1
            continue
        log.write_text(result.stdout)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(("ok    ", "FAIL", "      "))]
        print("\n".join(verdicts))
        if result.returncode != 0 or not any(line.startswith(f"ok    {mode}:") for line in verdicts):
            if not verdicts:
                print(f"FAIL  {mode}: no verdict, see {log}")
            failures += 1

    if failures:
        print(f"FAIL derates: {failures} failure(s)")
        sys.exit(1)
    print("PASS derates")


if __name__ == "__main__":
    main()
