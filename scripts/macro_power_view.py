#!/usr/bin/env python3
"""Writes a run-time copy of an SRAM's Liberty view without its power groups."""

import argparse
import re
import sys


def strip_groups(text, names):
    """Removes every group 'NAME (...) { ... }' whose name is listed, braces matched."""
    pattern = re.compile(r"\b(" + "|".join(names) + r")\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces in group {match.group(1)}")
        position = index
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the kit's Liberty view of the macro")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text, groups = strip_groups(text, ["internal_power", "leakage_power"])
    text, values = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)
    if groups == 0:
        print(f"macro_power_view: no power group in {args.source}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"macro_power_view: {args.output}: {groups} power groups and {values} leakage values removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
