#!/usr/bin/env python3
"""Clock trunk wire off the rule in a routed DEF, and the nets routed beside it, as Tcl for the trunk repair."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import check_clock_trunks as trunks
from netlist import read_liberty
from simulation import CheckError

BUCKET = 50.0


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of nrx")
    parser.add_argument("--halo", type=float, default=0.0,
                        help="distance in um round each piece off the rule within which other nets' wires count; "
                             "0 lists no such nets")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    try:
        minimum = trunks.layer_widths(trunks.TECH_LEF)
        margin = trunks.layer_values(trunks.TECH_LEF, "PITCH")[trunks.ACCESS_LAYER]
        sizes = trunks.cell_sizes(trunks.CELL_LEFS)
        design = trunks.Def(args.def_file)
        found = trunks.find_trunks(design, read_liberty(trunks.LIBERTY), trunks.CLOCKS)
        if not found:
            raise CheckError("no clock net drives a buffer or gate")
        trunk_nets = {net for _, _, net, _, _ in found}

        off_rule = []
        for net in sorted(trunk_nets):
            for layer, width, length, box, kind in trunks.trunk_pieces(design, net, minimum, sizes, margin):
                if kind == "FAIL":
                    off_rule.append((net, layer, width, length, box))

        # Other nets with wire within the halo of each trunk net's pieces off the rule
        areas = [(net, (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo))
                 for net, _, _, _, box in off_rule]
        neighbours = {net: set() for net, _, _, _, _ in off_rule}
        if areas and args.halo > 0:
            buckets = defaultdict(list)
            for trunk, area in areas:
                for column in range(int(area[0] // BUCKET), int(area[2] // BUCKET) + 1):
                    for row in range(int(area[1] // BUCKET), int(area[3] // BUCKET) + 1):
                        buckets[(column, row)].append((trunk, area))
            for net, text in design.nets.items():
                if net in trunk_nets or "ROUTED" not in text:
                    continue
                for _, _, _, box in trunks.wires(trunks.words_of(text), design.units, minimum, design.rules):
                    for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                        for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                            for trunk, area in buckets.get((column, row), ()):
                                if overlaps(box, area):
                                    neighbours[trunk].add(net)
    except (CheckError, KeyError) as error:
        print(f"FAIL trunk pieces cannot be found: {error}")
        sys.exit(1)

    def tcl_list(names):
        return " ".join("{" + name + "}" for name in sorted(names))

    total = sum(length for _, _, _, length, _ in off_rule)
    lengths = {}
    for net, _, _, length, _ in off_rule:
        lengths[net] = lengths.get(net, 0.0) + length
    everyone = set().union(*neighbours.values()) if neighbours else set()
    lines = [f"set trunk_off_rule_um {total:.2f}",
             f"set trunk_nets_off_rule [list {tcl_list(lengths)}]",
             f"set trunk_neighbour_nets [list {tcl_list(everyone)}]",
             "set trunk_groups [dict create]"]
    for net in sorted(lengths, key=lambda name: -lengths[name]):
        lines.append(f"dict set trunk_groups {{{net}}} [list {lengths[net]:.2f} [list {tcl_list(neighbours[net])}]]")
    # Each piece as net, layer, width, length and box in um, for the widening
    # of single-width paths (tools/trunk_widen.tcl)
    lines.append("set trunk_piece_list {}")
    lines += [f"lappend trunk_piece_list [list {{{net}}} {layer} {width:.3f} {length:.2f} "
              + " ".join(f"{value:.3f}" for value in box) + "]"
              for net, layer, width, length, box in off_rule]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(off_rule)} trunk pieces off the rule, {total:.1f} um, on "
          f"{len(lengths)} nets; {len(everyone)} nets within {args.halo} um")


if __name__ == "__main__":
    main()
