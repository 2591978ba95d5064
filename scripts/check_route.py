#!/usr/bin/env python3
"""Route check of the flow in CI: holds a routed database's figures to signoff/pending."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Figures that must be zero whatever signoff/pending says
ALWAYS = {
    "illegal_macros": "illegal macro",
    "open_supply_pins": "unconnected supply pin",
    "unrouted_nets": "unrouted net",
}

# Figures that may stand only under a pending key of the route check
PENDING = {
    "setup_wns_ns": "route-setup",
    "hold_wns_ns": "route-hold",
    "router_drc": "route-drc",
}


def pending_rows(path):
    """Rows of the pending list: key and reason."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            words = line.split(None, 1)
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def pending_figure(reason):
    """The figure that a pending row's reason starts with: a slack in ns or a count."""
    found = re.match(r"\s*(-?\d+(?:\.\d+)?)", reason)
    return float(found.group(1)) if found else None


def read_log(path, mode):
    """FIGURE lines, SDC messages and constraint gaps of one mode's report log."""
    text = Path(path).read_text()
    if "SDC_BEGIN" not in text or "SDC_END" not in text:
        raise ValueError(f"{path}: the constraints were not read to the end")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[name] = float(value)
    for name in list(ALWAYS) + ["setup_wns_ns", "hold_wns_ns", "grid_VDD_whole", "grid_VSS_whole"]:
        if name not in figures:
            raise ValueError(f"{path}: no figure {name}")
    sdc = text[text.index("SDC_BEGIN"):text.index("SDC_END")]
    unmatched = [line for line in sdc.splitlines()
                 if re.search(r"WARNING|ERROR", line) and re.search(r"not found|no .* match|matches nothing", line, re.I)]
    if "SETUP_BEGIN" not in text or "SETUP_END" not in text:
        raise ValueError(f"{path}: the constraint check did not run to the end")
    setup = text[text.index("SETUP_BEGIN"):text.index("SETUP_END")]
    gaps = [line for line in setup.splitlines() if re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line)]
    return figures, unmatched, gaps


def router_drc(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"missing router DRC report {path}")
    return sum(1 for line in Path(path).read_text().splitlines() if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", metavar=("MODE", "LOG"), required=True,
                        help="log of flow/route_report.tcl for one mode")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"),
                        help="pending list whose route rows, each starting with its figure, are open items")
    parser.add_argument("--strict", action="store_true",
                        help="fail on every miss, listed or not (the run of make signoff)")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    failures = []
    lines = []
    worst = {}
    for mode, log in args.report:
        figures, unmatched, gaps = read_log(log, mode)
        for name, what in ALWAYS.items():
            if figures[name] != 0:
                failures.append(f"{mode}: {int(figures[name])} {what}(s)")
        for supply in ("VDD", "VSS"):
            if figures[f"grid_{supply}_whole"] != 1:
                failures.append(f"{mode}: the {supply} grid is not connected")
        for line in unmatched:
            failures.append(f"{mode}: constraint matches nothing: {line.strip()}")
        for line in gaps:
            failures.append(f"{mode}: constraint gap: {line.strip()}")
        for name in ("setup_wns_ns", "hold_wns_ns"):
            worst[name] = min(worst.get(name, 0.0), figures[name])
        lines.append(f"{mode}: setup WNS {figures['setup_wns_ns']:.3f} ns, hold WNS {figures['hold_wns_ns']:.3f} ns, "
                     f"slew {int(figures.get('max_slew_violations', -1))}, "
                     f"capacitance {int(figures.get('max_capacitance_violations', -1))}")

    worst["router_drc"] = -router_drc(args.drc)
    lines.append(f"router DRC violations {-worst['router_drc']}")
    for name, key in PENDING.items():
        if worst[name] >= 0:
            continue
        # A row holds its miss at the figure it starts with (a slack, or a
        # count of violations), so a worse figure fails
        bound = pending_figure(rows.get(key, ""))
        if name == "router_drc" and bound is not None:
            bound = -bound
        if key not in rows:
            failures.append(f"{name} {worst[name]:g} and no pending row {key}")
        elif args.strict:
            failures.append(f"{name} {worst[name]:g}, listed as {key}; a strict run fails on it")
        elif bound is None:
            failures.append(f"{name} {worst[name]:g}, and the pending row {key} gives no figure")
        elif worst[name] < bound - 1e-9:
            failures.append(f"{name} {worst[name]:g}, worse than the {bound:g} of the pending row {key}")
        else:
            lines.append(f"{name} {worst[name]:g} stands under pending row {key}")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL  {failure}")
    print("ROUTE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
