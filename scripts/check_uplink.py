#!/usr/bin/env python3
"""Uplink pass-through: two plain register stages and no logic from ul_in_* to ul_out_*."""

import argparse
import os
import re
import sys
from pathlib import Path

from netlist import Netlist, read_liberty
from simulation import ROOT, CheckError, finish, four_state, rtl_files, write_file_list

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
LIBERTY = [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"]
TESTBENCH = ROOT / "scripts/uplink_tb.sv"
BITS = [(f"ul_in_data[{bit}]", f"ul_out_data[{bit}]") for bit in range(128)] + [("ul_in_valid", "ul_out_valid")]


def stage_problem(netlist, instance):
    """Why a flop is not a plain stage clocked by core_clk, or None."""
    cell = netlist.cell_of(instance)
    if cell.clear_or_preset:
        return f"{instance} ({cell.name}) has a reset or set"
    if cell.clocked_on != "CLK":
        return f"{instance} ({cell.name}) is not clocked on the rising edge of CLK"
    clock, _, inversions = netlist.source(netlist.pin_net(instance, "CLK"), through_inverters=True)
    if clock != ("port", "core_clk") or inversions % 2:
        return f"{instance} is clocked from {clock}, not from core_clk through buffers"
    state = cell.next_state.replace(" ", "")
    if state == "D":
        return None
    if state == "(D&!SCE)|(SCD&SCE)":
        enable, _, inversions = netlist.source(netlist.pin_net(instance, "SCE"), through_inverters=True)
        if enable != ("port", "scan_en") or inversions % 2:
            return f"{instance} has its scan enable from {enable}, not from scan_en"
        return None
    return f"{instance} ({cell.name}) has logic in front of its flop ({cell.next_state})"


def data_loads(netlist, net):
    """Loads of a net other than scan inputs, with the buffers and inverters passed.

    Repair may put in inverter pairs, which are buffers, but an odd count
    inverts the bit and counts as logic."""
    loads, passed = netlist.sinks(net, through_inverters=True)
    inverted = [f"{instance}/{pin}" for instance, pin, inversions in loads if inversions % 2]
    return [(instance, pin) for instance, pin, _ in loads if pin != "SCD"], passed, inverted


def check_structure(path):
    netlist = Netlist(path, read_liberty(LIBERTY))
    problems = []
    buffered = 0
    for port_in, port_out in BITS:
        for port in (port_in, port_out):
            if port not in netlist.ports:
                problems.append(f"no port {port}")
        if problems:
            break
        path_buffers = []
        net = port_in
        stages = []
        for _ in range(4):
            loads, buffers, inverted = data_loads(netlist, net)
            path_buffers += buffers
            if inverted:
                problems.append(f"{port_in}: an odd number of inverters in front of {', '.join(inverted)}")
                break
            if loads == [("port", port_out)]:
                break
            if len(loads) != 1 or loads[0][1] != "D":
                names = ", ".join(f"{instance}/{pin}" for instance, pin in loads) or "nothing"
                problems.append(f"{port_in}: stage {len(stages) + 1} drives {names}, not one flop D pin")
                break
            instance = loads[0][0]
            reason = stage_problem(netlist, instance)
            if reason:
                problems.append(f"{port_in}: {reason}")
                break
            stages.append(instance)
            net = netlist.pin_net(instance, "Q")
            if net is None:
                problems.append(f"{port_in}: {instance} has no Q net")
                break
        else:
            problems.append(f"{port_in}: more than three stages without reaching {port_out}")
        if not problems or not problems[-1].startswith(port_in):
            if len(stages) != 2:
                problems.append(f"{port_in}: {len(stages)} register stages to {port_out} "
                                f"({', '.join(stages) or 'none'}), two expected")
            driver, _, _ = netlist.source(port_out, through_inverters=True)
            if stages and driver != (stages[-1], "Q"):
                problems.append(f"{port_out}: driven by {driver}, not by the second stage")
        buffered += bool(path_buffers)
    print(f"structure: {len(BITS)} bits of {netlist.name} in {path}, "
          f"{buffered} with buffers or inverter pairs on the way")
    return problems


def check_simulation(design, netlist, out, timeout):
    file_list = out / ("files_netlist.f" if netlist else "files_rtl.f")
    write_file_list(file_list, design, TESTBENCH, netlist=netlist)
    code, text = four_state(file_list, "uplink_tb", out / ("netlist.log" if netlist else "rtl.log"),
                            args=(), timeout=timeout)
    problems = [line.strip() for line in text.splitlines() if "UPLINK mismatch in" in line]
    match = re.search(r"^UPLINK checked (\d+) cycles, (\d+) mismatches$", text, re.M)
    if not match:
        problems.append("the run did not reach its end")
    elif int(match.group(2)) or not int(match.group(1)):
        problems.append(match.group(0))
    else:
        print(f"simulation: {match.group(0)} ({'netlist' if netlist else 'RTL'})")
    if code != 0 and not any("mismatch" in problem for problem in problems):
        problems.append(f"simulator exit code {code}, last lines:")
        problems += [f"  {line}" for line in text.splitlines()[-8:]]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized or placed netlist of nrx")
    parser.add_argument("--simulate", choices=["rtl", "netlist", "both", "none"], default="both")
    parser.add_argument("--out", default=str(ROOT / "build/checks/uplink"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        problems = check_structure(args.netlist)
        for problem in problems[:20]:
            print(f"FAIL  {problem}")
        if len(problems) > 20:
            print(f"FAIL  ... {len(problems) - 20} more")
        failures += len(problems)
        runs = {"rtl": [False], "netlist": [True], "both": [False, True], "none": []}[args.simulate]
        for on_netlist in runs:
            design = [str(Path(args.netlist).resolve())] if on_netlist else rtl_files()
            problems = check_simulation(design, on_netlist, out, args.timeout)
            for problem in problems:
                print(f"FAIL  {'netlist' if on_netlist else 'RTL'} simulation: {problem}")
            failures += len(problems)
    except CheckError as error:
        print(f"FAIL uplink check cannot run: {error}")
        sys.exit(1)
    finish(failures, "uplink pass-through")


if __name__ == "__main__":
    main()
