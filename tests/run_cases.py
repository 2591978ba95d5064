#!/usr/bin/env python3
"""Runs top-level testbench cases that are not among sign-off's runs, and holds them to the pending list."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Cases of tests/cases that fail on the present design. Each stays here, under
# its row bench-NAME in signoff/pending, until it passes and joins the runs of
# design.json.
OPEN_CASES = {
    "gap_wait": "+seed=13",
}

MODELS = [
    ROOT / "tests" / "unit" / "frontend" / "clock_gate_cell.sv",
    ROOT / "tb" / "macros" / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
    ROOT / "tb" / "macros" / "sky130_sram_1kbyte_1rw1r_8x1024_8.v",
]


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and ":" not in fields[0] and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def build(out):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(path) for path in MODELS] + [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--assert", "--top-module", design["bench"]["top"], "-Mdir", str(out / "obj"),
               "-o", "bench"] + sources
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the testbench did not build, see {out / 'build.log'}")
    return out / "obj" / "bench"


def run(binary, name, plusargs, out, period_ns):
    """True when the run ends with BENCH PASS and holds no failure."""
    command = [str(binary), f"+test={name}"] + plusargs.split() + [f"+period_ns={period_ns}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    text = result.stdout + result.stderr
    (out / f"{name}.log").write_text(text)
    lines = [line for line in text.splitlines() if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    passed = result.returncode == 0 and lines[-1:] == ["BENCH PASS"] and not failed
    for line in failed[:12]:
        print(f"  {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="cases to run")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "open_cases")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list; a case that fails under its row bench-NAME is an open item")
    args = parser.parse_args()

    out = pathlib.Path(os.path.realpath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    binary = build(out)
    listed = pending_keys(args.pending)
    unlisted = []
    stale = []
    for name, plusargs in OPEN_CASES.items():
        if args.only and name not in args.only:
            continue
        passed = run(binary, name, plusargs, out, period_ns)
        key = f"bench-{name}"
        if not passed and key not in listed:
            unlisted.append(key)
        if passed and key in listed:
            stale.append(key)
        opened = " (open in the pending list)" if not passed and key in listed else ""
        print(f"{name}: {'PASS' if passed else 'FAIL'}{opened}, log {out / (name + '.log')}")
    for key in stale:
        print(f"{key} passes: remove its row from the pending list and give the case a run in design.json")
    if unlisted or stale:
        print(f"open cases: {len(unlisted)} unlisted failures, {len(stale)} stale pending rows")
        return 1
    print("open cases: every failure is listed in the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
