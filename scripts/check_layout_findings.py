#!/usr/bin/env python3
"""Layout findings of the design review on a routed nrx: SRAM pin slews (DR6),
port register clock arrivals (DR10) and SRAM read paths (DR11) at ss."""

import argparse
import re
import sys
from pathlib import Path

SLEW_LIMIT = 0.50
WINDOW = 0.50


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of flow/layout_findings.tcl")
    parser.add_argument("--report", help="table of every figure, for the run record")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    if "FINDINGS_END" not in text:
        print(f"FAIL  {args.log} does not end with FINDINGS_END: the report did not run to the end")
        return 1
    slews = [(pin, float(value)) for pin, value in re.findall(r"^SLEW (\S+) (\S+)$", text, re.M)]
    arrivals = [(reg, clock, float(latency), float(offset))
                for reg, clock, latency, offset in re.findall(r"^LATENCY (\S+) (\S+) (\S+) (\S+)$", text, re.M)]
    reads = [(end, float(slack)) for end, slack in re.findall(r"^READ (\S+) (\S+)$", text, re.M)]
    means = dict(re.findall(r"^MEAN (\S+) (\S+)$", text, re.M))

    failures = []
    if len(slews) != 282:
        failures.append(f"DR6: {len(slews)} SRAM address and mask pins reported, not 282")
    if not arrivals or set(means) != {"core_clk", "ring_clk"}:
        failures.append("DR10: no port registers or no mean arrival of both clocks")
    if len(reads) != 576:
        failures.append(f"DR11: {len(reads)} read registers reported, not 576")

    worst_slew = max(slews, key=lambda item: item[1]) if slews else ("none", 0.0)
    over = [pin for pin, value in slews if value > SLEW_LIMIT]
    print(f"DR6   {len(slews)} SRAM address and mask pins, worst {worst_slew[1]:.3f} ns at {worst_slew[0]}, "
          f"{len(over)} over {SLEW_LIMIT} ns")
    if over:
        failures.append(f"DR6: {len(over)} pins over {SLEW_LIMIT} ns, such as {over[0]}")

    for clock in sorted(means):
        own = [item for item in arrivals if item[1] == clock]
        if not own:
            continue
        worst = max(own, key=lambda item: abs(item[3]))
        outside = [item for item in own if abs(item[3]) > WINDOW]
        print(f"DR10  {clock}: mean arrival {float(means[clock]):.3f} ns, {len(own)} port registers from "
              f"{min(i[3] for i in own):+.3f} to {max(i[3] for i in own):+.3f} ns, worst {worst[0]}, "
              f"{len(outside)} outside +-{WINDOW} ns")
        if outside:
            failures.append(f"DR10: {len(outside)} {clock} port registers outside +-{WINDOW} ns, such as {outside[0][0]}")

    worst_read = min(reads, key=lambda item: item[1]) if reads else ("none", 0.0)
    negative = [end for end, slack in reads if slack < 0]
    print(f"DR11  {len(reads)} read registers, worst slack {worst_read[1]:.3f} ns at {worst_read[0]}, "
          f"{len(negative)} negative")
    if negative:
        failures.append(f"DR11: {len(negative)} read paths with negative slack, such as {negative[0]}")

    if args.report:
        with open(args.report, "w") as report:
            for pin, value in sorted(slews, key=lambda item: -item[1]):
                report.write(f"slew\t{pin}\t{value:.3f}\n")
            for reg, clock, latency, offset in sorted(arrivals, key=lambda item: -abs(item[3])):
                report.write(f"arrival\t{reg}\t{clock}\t{latency:.3f}\t{offset:+.3f}\n")
            for end, slack in sorted(reads, key=lambda item: item[1]):
                report.write(f"read\t{end}\t{slack:.3f}\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("LAYOUT FINDINGS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
