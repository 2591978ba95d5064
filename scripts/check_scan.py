#!/usr/bin/env python3
"""Scan shift check: a pattern goes through each of the 16 chains of a stitched netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

from netlist import Netlist, read_liberty
from simulation import ROOT, CheckError, finish, four_state, write_file_list

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
LIBERTY = [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"]
TESTBENCH = ROOT / "scripts/scan_shift_tb.sv"
CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["ring_clk"]


def scan_loads(netlist, net, end_port):
    """Next scan input (SCD pin or the chain's scan_out) seen through buffers and inverters."""
    loads, _ = netlist.sinks(net, through_inverters=True)
    return [((instance, pin), inversions) for instance, pin, inversions in loads
            if pin == "SCD" or (instance, pin) == ("port", end_port)]


def clock_root(netlist, instance):
    """Clock port of a flop, traced back through buffers and clock gates."""
    net = netlist.pin_net(instance, "CLK")
    inversions = 0
    for _ in range(64):
        driver, _, inverted = netlist.source(net, through_inverters=True)
        inversions += inverted
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1] if inversions % 2 == 0 else f"inverted {driver[1]}"
        if driver[1] != "GCLK":
            return f"{driver[0]}/{driver[1]}"
        net = netlist.pin_net(driver[0], "CLK")
    return None


def trace_chains(netlist):
    """Flops of each chain in shift order, from scan_in to scan_out."""
    chains, problems = [], []
    for chain in range(CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in netlist.ports or end not in netlist.ports:
            raise CheckError(f"no port {start} or {end} in {netlist.path}")
        flops, inversions, seen = [], 0, set()
        net = start
        while True:
            loads = scan_loads(netlist, net, end)
            if len(loads) != 1:
                names = ", ".join(f"{instance}/{pin}" for (instance, pin), _ in loads) or "nothing"
                where = flops[-1] if flops else start
                problems.append(f"chain {chain}: {where} feeds {names}, not one scan input")
                break
            (instance, pin), passed = loads[0]
            inversions += passed
            if instance == "port":
                break
            if instance in seen:
                problems.append(f"chain {chain}: loops back to {instance}")
                break
            seen.add(instance)
            flops.append(instance)
            net = netlist.pin_net(instance, "Q")
            if net is None:
                problems.append(f"chain {chain}: {instance} has no Q net")
                break
        clocks = sorted({clock_root(netlist, flop) or "unknown" for flop in flops})
        if clocks != [CHAIN_CLOCKS[chain]] and flops:
            problems.append(f"chain {chain}: clocked by {', '.join(clocks)}, expected {CHAIN_CLOCKS[chain]}")
        if inversions % 2:
            problems.append(f"chain {chain}: an odd number of inverters on the chain")
        chains.append(flops)
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of nrx")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        netlist = Netlist(args.netlist, read_liberty(LIBERTY))
        scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
        chains, problems = trace_chains(netlist)
        for problem in problems:
            print(f"FAIL  structure: {problem}")
        failures += len(problems)
        on_chains = sum(len(flops) for flops in chains)
        print(f"structure: {len(scan_flops)} scan flops in {args.netlist}, {on_chains} on the chains")
        if on_chains != len(scan_flops):
            print(f"FAIL  structure: {len(scan_flops) - on_chains} scan flops on no chain")
            failures += 1

        file_list = out / "files.f"
        write_file_list(file_list, [str(Path(args.netlist).resolve())], TESTBENCH, netlist=True)
        cycles = 2 * max(len(flops) for flops in chains) + 200 if not problems else len(scan_flops) + 200
        code, text = four_state(file_list, "scan_shift_tb", out / "shift.log", args=[f"+cycles={cycles}"],
                                timeout=args.timeout)
        results = {int(chain): (int(length), int(checked), int(wrong)) for chain, length, checked, wrong in
                   re.findall(r"^CHAIN (\d+) length (-?\d+) checked (\d+) mismatches (\d+)$", text, re.M)}
        print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'shift length':>12} {'bits compared':>13}  result")
        for chain in range(CHAINS):
            if chain not in results:
                print(f"{chain:>5} {CHAIN_CLOCKS[chain]:>9} {len(chains[chain]):>6} {'-':>12} {'-':>13}  FAIL no result")
                failures += 1
                continue
            length, checked, wrong = results[chain]
            verdict = "ok"
            if length < 0:
                verdict = "FAIL never seen at scan_out"
            elif wrong:
                verdict = f"FAIL {wrong} bits wrong"
            elif length != len(chains[chain]):
                verdict = "FAIL length differs from the structure"
            elif checked < length + 64:
                verdict = "FAIL too few bits compared"
            failures += verdict != "ok"
            print(f"{chain:>5} {CHAIN_CLOCKS[chain]:>9} {len(chains[chain]):>6} {length:>12} {checked:>13}  {verdict}")
        if code != 0 and not failures:
            print(f"FAIL  simulator exit code {code}, last lines of {out / 'shift.log'}:")
            print("\n".join(f"      {line}" for line in text.splitlines()[-8:]))
            failures += 1
    except CheckError as error:
        print(f"FAIL scan check cannot run: {error}")
        sys.exit(1)
    finish(failures, "scan shift")


if __name__ == "__main__":
    main()
