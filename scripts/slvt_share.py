#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters(path):
    """Master name of every instance in a gate netlist or a DEF."""
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        yield match.group(2)
        elif path.endswith(".v"):
            for line in handle:
                match = NETLIST_INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    yield match.group(1)
        else:
            raise ValueError(f"{path} is neither a netlist (.v) nor a DEF")


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells that are SLVT.")
    parser.add_argument("layouts", nargs="+", help="netlist or DEF, with :COPIES for a placed block")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    counts = Counter()
    for item in args.layouts:
        path, _, copies = item.partition(":")
        try:
            found = Counter()
            for master in masters(path):
                match = CELL.search(master)
                if match and not PHYSICAL.match(master):
                    found[match.group(1)] += 1
        except (OSError, ValueError) as error:
            print(f"slvt_share: FAIL {error}")
            return 1
        if not found:
            print(f"slvt_share: FAIL no standard cells in {path}")
            return 1
        for flavor, count in found.items():
            counts[flavor] += count * int(copies or 1)

    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    detail = ", ".join(f"{flavor} {counts[flavor]}" for flavor in ("L", "R", "SL", "SRAM") if counts[flavor])
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"slvt_share: {verdict} {share:.1f}% of {total} cells are SLVT (limit {args.limit_pct:g}%; {detail})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
