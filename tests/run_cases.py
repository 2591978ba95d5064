#!/usr/bin/env python3
"""Runs top-level testbench cases that are not among sign-off's runs, and holds them to the pending list."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Cases of tests/cases that fail on the present design, with their plusargs.
# Each stays here, under its row bench-NAME in signoff/pending, until it
# passes and joins the runs of design.json.
OPEN_CASES = {}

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


# Lines that the simulator prints itself after $finish
SIMULATOR_REPORT = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")
FAILURE_MARKS = ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed", "Aborting")


def run(binary, name, plusargs, out, period_ns):
    """True when the bench's own last line is BENCH PASS and no line anywhere shows a failure."""
    command = [str(binary), f"+test={name}"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") + "\nthe run took longer than 600 s\n"
        code = None
    (out / f"{name}.log").write_text(text)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not SIMULATOR_REPORT.match(line)]
    failed = [line for line in lines if any(mark in line for mark in FAILURE_MARKS)]
    if code != 0:
        failed.append(f"exit code {code}")
    for line in failed[:12]:
        print(f"  {line}")
    return not failed and bench_lines[-1:] == ["BENCH PASS"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="cases to run")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "open_cases")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list; a case that fails under its row bench-NAME is an open item")
    args = parser.parse_args()

    unknown = sorted(set(args.only or ()) - set(OPEN_CASES))
    if unknown:
        print(f"not an open case: {' '.join(unknown)}")
        return 1
    listed = pending_keys(args.pending)
    rows = sorted(key for key in listed if key.startswith("bench-") and key[len("bench-"):] not in OPEN_CASES)
    if rows:
        print(f"pending rows without an open case: {' '.join(rows)}")
        return 1
    cases = {name: plusargs for name, plusargs in OPEN_CASES.items() if not args.only or name in args.only}
    if not cases:
        print("open cases: none to run")
        return 0

    out = pathlib.Path(os.path.realpath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    binary = build(out)
    unlisted = []
    stale = []
    for name, plusargs in cases.items():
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
