#!/usr/bin/env python3
"""Four-state reset check: no control output of nrx is unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

from simulation import ROOT, CheckError, finish, four_state, rtl_files, write_file_list

SCENARIOS = ["both", "core_after_ring", "ring_after_core", "core_alone", "ring_alone"]
SIGNALS = ["re_ready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tkeep",
           "harq_valid", "harq_proc", "harq_crc_ok", "harq_iterations", "harq_busy",
           "ring_tx_valid", "ring_tx_last", "ul_out_valid"]
TESTBENCH = ROOT / "scripts/reset_x_tb.sv"


def check_scenario(file_list, scenario, out, seed, timeout):
    log = out / f"{scenario}.log"
    code, text = four_state(file_list, "reset_x_tb", log, seed, [f"+scenario={scenario}"], timeout)
    known = set(re.findall(r"^SIGNAL (\w+) known in \d+ samples$", text, re.M))
    problems = []
    for line in text.splitlines():
        if re.search(r"SIGNAL \w+ (unknown|never)", line):
            problems.append(line.strip())
    missing = [name for name in SIGNALS if name not in known]
    if missing and not problems:
        problems.append(f"no result for {', '.join(missing)}")
    if not re.search(rf"^DONE {scenario} at ", text, re.M):
        problems.append("the run did not reach its end")
    if code != 0 and not any("SIGNAL" in problem for problem in problems):
        problems.append(f"simulator exit code {code}, last lines of {log}:")
        problems += [f"  {line}" for line in text.splitlines()[-8:]]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist of nrx in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the listed RTL file SOURCE")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS,
                        help="run only these scenarios (default all)")
    parser.add_argument("--out", default=str(ROOT / "build/checks/reset_x"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            if args.replace:
                raise CheckError("--replace applies to the RTL only")
            netlist = Path(args.netlist).resolve()
            if not netlist.is_file():
                raise CheckError(f"missing netlist {netlist}")
            design = [str(netlist)]
        else:
            design = rtl_files(item.split("=", 1) for item in args.replace)
        file_list = out / "files.f"
        write_file_list(file_list, design, TESTBENCH, netlist=bool(args.netlist))
        print(f"design: {args.netlist or 'RTL'}" + "".join(f", {item}" for item in args.replace))

        failures = 0
        for scenario in args.scenario or SCENARIOS:
            problems = check_scenario(file_list, scenario, out, args.seed, args.timeout)
            print(f"{'FAIL' if problems else 'ok  '}  {scenario}")
            for problem in problems:
                print(f"      {problem}")
            failures += bool(problems)
    except CheckError as error:
        print(f"FAIL reset check cannot run: {error}")
        sys.exit(1)
    finish(failures, "reset check")


if __name__ == "__main__":
    main()
