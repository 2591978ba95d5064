#!/usr/bin/env python3
"""Holds the hand-off views of nrx to each other: pins, directions, antenna data, size and labels."""

import argparse
import re
import sys
from pathlib import Path

from simulation import CheckError

SUPPLIES = {"VDD", "VSS"}
# Static in every mode by case analysis, so the timing models have no arc on them
UNTIMED_INPUTS = {"scan_en", "test_mode"}


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing view {path}")
    return path.read_text()


def lef_view(path):
    """Size and pins of the LEF macro: direction, use and antenna keywords of each."""
    text = read(path)
    size = re.search(r"\n  SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if not re.search(r"\nMACRO nrx\n", text) or not size:
        raise CheckError(f"{path}: no macro nrx with a size")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        if not direction or not use or "PORT" not in body:
            raise CheckError(f"{path}: pin {name} lacks a direction, a use or a shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1),
                      "antenna": set(re.findall(r"(ANTENNA\w+)", body))}
    if not pins:
        raise CheckError(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_view(path):
    """Pins of cell nrx in a timing model, with direction and timing types."""
    text = read(path)
    if not re.search(r'\bcell\s*\(\s*"?nrx"?\s*\)', text):
        raise CheckError(f"{path}: no cell nrx")
    pins = {}
    chunks = re.split(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
    for name, body in zip(chunks[1::2], chunks[2::2]):
        body = re.split(r"\n\s*(?:pin|bus|pg_pin)\s*\(", body)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        pins[name] = {"direction": direction.group(1), "timing": set(re.findall(r"timing_type\s*:\s*(\w+)", body))}
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, supplies


def netlist_view(path):
    """Ports of module nrx, bit by bit, with their directions."""
    text = read(path)
    module = re.search(r"\bmodule nrx\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module nrx")
    header = set(re.findall(r"[\\\w\[\]]+", module.group(1)))
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if name not in header:
                raise CheckError(f"{path}: {direction} {name} is not in the port list")
            if high == "":
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no port declarations")
    return ports


def spef_view(path):
    """Ports of a SPEF file, read up to its first net."""
    ports, section = {}, None
    directions = {"I": "input", "O": "output", "B": "inout"}
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing view {path}")
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN ") and '"nrx"' not in line:
                raise CheckError(f"{path}: not the design nrx")
            if line.startswith("*D_NET"):
                break
            if line.startswith("*"):
                section = line.split()[0]
                if section == "*PORTS":
                    continue
            if section == "*PORTS" and line.strip():
                name, direction = line.split()[:2]
                ports[name.replace("\\", "")] = directions[direction]
    if not ports:
        raise CheckError(f"{path}: no *PORTS section")
    return ports


def sdc_view(path):
    """Port names that a written SDC names, and those with a delay or a clock."""
    text = read(path)
    named = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        named.update(group.split())
    timed = set()
    for group in re.findall(r"(?:set_input_delay|set_output_delay|create_clock)\b[^\n]*get_ports\s+\{([^}]*)\}", text):
        timed.update(group.split())
    if not timed:
        raise CheckError(f"{path}: no port delays")
    return named, timed


def gds_view(path, top):
    """Text labels of the top cell of a GDS on the metal label layers."""
    import klayout.db as db
    if not Path(path).is_file():
        raise CheckError(f"missing view {path}")
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path}: no cell {top}")
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if 68 <= info.layer <= 72 and info.datatype == 5:
            labels.update(shape.text_string for shape in cell.shapes(index).each(db.Shapes.STexts))
    box = cell.dbbox()
    return labels, (box.width(), box.height())


class Checker:
    def __init__(self):
        self.failed = 0

    def expect(self, topic, problems):
        for problem in problems[:20]:
            print(f"FAIL  {topic}: {problem}")
        if len(problems) > 20:
            print(f"FAIL  {topic}: and {len(problems) - 20} more")
        if problems:
            self.failed += 1
        else:
            print(f"PASS  {topic}")


def compare(reference, other, names):
    """Names missing either way between two views."""
    first, second = names
    problems = [f"{pin} is in the {first} but not in the {second}" for pin in sorted(set(reference) - set(other))]
    problems += [f"{pin} is in the {second} but not in the {first}" for pin in sorted(set(other) - set(reference))]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--netlist-pg", required=True, help="netlist with supply pins")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()
    check = Checker()

    try:
        size, lef = lef_view(args.lef)
        signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = set(lef) - set(signals)
        check.expect("LEF supplies", [] if supplies == SUPPLIES else [f"supply pins {sorted(supplies)}, expected VDD and VSS"])

        # Antenna data: gate area on inputs, diffusion area on outputs and metal on every signal pin
        problems = []
        for name, pin in sorted(signals.items()):
            needed = {"ANTENNAPARTIALMETALAREA"}
            needed.add("ANTENNAGATEAREA" if pin["direction"] == "input" else "ANTENNADIFFAREA")
            for keyword in sorted(needed - pin["antenna"]):
                problems.append(f"{name} has no {keyword}")
        check.expect("LEF antenna data", problems)

        directions = {name: pin["direction"] for name, pin in signals.items()}

        for path in args.liberty:
            pins, pg = liberty_view(path)
            problems = compare(directions, pins, ("LEF", f"Liberty {Path(path).name}"))
            problems += [f"{name} is {pins[name]['direction']} in the Liberty, {direction} in the LEF"
                         for name, direction in sorted(directions.items())
                         if name in pins and pins[name]["direction"] != direction]
            problems += [f"{name} has no timing arc" for name in sorted(pins)
                         if name not in UNTIMED_INPUTS and not pins[name]["timing"]]
            if pg != SUPPLIES:
                problems.append(f"supply pins {sorted(pg)}, expected VDD and VSS")
            check.expect(f"Liberty {Path(path).name}", problems)

        ports = netlist_view(args.netlist)
        problems = compare(directions, ports, ("LEF", "netlist"))
        problems += [f"{name} is {ports[name]} in the netlist, {direction} in the LEF"
                     for name, direction in sorted(directions.items()) if name in ports and ports[name] != direction]
        check.expect(f"netlist {Path(args.netlist).name}", problems)

        ports = netlist_view(args.netlist_pg)
        check.expect(f"netlist {Path(args.netlist_pg).name}", compare(lef, ports, ("LEF", "netlist with supplies")))

        for path in args.spef:
            ports = spef_view(path)
            check.expect(f"SPEF {Path(path).name}", compare(directions, ports, ("LEF", "SPEF")))

        for path in args.sdc:
            named, timed = sdc_view(path)
            problems = [f"{name} is named in the SDC but not a pin" for name in sorted(named - set(lef))]
            problems += [f"{name} has no delay or clock in the SDC" for name in sorted(set(signals) - timed)]
            check.expect(f"SDC {Path(path).name}", problems)

        labels, box = gds_view(args.gds, "nrx")
        problems = compare(lef, labels, ("LEF", "GDS labels"))
        if abs(box[0] - size[0]) > 0.005 or abs(box[1] - size[1]) > 0.005:
            problems.append(f"GDS is {box[0]:.3f} x {box[1]:.3f} um, LEF {size[0]} x {size[1]} um")
        check.expect(f"GDS {Path(args.gds).name}", problems)
    except CheckError as error:
        print(f"FAIL  view check cannot run: {error}")
        sys.exit(1)

    if check.failed:
        print(f"FAIL  views: {check.failed} checks failed")
        sys.exit(1)
    print(f"PASS  views: {len(signals)} signal pins and {len(supplies)} supplies agree")


if __name__ == "__main__":
    main()
