#!/usr/bin/env python3
"""Clock trunk report: layers and widths of every clock net from the root down to the leaf buffers."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import read_liberty
from simulation import ROOT, CheckError

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
LIBERTY = [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
           KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"]
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
TECH_LEF = PLATFORM_LEF / "sky130_fd_sc_hd.tlef"
CELL_LEFS = [PLATFORM_LEF / "sky130_fd_sc_hd_merged.lef"] + \
    sorted((KIT / "sky130_sram_macros/lef").glob("sky130_sram_*.lef"))
CLOCKS = ["core_clk", "ring_clk"]
TRUNK_LAYERS = ["met3", "met4"]
ACCESS_LAYER = "met2"


def layer_values(path, keyword):
    """First value of a keyword (WIDTH, PITCH) of each layer in the technology LEF."""
    values, layer = {}, None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(rf"\s*{keyword}\s+([0-9.]+)\s*(?:[0-9.]+\s*)?;", line)
        if layer and match and layer not in values:
            values[layer] = float(match.group(1))
        if re.match(r"\s*END\s+\S+", line):
            layer = None
    return values


def layer_widths(path):
    """Default (minimum) width of each routing layer in the technology LEF."""
    return layer_values(path, "WIDTH")


def cell_sizes(paths):
    """Width and height of each cell and macro in the LEF files."""
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if macro and match:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
                macro = None
    if not sizes:
        raise CheckError(f"no cell size in {', '.join(str(path) for path in paths)}")
    return sizes


def statements(lines):
    """DEF statements of a section, each up to its closing semicolon."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Def:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"missing DEF {self.path}")
        self.units = None
        self.components = {}
        self.placements = {}
        self.pins = {}
        self.port_shapes = {}
        self.nets = {}
        self.special = {}
        self.rules = defaultdict(dict)
        self._read()

    def _read(self):
        section, body = None, []
        for line in self.path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                    section, body = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                getattr(self, f"_{section.lower()}")(statements(body))
                section = None
            else:
                body.append(line)
        if self.units is None:
            raise CheckError(f"{self.path}: no UNITS DISTANCE MICRONS line")
        if not self.nets:
            raise CheckError(f"{self.path}: no NETS section")

    def _components(self, entries):
        for entry in entries:
            words = entry.split()
            if words[0] == "-":
                self.components[words[1]] = words[2]
                match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
                if match:
                    self.placements[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))

    def outline(self, instance, sizes):
        """Box of a placed instance in microns: x0, y0, x1, y1."""
        if instance not in self.placements:
            raise CheckError(f"component {instance} is not placed")
        master = self.components[instance]
        if master not in sizes:
            raise CheckError(f"cell {master} of {instance} is in no LEF given")
        x, y, orientation = self.placements[instance]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.units, y / self.units, x / self.units + width, y / self.units + height)

    def _pins(self, entries):
        for entry in entries:
            match = re.search(r"^\s*-\s+(\S+).*\+\s*DIRECTION\s+(\w+)", entry)
            if match:
                self.pins[match.group(1)] = match.group(2).lower()
                self.port_shapes[match.group(1)] = self._port_shapes(match.group(1), entry)

    def _port_shapes(self, name, entry):
        """Boxes of a port's shapes in microns, placed and turned."""
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        rects = re.findall(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           entry)
        if not place or not rects:
            return []
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
                 "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
                 "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}
        if orientation not in turns:
            raise CheckError(f"port {name} has an unknown orientation {orientation}")
        boxes = []
        for rect in rects:
            x0, y0, x1, y1 = (int(value) for value in rect)
            corners = [turns[orientation](u, v) for u in (x0, x1) for v in (y0, y1)]
            boxes.append((min(u for u, _ in corners) / self.units + x / self.units,
                          min(v for _, v in corners) / self.units + y / self.units,
                          max(u for u, _ in corners) / self.units + x / self.units,
                          max(v for _, v in corners) / self.units + y / self.units))
        return boxes

    def _nondefaultrules(self, entries):
        rule = None
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match:
                rule = match.group(1)
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry):
                self.rules[rule][layer] = int(width) / self.units

    # Nets stay as text until a trunk net's wires are wanted, because a
    # routed DEF of the whole block holds tens of millions of words
    def _nets(self, entries):
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
            if match:
                self.nets[match.group(1)] = match.group(2)

    def _specialnets(self, entries):
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
            if match:
                self.special[match.group(1)] = match.group(2)


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def connections(text):
    """Instance and pin pairs of a net, before its first '+' option."""
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])


def wires(words, units, layer_width, rules):
    """(layer, width, length, box) of each wire segment, vias and patches left out; the box in microns."""
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
    found = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
            index += 1
            layer = words[index]
            index += 1
            width = None
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / units
                index += 1
            taper = False
            points = []
            via_seen = False
            while index < len(words) and words[index] not in ("NEW", ";"):
                word = words[index]
                if word == "+":
                    if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    index += 3
                    continue
                if word == "TAPER":
                    taper = True
                elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 1
                elif word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                elif word == "VIRTUAL":
                    index = words.index(")", index) + 1
                    continue
                elif word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    if via_seen:
                        raise CheckError(f"a wire continues after a via on {layer}, which the report does not follow")
                    if points:
                        x = points[-1][0] if x == "*" else int(x)
                        y = points[-1][1] if y == "*" else int(y)
                        length = (abs(x - points[-1][0]) + abs(y - points[-1][1])) / units
                        if width is None:
                            width_used = layer_width.get(layer) if taper or rule is None else \
                                rules.get(rule, {}).get(layer, layer_width.get(layer))
                        else:
                            width_used = width
                        if length > 0:
                            box = (min(x, points[-1][0]) / units, min(y, points[-1][1]) / units,
                                   max(x, points[-1][0]) / units, max(y, points[-1][1]) / units)
                            found.append((layer, width_used, length, box))
                    else:
                        x, y = int(x), int(y)
                    points.append((x, y))
                    index = close + 1
                    continue
                else:
                    via_seen = True
                index += 1
        else:
            index += 1
    return found


def connectivity(design, cells):
    """Driver of each net, its loads, and the nets each instance drives."""
    drivers, loads, outputs = {}, defaultdict(list), defaultdict(list)
    for net, words in design.nets.items():
        for instance, pin in connections(words):
            if instance == "PIN":
                if design.pins.get(pin) == "input":
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(instance)
            if master is None:
                raise CheckError(f"net {net} names a component {instance} that the DEF does not hold")
            if master not in cells:
                raise CheckError(f"cell {master} of {instance} is in no Liberty given")
            direction = cells[master].directions.get(pin.split("[")[0])
            if direction is None:
                raise CheckError(f"cell {master} has no pin {pin}")
            if direction == "output":
                drivers[net] = (instance, pin)
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
    return drivers, loads, outputs


def find_trunks(design, cells, clocks):
    """Clock nets from each root that feed further buffers, inverters or clock gates."""
    drivers, loads, outputs = connectivity(design, cells)

    # The tree builder's dummy loads are buffers with a floating output, so
    # only a cell that drives a net with loads passes the clock on
    def relays(instance):
        cell = cells[design.components[instance]]
        single = not cell.next_state and len(cell.inputs) == 1 and len(cell.outputs) == 1
        driving = any(loads[net] for net in outputs[instance])
        return (single or "GCLK" in cell.directions) and driving

    trunks = []
    for clock in clocks:
        roots = [net for net, driver in drivers.items() if driver == ("PIN", clock)]
        if len(roots) != 1:
            raise CheckError(f"no net from the port {clock}")
        pending, seen = [(roots[0], 0)], set()
        while pending:
            net, level = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            relayed = [instance for instance, _ in loads[net] if relays(instance)]
            if not relayed:
                continue
            trunks.append((clock, level, net, len(relayed), len(loads[net]) - len(relayed)))
            pending += [(output, level + 1) for instance in relayed for output in outputs[instance]]
    return trunks


def trunk_pieces(design, net, minimum, sizes, margin):
    """(layer, width, length, box, kind) of each wire of a trunk net, kind ok, pin or FAIL.

    A piece that lies wholly within the outline of a cell on the net, or a
    shape of a port on the net, widened by one track of the access layer, is
    the way into that pin (the cells' pins are on li1, reached through met1
    and met2, and the clock ports are on met2); any other wire is trunk and
    must keep the rule.
    """
    found = wires(words_of(design.nets[net]), design.units, minimum, design.rules)
    if net in design.special:
        found += wires(words_of(design.special[net]), design.units, minimum, design.rules)
    outlines = []
    for instance, pin in connections(design.nets[net]):
        outlines += design.port_shapes.get(pin, []) if instance == "PIN" else [design.outline(instance, sizes)]
    pieces = []
    for layer, width, length, box in found:
        inside = any(cell[0] - margin <= box[0] and box[2] <= cell[2] + margin and
                     cell[1] - margin <= box[1] and box[3] <= cell[3] + margin for cell in outlines)
        good = layer in TRUNK_LAYERS and width is not None and width >= 2 * minimum[layer] - 1e-6
        pieces.append((layer, width, length, box, "ok" if good else "pin" if inside else "FAIL"))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of nrx")
    parser.add_argument("--report", default=str(ROOT / "build/checks/clock_trunks.txt"))
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    parser.add_argument("--cell-lef", action="append",
                        help="LEF with the sizes of the cells and macros (default the kit's cells and SRAMs)")
    parser.add_argument("--clock", action="append", help=f"clock ports (default {' and '.join(CLOCKS)})")
    args = parser.parse_args()
    clocks = args.clock or CLOCKS

    try:
        minimum = layer_widths(args.tech_lef)
        for layer in TRUNK_LAYERS:
            if layer not in minimum:
                raise CheckError(f"no width of {layer} in {args.tech_lef}")
        pitches = layer_values(args.tech_lef, "PITCH")
        if ACCESS_LAYER not in pitches:
            raise CheckError(f"no pitch of {ACCESS_LAYER} in {args.tech_lef}")
        margin = pitches[ACCESS_LAYER]
        sizes = cell_sizes(args.cell_lef or CELL_LEFS)
        design = Def(args.def_file)
        trunks = find_trunks(design, read_liberty(LIBERTY), clocks)
        if not trunks:
            raise CheckError("no clock net drives a buffer or gate")

        # Wires of each trunk net, summed by layer, width and kind
        rule = ", ".join(f"{layer} {2 * minimum[layer]:.2f} um" for layer in TRUNK_LAYERS)
        lines = [f"Clock trunk nets of {design.path.name}. Every wire must be on {' or '.join(TRUNK_LAYERS)} "
                 f"at twice the minimum width ({rule}). Vias and patches are not wires. A wire wholly within "
                 f"the outline of a cell or a shape of a port on the net, widened by {margin:.2f} um "
                 f"(one {ACCESS_LAYER} track), is the way into that pin and is listed as 'pin'.", ""]
        column = max(len(clock) for clock in clocks) + 2
        header = (f"{'clock':<{column}} {'level':>5} {'relays':>6} {'leaves':>6}  {'layer':<5} {'width um':>8} "
                  f"{'length um':>9}  {'result':<6} net")
        lines += [header, "-" * len(header)]
        broken = unrouted = 0
        off_rule, access = defaultdict(float), defaultdict(float)
        access_pieces = 0
        for clock, level, net, relayed, leaves in trunks:
            start = f"{clock:<{column}} {level:>5} {relayed:>6} {leaves:>6}  "
            found = trunk_pieces(design, net, minimum, sizes, margin)
            if not found:
                unrouted += 1
                lines.append(f"{start}{'-':<5} {'-':>8} {'-':>9}  {'FAIL':<6} {net} (no wires)")
                continue
            totals = defaultdict(float)
            for layer, width, length, box, kind in found:
                totals[(layer, width, kind)] += length
                if kind == "pin":
                    access[layer] += length
                    access_pieces += 1
                elif kind == "FAIL":
                    off_rule[layer] += length
            for (layer, width, kind), length in sorted(totals.items(),
                                                       key=lambda item: (item[0][0], item[0][1] or 0, item[0][2])):
                broken += kind == "FAIL"
                shown = f"{width:.3f}" if width is not None else "?"
                lines.append(f"{start}{layer:<5} {shown:>8} {length:>9.1f}  {kind:<6} {net}")
        by_layer = lambda lengths: ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths)) or "none"
        lines += ["", f"{len(trunks)} trunk nets, {broken} wire groups breaking the rule, "
                      f"{unrouted} nets without wires",
                  f"wire off the rule, um: {by_layer(off_rule)}",
                  f"ways into pins, {access_pieces} pieces, um: {by_layer(access)}"]
    except CheckError as error:
        print(f"FAIL clock trunk report cannot run: {error}")
        sys.exit(1)

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "FAIL" in line or not line.startswith(tuple(clocks))))
    print(f"report: {report}")
    if broken or unrouted:
        print("FAIL clock trunks")
        sys.exit(1)
    print("PASS clock trunks")


if __name__ == "__main__":
    main()
