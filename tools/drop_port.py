#!/usr/bin/env python3
"""Copy of a flat netlist without one output port, whose drivers are left on a spare wire."""

import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    spare = f"{port}_dropped"
    header, found, body = text.partition(";")
    header = re.sub(rf"\s*\b{re.escape(port)}\s*,", "", header, count=1)
    header = re.sub(rf",\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                             rf"\1wire\2 {spare};", body, count=1, flags=re.M)
    if not found or not declared:
        sys.exit(f"{source}: no output {port}")
    body = re.sub(rf"(?<![\w$]){re.escape(port)}(?=\s*\[|\s*\))", spare, body)
    with open(target, "w") as handle:
        handle.write(header + found + body)


if __name__ == "__main__":
    main()
