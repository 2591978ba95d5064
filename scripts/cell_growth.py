#!/usr/bin/env python3
"""Cell area added, removed and resized between saved stages, by cause."""
import argparse
import collections
import re
import sys

# Name prefixes that the layout steps give their cells, and the cause
CAUSES = [
    ("load_slew", "slew, capacitance and fanout repair"),
    ("max_cap", "slew, capacitance and fanout repair"),
    ("max_length", "slew, capacitance and fanout repair"),
    ("wire", "slew, capacitance and fanout repair"),
    ("split", "slew, capacitance and fanout repair"),
    ("rebuffer", "setup repair, buffers"),
    ("hold", "hold repair"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("cts", "clock tree"),
    ("reset_tree", "reset tree"),
    ("ANTENNA", "antenna diodes"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("TAP", "taps"),
    ("PHY", "taps"),
]


def cause_of(name):
    for prefix, cause in CAUSES:
        if name.startswith(prefix):
            return cause
    return "setup repair, rebuilt logic"


def read(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not a cell line: {line.rstrip()}")
            cells[fields[0]] = (fields[1], float(fields[2]))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="STAGE=CELL_LIST, in flow order")
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("need at least two stages")
    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"not STAGE=FILE: {item}")
        stages.append((name, read(path)))

    first_name, before = stages[0]
    start = sum(area for _, area in before.values())
    print(f"{first_name}: {start / 1e6:.4f} mm2 in {len(before)} cells")
    totals = collections.Counter()
    for name, after in stages[1:]:
        added = collections.Counter()
        count = collections.Counter()
        removed = 0.0
        resized = 0.0
        for cell, (master, area) in after.items():
            if cell not in before:
                cause = cause_of(cell)
                added[cause] += area
                count[cause] += 1
            elif before[cell][0] != master:
                resized += area - before[cell][1]
        for cell, (master, area) in before.items():
            if cell not in after:
                removed += area
        total = sum(area for _, area in after.values())
        print(f"{name}: {total / 1e6:.4f} mm2 in {len(after)} cells, resizing {resized / 1e6:+.4f},"
              f" removed {-removed / 1e6:+.4f}")
        for cause, area in added.most_common():
            print(f"  {cause:38s} {count[cause]:6d} cells {area / 1e6:+.4f} mm2")
            totals[cause] += area
        totals["resizing"] += resized
        totals["removed cells"] -= removed
        before = after
    grown = sum(totals.values())
    print(f"growth {grown / 1e6:+.4f} mm2 ({100 * grown / start:.1f}%) by cause:")
    for cause, area in sorted(totals.items(), key=lambda item: -abs(item[1])):
        print(f"  {cause:38s} {area / 1e6:+.4f} mm2")


if __name__ == "__main__":
    main()
