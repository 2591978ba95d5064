#!/usr/bin/env python3
"""Cell area by kind and half-perimeter wire demand against the track supply of met1 to met4."""

import argparse
import collections
import re
import sys

import numpy

# Tracks per micron of met1 to met4 (pitches 0.34, 0.46, 0.68 and 0.92 um),
# less the flow's global-route adjustment of 20%
SUPPLY = (1 / 0.34 + 1 / 0.46 + 1 / 0.68 + 1 / 0.92) * 0.8
BIN = 20.0
UNIT = re.compile(r"(u_turbo\.g_engine\[\d\]|u_turbo\.u_decisions|u_turbo|u_soft_buffer|g_extr\[\d\]|u_[a-z_]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells")
    parser.add_argument("nets")
    parser.add_argument("--band", default="520,480,2590,1470",
                        help="x0,y0,x1,y1 of the region to sum, in um")
    args = parser.parse_args()

    area = collections.Counter()
    count = collections.Counter()
    placed = []
    with open(args.cells) as cells:
        for line in cells:
            kind, size, x, y, name = line.split(None, 4)
            area[kind] += float(size)
            count[kind] += 1
            placed.append((kind, float(size), float(x), float(y), name.strip().replace("\\", "")))
    if not area:
        sys.exit("no cells read")
    total = sum(area.values())
    print(f"cell area {total / 1e6:.3f} mm2 in {sum(count.values())} cells")
    for kind, size in area.most_common(12):
        print(f"  {kind:22s} {count[kind]:7d} {size / 1e6:.4f} mm2")
    hold = sum(size for kind, size in area.items() if kind.startswith("hold:"))
    print(f"  hold cells together {sum(n for k, n in count.items() if k.startswith('hold:'))} {hold / 1e6:.4f} mm2")

    x0, y0, x1, y1 = (float(value) for value in args.band.split(","))
    columns, rows = int(x1 // BIN) + 1, int(y1 // BIN) + 1
    classes = {"under 100 um": (0, 100), "100 to 500 um": (100, 500), "500 um and over": (500, 1e12)}
    demand = {name: numpy.zeros((rows, columns)) for name in classes}
    length = collections.Counter()
    nets = 0
    with open(args.nets) as listing:
        for line in listing:
            fields = line.split()
            left, bottom, right, top = (float(value) for value in fields[1:5])
            wire = right - left + top - bottom
            name = next(name for name, (low, high) in classes.items() if low <= wire < high)
            length[name] += wire
            nets += 1
            i0, i1 = int(left // BIN), int(right // BIN) + 1
            j0, j1 = int(bottom // BIN), int(top // BIN) + 1
            i1, j1 = min(i1, columns), min(j1, rows)
            if i0 >= columns or j0 >= rows:
                continue
            demand[name][j0:j1, i0:i1] += wire / ((i1 - i0) * (j1 - j0))
    if not nets:
        sys.exit("no nets read")

    # Units by place: each bin of 30 um takes the unit that owns most of the
    # registers in it, since only registers keep their hierarchical names
    owners = collections.defaultdict(collections.Counter)
    for kind, size, x, y, name in placed:
        unit = UNIT.match(name)
        if unit and "df" in kind:
            owners[(int(x // 30), int(y // 30))][unit.group(1)] += 1
    owner = {key: votes.most_common(1)[0][0] for key, votes in owners.items()}
    unit_area = collections.Counter()
    for kind, size, x, y, name in placed:
        if kind != "tapvpwrvgnd":
            unit_area[owner.get((int(x // 30), int(y // 30)), "none")] += size
    unit_wire = collections.Counter()
    with open(args.nets) as listing:
        for line in listing:
            left, bottom, right, top = (float(value) for value in line.split()[1:5])
            key = (int((left + right) / 2 // 30), int((bottom + top) / 2 // 30))
            unit_wire[owner.get(key, "none")] += right - left + top - bottom
    print("unit by place: cell area, half-perimeter wire of the nets centred there, wire per cell area")
    for unit, wire in unit_wire.most_common(10):
        print(f"  {unit:24s} {unit_area[unit] / 1e6:.3f} mm2 {wire / 1e6:5.2f} m {wire / max(unit_area[unit], 1):5.1f} um/um2")

    supply = SUPPLY * BIN * BIN
    region = (slice(int(y0 // BIN), int(y1 // BIN)), slice(int(x0 // BIN), int(x1 // BIN)))
    print(f"half-perimeter wire {sum(length.values()) / 1e6:.2f} m in {nets} nets; "
          f"share of the derated tracks in the band {args.band}:")
    combined = sum(demand.values())[region] / supply
    for name in classes:
        share = demand[name][region] / supply
        print(f"  {name:16s} {length[name] / 1e6:5.2f} m  mean {share.mean():.3f}  90th percentile {numpy.percentile(share, 90):.3f}")
    print(f"  all              {sum(length.values()) / 1e6:5.2f} m  mean {combined.mean():.3f}  "
          f"90th percentile {numpy.percentile(combined, 90):.3f}  highest {combined.max():.2f}")


if __name__ == "__main__":
    main()
