#!/usr/bin/env python3
"""Negative runs: each check must fail, with its own message, on a damaged copy of its input."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD = ROOT / "build/checks/bad"
CASES = ["reset", "uplink", "derates", "derates-old", "derates-hold", "scan", "trunks"]


def damaged(source, script, target):
    """Copy of a file edited by a sed script from tests/checks, which must change it."""
    source, target = Path(source), BAD / target
    if not source.is_file():
        raise FileNotFoundError(f"missing input {source}")
    text = subprocess.run(["sed", "-f", str(ROOT / "tests/checks" / script), str(source)],
                          check=True, stdout=subprocess.PIPE, text=True).stdout
    if text == source.read_text():
        raise ValueError(f"tests/checks/{script} leaves {source} unchanged")
    target.write_text(text)
    return target


def prepare(case, args):
    """Command of a case and the lines its output must hold."""
    python = sys.executable
    if case == "reset":
        copy = damaged(ROOT / "rtl/nrx_scheduler.sv", "reset_removed.sed", "nrx_scheduler.sv")
        return ([python, "scripts/check_reset_x.py", "--replace", f"rtl/nrx_scheduler.sv={copy}",
                 "--out", str(BAD / "reset_x")], ["SIGNAL harq_crc_ok unknown"])
    if case == "uplink":
        copy = damaged(args.synth_netlist, "uplink_extra_stage.sed", "nrx_uplink_stage.v")
        return ([python, "scripts/check_uplink.py", "--netlist", str(copy), "--simulate", "netlist",
                 "--out", str(BAD / "uplink")], ["ul_in_valid: 3 register stages", "UPLINK mismatch"])
    if case == "derates-hold":
        libs = BAD / "sram_libs"
        libs.mkdir(parents=True, exist_ok=True)
        damaged(Path(args.sram_lib_dir) / "sky130_sram_2kbyte_1rw1r_32x512_8.lib", "sram_hold_positive.sed",
                "sram_libs/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
        other = Path(args.sram_lib_dir) / "sky130_sram_1kbyte_1rw1r_8x1024_8.lib"
        (libs / other.name).write_text(other.read_text())
        return ([python, "scripts/check_derates.py", "--netlist", str(args.synth_netlist), "--sram-lib-dir", str(libs),
                 "--out", str(BAD / case)],
                ["sky130_sram_2kbyte_1rw1r_32x512_8: hold time +0.056 ns above 0"])
    if case in ("derates", "derates-old"):
        script = "derate_changed.sed" if case == "derates" else "derate_old.sed"
        common = damaged(ROOT / "constraints/nrx_common.sdc", script, f"nrx_common_{case}.sdc")
        func = BAD / f"func_{case}.sdc"
        text = (ROOT / "constraints/func.sdc").read_text()
        if "source constraints/nrx_common.sdc" not in text:
            raise ValueError("constraints/func.sdc does not source constraints/nrx_common.sdc")
        func.write_text(text.replace("source constraints/nrx_common.sdc", f"source {common}"))
        expected = (["sky130_sram_1kbyte_1rw1r_8x1024_8 early derate 0.9000, expected 0.87"] if case == "derates" else
                    ["sky130_sram_2kbyte_1rw1r_32x512_8 late derate 2.2000, expected 2.43",
                     "no sky130_sram_1kbyte_1rw1r_8x1024_8 cell_check late setting"])
        return ([python, "scripts/check_derates.py", "--netlist", str(args.synth_netlist), "--sdc", str(func),
                 "--sram-lib-dir", str(args.sram_lib_dir), "--out", str(BAD / case)], expected)
    if case == "scan":
        copy = damaged(args.stitched_netlist, "scan_cut.sed", "nrx_scan_cut.v")
        return ([python, "scripts/check_scan.py", "--netlist", str(copy), "--out", str(BAD / "scan")],
                ["scan flops on no chain", "bits wrong"])
    copy = damaged(ROOT / "tests/checks/clock_trunks.def", "clock_trunks_bad.sed", "clock_trunks_bad.def")
    return ([python, "scripts/check_clock_trunks.py", "--def", str(copy), "--report", str(BAD / "trunks.txt")],
            ["FAIL   core_trunk", "FAIL   ring_clk", "met4     0.300      29.0  FAIL   core_clk",
             "met2     0.140       0.5  FAIL   core_clk"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help=f"cases to run, of {', '.join(CASES)} (default all)")
    parser.add_argument("--synth-netlist", default=str(ROOT / "build/flow/synth/engines4/nrx.v"))
    parser.add_argument("--stitched-netlist", default=str(ROOT / "build/checks/nrx_placed.v"))
    parser.add_argument("--sram-lib-dir", default=str(ROOT / "build/flow/lib"))
    args = parser.parse_args()

    unknown = [case for case in args.cases if case not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    BAD.mkdir(parents=True, exist_ok=True)
    failures = 0
    for case in args.cases or CASES:
        try:
            command, expected = prepare(case, args)
        except (OSError, ValueError, subprocess.CalledProcessError) as error:
            print(f"FAIL  {case}: the damaged input cannot be made: {error}")
            failures += 1
            continue
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (BAD / f"{case}.txt").write_text(result.stdout)
        missing = [line for line in expected if line not in result.stdout]
        if result.returncode == 0 or missing:
            print(f"FAIL  {case}: exit code {result.returncode}, missing {missing or 'nothing'} "
                  f"(output in {BAD / f'{case}.txt'})")
            failures += 1
            continue
        shown = [line for line in result.stdout.splitlines() if any(text in line for text in expected)]
        print(f"ok    {case}: failed as it must, exit code {result.returncode}")
        for line in shown[:4]:
            print(f"      {line.strip()}")
    if failures:
        print(f"FAIL negative runs: {failures} failure(s)")
        sys.exit(1)
    print("PASS negative runs")


if __name__ == "__main__":
    main()
