#!/usr/bin/env python3
"""Picture of the global router's congestion report, with the macros drawn in."""

import argparse
import re
import struct
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("floorplan_log", help="log with the FLW-0903 macro places")
    parser.add_argument("png")
    parser.add_argument("--die", default="3116x1948")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per micron")
    args = parser.parse_args()

    die_width, die_height = (float(value) for value in args.die.split("x"))
    width = int(die_width * args.scale)
    height = int(die_height * args.scale)
    overflow = numpy.zeros((height, width))

    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    amount = re.compile(r"congestion:(\d+)")
    total = 0
    pending = 0
    with open(args.report) as report:
        for line in report:
            found = amount.search(line)
            if found:
                pending = int(found.group(1))
                continue
            found = box.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                total += pending
                columns = slice(int(x0 * args.scale), max(int(x1 * args.scale), int(x0 * args.scale) + 1))
                rows = slice(height - max(int(y1 * args.scale), int(y0 * args.scale) + 1), height - int(y0 * args.scale))
                overflow[rows, columns] += pending

    # Macros from the floorplan log, sized by master
    sizes = {"soft": (683.1, 416.54), "extr": (455.3, 446.46)}
    macros = []
    place = re.compile(r"FLW-0903\] (\S+) at \(([\d.]+), ([\d.]+)\) (\S+)")
    with open(args.floorplan_log) as log:
        for line in log:
            found = place.search(line)
            if found:
                kind = "extr" if "g_extr" in found.group(1) else "soft"
                x, y = float(found.group(2)), float(found.group(3))
                macros.append((x, y) + sizes[kind])

    level = numpy.clip(overflow / max(overflow.max() * 0.5, 1), 0, 1)
    image = numpy.empty((height, width, 3))
    image[..., 0] = 255 * level
    image[..., 1] = 255 * (1 - level) * 0.9
    image[..., 2] = 255 * (1 - level) * 0.9
    for x, y, w, h in macros:
        x0, x1 = int(x * args.scale), int((x + w) * args.scale)
        y0, y1 = height - int((y + h) * args.scale), height - int(y * args.scale)
        image[y0:y1, x0:x1] = numpy.maximum(image[y0:y1, x0:x1] * 0.4, 40)
        image[y0:y1, [x0, x1 - 1]] = 0
        image[[y0, y1 - 1], x0:x1] = 0
    write_png(args.png, image)
    print(f"{total} tracks of overflow in the report, {len(macros)} macros drawn")


if __name__ == "__main__":
    main()
