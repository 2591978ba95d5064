#!/usr/bin/env python3
"""Long-life derates and transition limits in every mode's SDC, read back by the timer."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["constraints/func.sdc", "constraints/shift.sdc"]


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

    failures = 0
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
        print(f"FAIL derates: {failures} mode(s) failed")
        sys.exit(1)
    print("PASS derates")


if __name__ == "__main__":
    main()
