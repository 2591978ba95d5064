#!/usr/bin/env python3
"""Holds the placed design of nrx and the flow's settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

KEEP_OUT = 15.0
GAP_KEEP_OUT = 5.0
TARGET_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.03
REGION_DENSITY_LIMIT = 0.65
ASPECT_RATIO = 1.6
ROW_HEIGHT = 2.72
CORE_CHAINS = 15
CHAIN_BALANCE = 1.10
SOFT_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
EXTR_MACRO = "sky130_sram_1kbyte_1rw1r_8x1024_8"

PIN_SIDES = [
    (r"re_|ring_|core_clk$|core_rst_n$|ring_clk$|ring_rst_n$", "north"),
    (r"m_axis_|harq_|scan_|test_mode$", "south"),
    (r"ul_in_", "west"),
    (r"ul_out_", "east"),
]

PASS_THROUGH = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
FLOP = re.compile(r"__s?e?df")
SCAN_FLOP = re.compile(r"__se?df")
ASYNC_INPUTS = {"core_rst_n", "ring_rst_n"}


class Failures:
    def __init__(self, pending, strict):
        self.items = []
        self.pending = pending
        self.strict = strict

    def check(self, ok, group, text, figure=None):
        # A miss whose group stands in the pending list as floorplan-GROUP is
        # open while its figure is no worse than the one the row starts with;
        # in a strict run, and for a row without a figure, it fails as well.
        row = f"floorplan-{group}"
        bound = pending_figure(self.pending.get(row, ""))
        note = ""
        if ok:
            verdict = "PASS"
        elif row not in self.pending:
            verdict = "FAIL"
        elif self.strict:
            verdict, note = "FAIL", f" (listed as {row}; a strict run fails on it)"
        elif figure is None or bound is None:
            verdict, note = "FAIL", f" (the pending row {row} gives no figure for this miss)"
        elif figure > bound + 1e-9:
            verdict, note = "FAIL", f" (worse than the {bound:g}% of the pending row {row})"
        else:
            verdict = "OPEN"
        print(f"{verdict}  {group}: {text}{note}")
        if verdict == "FAIL":
            self.items.append(f"{group}: {text}{note}")


def pending_figure(reason):
    """The figure, in percent, that a pending row's reason starts with."""
    found = re.match(r"\s*(\d+(?:\.\d+)?)%", reason)
    return float(found.group(1)) if found else None


def read_pending(path):
    """The project's own rows of the pending list (keys with no colon) and their reasons."""
    rows = {}
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_lef(paths):
    """Size, class and pin directions of each macro in the LEF files."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words == ["END", pin]:
                    pin = None
                elif name and words == ["END", name]:
                    name = pin = None
    return cells


def statements(text, start, end):
    """The statements between 'START n ;' and 'END START', one string each."""
    section = re.search(rf"^{start} \d+ ;(.*?)^END {start}", text, re.M | re.S)
    if not section:
        return []
    return [s.strip() for s in section.group(1).split(";\n") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS", "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][name] = {"master": master, "place": location}

    design["pins"] = {}
    for statement in statements(text, "PINS", "PINS"):
        name = statement.split()[1]
        direction = re.search(r"DIRECTION (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"USE (\w+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    design["nets"] = {}
    for statement in statements(text, "NETS", "NETS"):
        name = statement.split()[1]
        body = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    design["special_layers"] = set()
    for statement in statements(text, "SPECIALNETS", "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", statement):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_layers"].add(layer)
    design["wired_layers"] = set()
    for statement in statements(text, "NETS", "NETS"):
        design["wired_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) ", statement))
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def box_of(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Netlist:
    """Connectivity of a DEF: the driver and the loads of each net."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = design["components"][instance]["master"]
                direction = cells[master]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def source(self, instance, pin):
        """The port or cell output that drives a pin, through buffers and inverters."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None
            instance, pin = self.driver[net]
            if instance == "PIN" or not PASS_THROUGH.search(self.master(instance)):
                return instance, pin
            pin = "A"
        return None

    def clock_of(self, instance):
        pin = "CLK" if (instance, "CLK") in self.net_of else "CLK_N"
        for _ in range(64):
            found = self.source(instance, pin)
            if found is None:
                return None
            instance, pin = found
            if instance == "PIN":
                return pin
            if not CLOCK_GATE.search(self.master(instance)):
                return None
            pin = "CLK"
        return None


def gap_windows(design, cells):
    """South gaps whose rows the plan keeps: under each lower extrinsic bank, between it and
    the soft bank below, the two facing rings are GAP_KEEP_OUT wide instead of KEEP_OUT."""
    macros = [(n, box_of(c, cells), c["master"]) for n, c in design["components"].items()
              if cells[c["master"]]["class"].startswith("BLOCK") and c["place"]]
    middle_y = (design["die"][1] + design["die"][3]) / 2
    windows = []
    for name, upper, master in macros:
        index = [int(i) for i in re.findall(r"\[(\d+)\\?\]", name.replace("\\", ""))]
        if master != EXTR_MACRO or index[:1] not in ([1], [2]):
            continue
        below = [b for n, b, m in macros if m == SOFT_MACRO and b[3] < middle_y and b[3] <= upper[1]
                 and b[0] < upper[2] and b[2] > upper[0]]
        if not below:
            continue
        lower = max(below, key=lambda b: b[3])
        windows.append((upper[0], lower[3] + GAP_KEEP_OUT, upper[2], upper[1] - GAP_KEEP_OUT))
    return windows


def clip(a, b):
    """The part of box a inside box b (empty boxes have no area)."""
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def region_bands(design, cells):
    """Horizontal bands of the plan, from the placed soft and extrinsic banks."""
    banks = [c for n, c in design["components"].items()
             if c["master"] == SOFT_MACRO and c["place"] and "re_ram" not in n]
    stacks = [box_of(c, cells) for c in design["components"].values()
              if c["master"] == EXTR_MACRO and c["place"]]
    north = [box_of(c, cells) for c in banks if c["place"][2] == "N"]
    south = [box_of(c, cells) for c in banks if c["place"][2] == "FS"]
    if not north or not south or not stacks:
        return None
    die = design["die"]
    north_low = min(b[1] for b in north)
    north_high = max(b[3] for b in north)
    south_low = min(b[1] for b in south)
    south_high = max(b[3] for b in south)
    stack_high = max(b[3] for b in stacks)
    return {
        "north strip": (north_high, die[3]),
        "north row": (north_low, north_high),
        "corridor": (stack_high, north_low),
        "middle": (south_high, stack_high),
        "south row": (south_low, south_high),
        "south strip": (die[1], south_low),
    }


def standard_cells(design, cells):
    for name, component in design["components"].items():
        kind = cells[component["master"]]["class"]
        if kind.startswith("CORE") and component["place"]:
            yield name, component


def check_utilization(failures, design, cells):
    die = design["die"]
    macros = [box_of(c, cells) for c in design["components"].values()
              if cells[c["master"]]["class"].startswith("BLOCK") and c["place"]]
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    windows = gap_windows(design, cells)
    blocked = (sum(overlap(grow(m, KEEP_OUT), core) for m in macros)
               - sum(overlap(grow(m, KEEP_OUT), w) for m in macros for w in windows))
    cell_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                    for c in design["components"].values()
                    if cells[c["master"]]["class"].startswith("CORE")
                    and not cells[c["master"]]["class"].startswith("CORE WELLTAP"))
    utilization = cell_area / (core_area - blocked)
    failures.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{cell_area / 1e6:.3f} mm2 of cells over {(core_area - blocked) / 1e6:.3f} mm2 free of macros "
                   f"and keep-outs is {100 * utilization:.1f}% (plan {100 * TARGET_UTILIZATION:.0f}% "
                   f"+-{100 * UTILIZATION_TOLERANCE:.0f})")
    width, height = die[2] - die[0], die[3] - die[1]
    margin_x, margin_y = core[0] - die[0] + die[2] - core[2], core[1] - die[1] + die[3] - core[3]
    needed = cell_area / TARGET_UTILIZATION + blocked
    target_width = ASPECT_RATIO * (margin_y + (needed / ASPECT_RATIO) ** 0.5)
    for _ in range(20):
        target_width = needed / ((target_width / ASPECT_RATIO) - margin_y) + margin_x
    print(f"NOTE  outline: {100 * TARGET_UTILIZATION:.0f}% of this cell area needs a die of about "
          f"{target_width:.0f} x {target_width / ASPECT_RATIO:.0f} um, with the same macros and margins")
    failures.check(abs(width / height - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO, "outline",
                   f"{width:.1f} x {height:.1f} um, {width / height:.3f}:1 (plan {ASPECT_RATIO}:1, wider east-west)")


def check_regions(failures, design, cells):
    bands = region_bands(design, cells)
    if bands is None:
        failures.check(False, "regions", "no rows of soft banks found")
        return
    for region, (low, high) in bands.items():
        free = sum(width * ROW_HEIGHT for x, y, width in design["rows"] if low <= y + ROW_HEIGHT / 2 < high)
        used = 0.0
        for _, component in standard_cells(design, cells):
            box = box_of(component, cells)
            if low <= (box[1] + box[3]) / 2 < high:
                used += (box[2] - box[0]) * (box[3] - box[1])
        density = used / free if free else 0.0
        failures.check(density <= REGION_DENSITY_LIMIT, "density",
                       f"{region} ({low:.0f} to {high:.0f} um): {100 * density:.1f}% of {free / 1e6:.3f} mm2 "
                       f"(limit {100 * REGION_DENSITY_LIMIT:.0f}% at global placement)",
                       figure=round(100 * density, 1))


def check_macros(failures, design, cells):
    die = design["die"]
    macros = {n: c for n, c in design["components"].items() if cells[c["master"]]["class"].startswith("BLOCK")}
    failures.check(len(macros) == 13, "macros", f"{len(macros)} macros placed (plan 13)")
    boxes = {n: box_of(c, cells) for n, c in macros.items() if c["place"]}
    middle_x = (die[0] + die[2]) / 2
    stripe = (die[2] - die[0]) / 4
    for name, component in sorted(macros.items()):
        if not component["place"]:
            failures.check(False, "macros", f"{name} is not placed")
            continue
        orient = component["place"][2]
        box = boxes[name]
        index = [int(i) for i in re.findall(r"\[(\d+)\\?\]", name.replace("\\", ""))]
        if component["master"] == SOFT_MACRO and "re_ram" in name:
            centred = abs((box[0] + box[2]) / 2 - middle_x) <= 5
            failures.check(orient == "FS" and centred, "macros",
                           f"{name} (RE buffer) {orient} at x {box[0]:.1f}: MX, centred below the corridor")
        elif component["master"] == SOFT_MACRO and len(index) == 2:
            process, bank = index
            want = "N" if process == 0 else "FS"
            side = box[1] > (die[1] + die[3]) / 2 if process == 0 else box[3] < (die[1] + die[3]) / 2
            failures.check(orient == want and side, "macros",
                           f"{name} (process {process} bank {bank}) {orient}: "
                           f"{'R0 in the north row' if process == 0 else 'MX in the south row'}")
        elif component["master"] == EXTR_MACRO and len(index) == 1:
            # Banks 0 and 1 stack at the west end, 3 over 2 at the east end,
            # each pair with its port-0 faces towards the gap between them
            west = index[0] in (0, 1)
            upper = index[0] in (0, 3)
            want = {(True, True): "N", (True, False): "FS", (False, True): "FN", (False, False): "S"}[(west, upper)]
            end = box[0] < die[0] + stripe if west else box[2] > die[2] - stripe
            failures.check(orient == want and end, "macros",
                           f"{name} (extrinsic bank {index[0]}) {orient} at x {box[0]:.0f}: "
                           f"{'R0' if want == 'N' else 'MX' if want == 'FS' else 'MY' if want == 'FN' else 'R180'}, "
                           f"{'upper' if upper else 'lower'} in the {'west' if west else 'east'} stack")
        else:
            failures.check(False, "macros", f"{name} of {component['master']} has no place in the plan")

    for name, box in boxes.items():
        ring = grow(box, KEEP_OUT)
        others = [o for o, b in boxes.items() if o != name and overlap(ring, b) > 0]
        failures.check(not others, "keep-outs", f"{name}: {KEEP_OUT:.0f} um ring free of macros"
                       + (f", but holds {', '.join(others)}" if others else ""))
    rings = [grow(b, KEEP_OUT - 0.01) for b in boxes.values()]
    narrow = [grow(b, GAP_KEEP_OUT - 0.01) for b in boxes.values()]
    windows = gap_windows(design, cells)
    failures.check(len(windows) == 2, "keep-outs", f"{len(windows)} south gaps under the lower extrinsic banks "
                   f"with {GAP_KEEP_OUT:.0f} um rings on their faces (plan 2)")
    intruders = []
    for n, c in standard_cells(design, cells):
        box = box_of(c, cells)
        # Inside a south gap only the narrow rings hold
        outside_gaps = [overlap(box, r) - sum(overlap(clip(box, r), w) for w in windows) for r in rings]
        if any(area > 1e-6 for area in outside_gaps) or any(overlap(box, r) > 0 for r in narrow):
            intruders.append(n)
    failures.check(not intruders, "keep-outs", f"{len(intruders)} standard cells inside macro keep-out rings"
                   + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(failures, design):
    die = design["die"]
    misplaced = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        side = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            misplaced.append(f"{name} (no side in the plan)")
            continue
        if pin["place"] is None:
            misplaced.append(f"{name} (not placed)")
            continue
        x, y = pin["place"]
        edge = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"),
                   (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))[1]
        if edge != side:
            misplaced.append(f"{name} on the {edge} edge, not {side}")
    failures.check(count > 0 and not misplaced, "pins", f"{count} signal pins on their planned edges"
                   + (f"; {len(misplaced)} not: {', '.join(misplaced[:5])}" if misplaced else ""))


def check_settings(failures, design, settings, fastroute):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failures.check((low, high) == ("met1", "met4"), "layers",
                   f"signal routing layers {low} to {high} in the flow settings (plan met1 to met4)")
    failures.check(re.search(r"set_routing_layers\s+-signal\s+met1-met4", fastroute) is not None, "layers",
                   "global routing set to met1-met4 for signals")
    above = {layer for layer in design["wired_layers"] if layer in ("met5",)}
    failures.check(not above, "layers", "no signal wiring on met5" + (f", found {above}" if above else ""))
    grid = design["special_layers"] - {"met1", "met4", "met5"}
    failures.check(bool(design["special_layers"]) and not grid, "layers",
                   f"power grid on {', '.join(sorted(design['special_layers'])) or 'nothing'} (plan met1, met4, met5)")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    failures.check(halo == ["15", "15"], "keep-outs", f"macro halo {' '.join(halo) or 'unset'} in the flow settings (plan 15 15)")


def check_read_registers(failures, netlist, cells):
    bad = []
    used = unused = 0
    for name, component in netlist.design["components"].items():
        if not cells[component["master"]]["class"].startswith("BLOCK"):
            continue
        for pin, direction in cells[component["master"]]["pins"].items():
            if direction != "OUTPUT" or not pin.startswith("dout"):
                continue
            net = netlist.net_of.get((name, pin))
            loads = netlist.loads.get(net, []) if net else []
            if not loads:
                unused += 1
                continue
            used += 1
            instance, load_pin = loads[0]
            if len(loads) != 1 or instance == "PIN" or not FLOP.search(netlist.master(instance)) or load_pin != "D":
                bad.append(f"{name}/{pin} drives {', '.join(f'{i}/{p}' for i, p in loads[:3])}")
    failures.check(used > 0 and not bad, "read registers",
                   f"{used} SRAM read pins each drive one register's D alone ({unused} read pins unused)"
                   + (f"; {len(bad)} do not, such as {bad[0]}" if bad else ""))


def first_stage(netlist, instance, clock):
    """A flop that takes a foreign clock's data, an asynchronous input, or an input's reset with constant data."""
    source = netlist.source(instance, "D")
    if source is None:
        return False
    driver, port = source
    if driver == "PIN":
        return port in ASYNC_INPUTS
    master = netlist.master(driver)
    if FLOP.search(master):
        return netlist.clock_of(driver) != clock
    if "conb" in master:
        for pin in ("RESET_B", "SET_B"):
            if (instance, pin) in netlist.net_of:
                reset = netlist.source(instance, pin)
                if reset and reset[0] == "PIN" and reset[1] in ASYNC_INPUTS:
                    return True
    return False


def check_chains(failures, netlist):
    design = netlist.design
    scan_flops = {n for n, c in design["components"].items() if SCAN_FLOP.search(c["master"])}
    plain = [n for n, c in design["components"].items() if FLOP.search(c["master"]) and n not in scan_flops]
    failures.check(not plain, "chains", f"{len(scan_flops)} scan flops, {len(plain)} flops left without scan"
                   + (f", such as {plain[0]}" if plain else ""))

    scan_data = defaultdict(list)
    for instance in scan_flops:
        net = netlist.net_of.get((instance, "SCD"))
        if net:
            scan_data[net].append(instance)
    followers = {}
    for net, instances in scan_data.items():
        followers[net] = instances

    def next_nets(net):
        """Nets reached from a net through buffers and inverters."""
        out = []
        for instance, pin in netlist.loads.get(net, []):
            if instance != "PIN" and PASS_THROUGH.search(netlist.master(instance)):
                for output, direction in netlist.cells[netlist.master(instance)]["pins"].items():
                    if direction == "OUTPUT" and (instance, output) in netlist.net_of:
                        out.append(netlist.net_of[(instance, output)])
        return out

    def scan_successor(net, depth=0):
        flops = list(followers.get(net, []))
        ports = [p for i, p in netlist.loads.get(net, []) if i == "PIN"]
        if depth < 16:
            for further in next_nets(net):
                more_flops, more_ports = scan_successor(further, depth + 1)
                flops += more_flops
                ports += more_ports
        return flops, ports

    seen = set()
    lengths = {}
    for index in range(CORE_CHAINS + 1):
        start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        want_clock = "ring_clk" if index == CORE_CHAINS else "core_clk"
        chain = []
        problem = None
        net = start
        end_port = None
        while net is not None and problem is None:
            flops, ports = scan_successor(net)
            if len(flops) > 1:
                problem = f"forks into {len(flops)} flops"
                break
            if flops:
                flop = flops[0]
                if flop in seen:
                    problem = f"meets {flop} a second time"
                    break
                seen.add(flop)
                chain.append(flop)
                net = netlist.net_of.get((flop, "Q"))
                continue
            scan_ports = [p for p in ports if p.startswith("scan_out[")]
            end_port = scan_ports[0] if len(scan_ports) == 1 else ", ".join(scan_ports) or None
            net = None
        if problem is None and not chain:
            problem = "holds no flops"
        if problem is None and end_port != f"scan_out[{index}]":
            problem = f"ends at {end_port or 'nothing'}"
        if problem is None:
            clocks = {netlist.clock_of(flop) for flop in chain}
            if clocks != {want_clock}:
                problem = f"has clocks {sorted(str(c) for c in clocks)}, not {want_clock} alone"
        if problem is None and first_stage(netlist, chain[-1], want_clock):
            problem = f"ends on the synchronizer's first stage {chain[-1]}"
        failures.check(problem is None, "chains",
                       f"chain {index}: {len(chain)} flops from scan_in[{index}]"
                       + (f" to scan_out[{index}] on {want_clock}" if problem is None else f", {problem}"))
        lengths[index] = len(chain)

    failures.check(seen == scan_flops, "chains", f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    core = [lengths[i] for i in range(CORE_CHAINS) if lengths[i]]
    balanced = len(core) == CORE_CHAINS and max(core) <= CHAIN_BALANCE * min(core)
    failures.check(balanced, "chains", f"core_clk chains from {min(core, default=0)} to {max(core, default=0)} "
                   f"flops (at most {CHAIN_BALANCE:.2f} times apart)")

    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = 0
    direct = 0
    frontier = [enable] if enable else []
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCE" and instance in scan_flops:
                reached += 1
                direct += net == enable
        frontier += next_nets(net)
    failures.check(reached == len(scan_flops) and direct < max(64, len(scan_flops) // 100), "chains",
                   f"scan_en reaches {reached} of {len(scan_flops)} SCE pins, {direct} of them without a buffer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after scan substitution")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--global", dest="global_def", required=True, help="DEF after global placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--pending", default=None,
                        help="pending list whose floorplan-GROUP rows, each starting with its figure, are open items")
    parser.add_argument("--strict", action="store_true",
                        help="fail on every miss, listed or not (the run of make signoff)")
    args = parser.parse_args()

    try:
        failures = Failures(read_pending(args.pending), args.strict)
        settings = read_settings(args.config)
        with open(args.fastroute) as handle:
            fastroute = handle.read()
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
        lefs = args.lef or [os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                            f"build/flow/lef/{SOFT_MACRO}.lef", f"build/flow/lef/{EXTR_MACRO}.lef"]
        cells = read_lef(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        global_placed = read_def(args.global_def)
        for design in (floorplan, placed, global_placed):
            rows = design["rows"]
            if not rows:
                raise ValueError("a DEF without rows")
            design["core"] = (min(r[0] for r in rows), min(r[1] for r in rows),
                              max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
            unknown = {c["master"] for c in design["components"].values()} - set(cells)
            if unknown:
                raise ValueError(f"masters missing from the LEF: {', '.join(sorted(unknown)[:5])}")
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    check_utilization(failures, floorplan, cells)
    check_regions(failures, global_placed, cells)
    check_macros(failures, placed, cells)
    check_pins(failures, placed)
    check_settings(failures, placed, settings, fastroute)
    netlist = Netlist(placed, cells)
    check_read_registers(failures, netlist, cells)
    check_chains(failures, netlist)

    opened = sum(1 for group in failures.pending if group.startswith("floorplan-"))
    if failures.items:
        print(f"\n{len(failures.items)} misses")
    elif opened:
        print(f"\nfloorplan check passed, with the pending list's {opened} floorplan rows open")
    else:
        print("\nfloorplan check passed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
