#!/usr/bin/env python3
"""Hand-off LEF of nrx from the layout tool's abstract."""

import argparse
import re
import sys
from pathlib import Path

# met5 carries nothing but the supply straps, and those are the VDD and VSS
# pins. The abstract closes met5 over the whole core all the same, which
# would keep the top's own straps from running over ours.
OPEN_LAYERS = ["met5"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("lef")
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        sys.exit(f"FAIL  {args.abstract}: no obstructions")
    kept, layer, dropped = [], None, 0
    for line in match.group(1).splitlines():
        name = re.match(r"\s*LAYER (\S+) ;", line)
        if name:
            layer = name.group(1)
        if layer in OPEN_LAYERS:
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"FAIL  {args.abstract}: no obstruction on {', '.join(OPEN_LAYERS)} to take out")
    text = text[:match.start(1)] + "\n".join(kept) + text[match.end(1):]
    Path(args.lef).write_text(text)
    print(f"{args.lef}: obstructions on {', '.join(OPEN_LAYERS)} taken out ({dropped - 1} shapes)")


if __name__ == "__main__":
    main()
