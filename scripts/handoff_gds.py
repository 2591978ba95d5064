#!/usr/bin/env python3
"""Hand-off GDS of nrx from the flow's merged GDS."""

import argparse
import sys

import klayout.db as db

# sky130 metal layers; pins are drawn on datatype 16 and wires on 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="nrx")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL  {args.gds_in}: top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)

    # Every cell that the top places must carry its layout, the SRAMs too
    problems = []
    names = {layout.cell(index).name for index in top.each_child_cell()}
    for macro in MACROS:
        if macro not in names:
            problems.append(f"no SRAM layout {macro}")
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            problems.append(f"empty cell {child.name}")
    if not any(name.startswith("sky130_fd_sc_hd__") for name in names):
        problems.append("no standard cell layouts")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)

    # The flow draws the port shapes on the pin datatype only, so a wire of
    # the top that ends on a pin would stop short of the drawn metal. Each pin
    # shape is copied to the drawing datatype.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    layout.write(args.gds_out)
    box = top.dbbox()
    print(f"{args.gds_out}: {len(names)} cells under {args.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{copied} pin shapes copied to the drawing layers")


if __name__ == "__main__":
    main()
