#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the cells coloured by unit and the macros named."""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance path prefix, in picture order, with their colours
UNITS = [
    ("engine 0", r"u_turbo\.g_engine\\?\[0", 0xD62728),
    ("engine 1", r"u_turbo\.g_engine\\?\[1", 0xFF7F0E),
    ("engine 2", r"u_turbo\.g_engine\\?\[2", 0xE377C2),
    ("engine 3", r"u_turbo\.g_engine\\?\[3", 0x8C564B),
    ("decoder", r"u_turbo\.", 0x9467BD),
    ("front end", r"u_(re_input|chest|equalizer)\.", 0x1F77B4),
    ("combiner", r"u_(combiner|soft_buffer)\.", 0x2CA02C),
    ("uplink", r"u_passthru\.", 0x17BECF),
    ("control", r"u_(ring_node|cfg_cdc|scheduler|axis_out|core_reset|ring_reset)\.", 0xBCBD22),
]
MACRO_COLOUR = 0x808080
OTHER_COLOUR = 0xC8C8C8


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sizes:
        sys.exit("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    connections = []
    for entry in nets.group(1).split(";"):
        members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0])
        members = [member for member in members if member != "PIN"]
        if 2 <= len(members) <= 40:
            connections.append(members)
    return [value / units for value in die], cells, connections


def macro_title(name):
    name = name.replace("\\", "")
    soft = re.search(r"g_process\[(\d+)\].*g_bank\[(\d+)\]", name)
    extrinsic = re.search(r"g_extr\[(\d+)\]", name)
    if soft:
        return f"soft {soft.group(1)}.{soft.group(2)}"
    if extrinsic:
        return f"extrinsic {extrinsic.group(1)}"
    if "re_ram" in name:
        return "RE buffer"
    return re.sub(r"\.u_macro$", "", name)


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, connections = read_def(args.def_path)
    if not cells:
        sys.exit(f"{args.def_path}: no placed cells")
    missing = {master for master, *_ in cells.values() if master not in sizes}
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")

    # Named cells keep their unit; the others take the unit most of their
    # neighbours on small nets have, over a few rounds
    label = {name: unit_of(name) for name in cells}
    for _ in range(4):
        votes = collections.defaultdict(collections.Counter)
        for members in connections:
            known = [label[m] for m in members if m in label and label[m] is not None]
            if not known:
                continue
            for member in members:
                if member in label and label[member] is None:
                    votes[member].update(known)
        for name, counter in votes.items():
            label[name] = counter.most_common(1)[0][0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nrx")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(50, 0)
    macro_layer = layout.layer(60, 0)
    text_layer = layout.layer(61, 0)
    die_layer = layout.layer(62, 0)
    regions = [db.Region() for _ in UNITS]
    other = db.Region()
    counts = collections.Counter()
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x * 1000), int(y * 1000), int((x + width) * 1000), int((y + height) * 1000))
        if width > 50 and height > 50:
            top.shapes(macro_layer).insert(box)
            short = macro_title(name)
            text = db.Text(short, db.Trans(int((x + 5) * 1000), int((y + height / 2) * 1000)))
            top.shapes(text_layer).insert(text)
            continue
        if master.startswith("sky130_fd_sc_hd__tap") or master.startswith("sky130_fd_sc_hd__fill") \
                or master.startswith("sky130_fd_sc_hd__decap"):
            continue
        unit = label[name]
        if unit is None:
            other.insert(box)
            counts["other"] += 1
        else:
            regions[unit].insert(box)
            counts[UNITS[unit][0]] += 1
    for index, region in enumerate(regions):
        top.shapes(layers[index]).insert(region.merged())
    top.shapes(other_layer).insert(other.merged())
    top.shapes(die_layer).insert(db.Box(0, 0, int(die[2] * 1000), int(die[3] * 1000)))

    # Legend below the die
    step = die[2] / len(UNITS)
    for index, (title, _, _) in enumerate(UNITS):
        x = int(index * step * 1000)
        top.shapes(layers[index]).insert(db.Box(x, -90000, x + 60000, -30000))
        top.shapes(text_layer).insert(db.Text(title, db.Trans(x + 80000, -60000)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "36")
    view.set_config("text-font", "1")
    view.set_config("grid-visible", "false")
    index_of = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, frame, dither):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer_index).layer}/0@{index_of + 1}"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    add(die_layer, 0xFFFFFF, 0x000000, 1)
    add(macro_layer, MACRO_COLOUR, 0x404040, 0)
    add(other_layer, OTHER_COLOUR, OTHER_COLOUR, 0)
    for index, (_, _, colour) in enumerate(UNITS):
        add(layers[index], colour, colour, 0)
    add(text_layer, 0x000000, 0x000000, 1)
    view.max_hier()
    view.zoom_box(db.DBox(-20, -120, die[2] + 20, die[3] + 20))
    height = int(args.width * (die[3] + 140) / (die[2] + 40))
    view.save_image(args.png, args.width, height)
    print(" ".join(f"{key} {value}" for key, value in counts.most_common()))


if __name__ == "__main__":
    main()
