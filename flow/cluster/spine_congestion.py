#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

BUDGET_LAYERS = ("M4", "M6")
STRIPS = (("M2",), ("M4",), ("M6",), BUDGET_LAYERS)
SCALE_Y = 6
GAP = 4


def read_gcells(path):
    spine = None
    cuts = []
    cells = {}
    for line in open(path):
        fields = line.split()
        if line.startswith("# spine"):
            spine = (float(fields[2]), float(fields[3]))
        elif line.startswith("# cut"):
            cuts.append((fields[2], float(fields[3])))
        elif fields and not line.startswith("#"):
            layer = fields[0]
            x, y, width, height = (float(value) for value in fields[1:5])
            capacity, usage = int(fields[5]), int(fields[6])
            cells[(layer, x, y)] = (width, height, capacity, usage)
    return spine, cuts, cells


def read_cuts(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, layer, wires, tracks = line.split()
        table.setdefault((name, float(x)), {})[layer] = (int(wires), int(tracks))
    return table


def colour(ratio):
    """Blue through green and yellow to red at full use; white above it."""
    if ratio > 1.0:
        return (255, 255, 255)
    stops = ((0.0, (20, 30, 110)), (0.5, (30, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion over the spine of svot_cluster.")
    parser.add_argument("gcells", help="gcell capacity and usage written by the routing stage")
    parser.add_argument("cuts", help="wires and tracks across the spine cuts")
    parser.add_argument("--picture", help="PNG of the spine: strips M2, M4, M6 and M4 with M6, west to east")
    args = parser.parse_args()

    spine, cuts, cells = read_gcells(args.gcells)
    if spine is None or not cells:
        print("error: no spine or no gcells in " + args.gcells, file=sys.stderr)
        return 1
    low, high = spine
    xs = sorted({x for (_, x, _) in cells})
    ys = sorted({y for (_, _, y) in cells if y + 0.01 >= low and y < high - 0.01})

    # CUT TABLE
    table = read_cuts(args.cuts)
    print(f"Spine from y {low:.2f} to {high:.2f} um ({high - low:.2f} um), global route")
    print()
    print(f"{'cut':<10} {'x_um':>8}  {'M4 wires/tracks':>15}  {'M6 wires/tracks':>15}  "
          f"{'M4+M6':>9}  {'free':>5}  {'M2 wires':>8}")
    worst = None
    for (name, x), layers in sorted(table.items(), key=lambda item: item[0][1]):
        wires = sum(layers[layer][0] for layer in BUDGET_LAYERS)
        tracks = sum(layers[layer][1] for layer in BUDGET_LAYERS)
        free = 100.0 * (tracks - wires) / tracks
        m2 = layers.get("M2", (0, 0))[0]
        print(f"{name:<10} {x:8.2f}  {layers['M4'][0]:7d}/{layers['M4'][1]:<7d}  "
              f"{layers['M6'][0]:7d}/{layers['M6'][1]:<7d}  {wires:4d}/{tracks:<4d}  {free:4.1f}%  {m2:8d}")
        if worst is None or free < worst[1]:
            worst = (name, free, wires, tracks)
    print()
    print(f"worst cut {worst[0]}: {worst[2]} of {worst[3]} M4 and M6 tracks used, {worst[1]:.1f}% free")

    # GCELL USE
    print()
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        capacity = usage = over = 0
        for x in xs:
            for y in ys:
                if (layer, x, y) in cells:
                    _, _, cell_capacity, cell_usage = cells[(layer, x, y)]
                    capacity += cell_capacity
                    usage += cell_usage
                    over += cell_usage > cell_capacity
        if capacity:
            print(f"{layer}: {100.0 * usage / capacity:5.1f}% of the spine's gcell capacity used, "
                  f"{over} gcells over capacity")

    # PICTURE
    if args.picture:
        cut_columns = {min(range(len(xs)), key=lambda index: abs(xs[index] - x)) for _, x in cuts}
        rows = []
        for strip in STRIPS:
            for y in reversed(ys):
                row = []
                for index, x in enumerate(xs):
                    capacity = sum(cells.get((layer, x, y), (0, 0, 0, 0))[2] for layer in strip)
                    usage = sum(cells.get((layer, x, y), (0, 0, 0, 0))[3] for layer in strip)
                    pixel = colour(usage / capacity) if capacity else (0, 0, 0)
                    if index in cut_columns and y == ys[0]:
                        pixel = (255, 255, 255)
                    row.extend(pixel)
                rows.extend([row] * SCALE_Y)
            rows.extend([[0] * (3 * len(xs))] * GAP)
        write_png(args.picture, rows[:-GAP])
    return 0


if __name__ == "__main__":
    sys.exit(main())
