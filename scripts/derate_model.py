#!/usr/bin/env python3
"""Puts the long-life derates onto the clock-to-output and clock tree arcs of a timing model."""

import argparse
import re
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def closing(text, start):
    """Index just past the brace that closes the one opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_tables(group, rise, fall):
    """Adds a delay to every value of the group's cell_rise and cell_fall tables."""
    def table(match):
        delta = rise if match.group(1) == "cell_rise" else fall
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(3))
        return f"{match.group(1)}{match.group(2)}values({values})"
    return re.sub(r"(cell_rise|cell_fall)(\([^)]*\)\s*\{\s*(?:index_\d\([^)]*\);\s*)*)values\(([^)]*)\)", table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("deltas", help="lines of name, then late rise, late fall, early rise and early fall in ns")
    parser.add_argument("output")
    args = parser.parse_args()

    deltas = {}
    for line in Path(args.deltas).read_text().splitlines():
        name, *values = line.split()
        if len(values) != 4:
            sys.exit(f"FAIL  {args.deltas}: unreadable line '{line}'")
        deltas[name] = [float(value) for value in values]
    text = Path(args.model).read_text()

    pieces, position, done = [], 0, set()
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = closing(text, match.start())
        body = text[match.start():end]
        kinds = {"rising_edge", "max_clock_tree_path", "min_clock_tree_path"}
        if name in deltas and re.search(r"timing_type\s*:\s*(" + "|".join(kinds) + r")\b", body):
            late_rise, late_fall, early_rise, early_fall = deltas[name]
            parts, cursor = [], 0
            for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                group_end = closing(body, group.start())
                content = body[group.start():group_end]
                kind = re.search(r"timing_type\s*:\s*(\w+)", content)
                if kind and kind.group(1) in kinds:
                    early = "sdf_cond" in content or kind.group(1) == "min_clock_tree_path"
                    rise, fall = (early_rise, early_fall) if early else (late_rise, late_fall)
                    content = shift_tables(content, rise, fall)
                parts.append(body[cursor:group.start()] + content)
                cursor = group_end
            body = "".join(parts) + body[cursor:]
            done.add(name)
        pieces.append(text[position:match.start()] + body)
        position = end
    text = "".join(pieces) + text[position:]

    missing = sorted(set(deltas) - done)
    if missing:
        sys.exit(f"FAIL  {args.model}: no clock-to-output or clock tree arc on {', '.join(missing)}")
    note = ("/* Clock-to-output and clock tree arcs carry the long-life derates: the derated minus the plain\n"
            "   arrival at the constraints' 20 fF output load was added to each. */\n")
    text = re.sub(r"(\blibrary\s*\()", note + r"\1", text, count=1)
    Path(args.output).write_text(text)
    print(f"{args.output}: derates put onto the arcs of {len(done)} pins")


if __name__ == "__main__":
    main()
