#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")


def read_def(path, layer):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {net: [] for net in SUPPLIES}
    for net in re.finditer(r"^\s*- (\S+)(.*?);", special, re.S | re.M):
        if net.group(1) not in straps:
            continue
        for wire in re.finditer(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                net.group(2)):
            width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            if x1 != x2:
                continue
            straps[net.group(1)].append(
                (int(x1) / dbu, int(width) / dbu, int(y1) / dbu, int(y2) / dbu))
    return die, straps


def bumps(die, pitch, offset, pad):
    llx, lly, urx, ury = die
    rows = int((ury - lly - offset - pad / 2) // pitch) + 1
    columns = int((urx - llx - offset - pad / 2) // pitch) + 1
    for row in range(rows):
        for column in range(columns):
            net = SUPPLIES[(row + column) % 2]
            yield f"bump_{row}_{column}", net, llx + offset + column * pitch, lly + offset + row * pitch


def main():
    parser = argparse.ArgumentParser(description="Lists the top level's bumps and their feed points.")
    parser.add_argument("def_file", help="placed or routed DEF of svot_cluster")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0, help="first bump centre from the die origin")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of feed points along a strap")
    parser.add_argument("--table", action="store_true", help="print the bump table as well")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    sources = {net: [] for net in SUPPLIES}
    table = []
    for name, net, x, y in bumps(die, args.pitch, args.offset, args.pad):
        under = [strap for strap in straps[net] if abs(strap[0] - x) + strap[1] / 2 <= args.pad / 2]
        if not under:
            print(f"error: {name} ({net}) at ({x:.3f}, {y:.3f}) has no {args.layer} strap under it",
                  file=sys.stderr)
            return 1
        points = 0
        count = int(args.pad // args.step)
        for strap_x, _, y1, y2 in under:
            for index in range(count):
                point_y = y - args.pad / 2 + args.step * (index + 0.5)
                if y1 <= point_y <= y2:
                    sources[net].append((strap_x, point_y))
                    points += 1
        table.append((name, net, x, y, len(under), points))

    if args.table:
        print("# bump      net  x_um     y_um     straps points")
        for name, net, x, y, count, points in table:
            print(f"# {name:<10} {net} {x:8.3f} {y:8.3f} {count:6d} {points:6d}")
    print("[power]")
    for net in SUPPLIES:
        points = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
