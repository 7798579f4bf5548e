"""Draws a static IR-drop map from the sign-off's voltage table and reports the worst drop."""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise ValueError(f"{path}: no voltage rows")
    return points


def colour(fraction):
    # blue (no drop) through green and yellow to red (worst drop)
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the rise above 0 V")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    try:
        points = read_points(args.voltages)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir map: FAIL, cannot read {args.voltages}: {error}")
        return 1

    def drop(voltage):
        return voltage if args.ground else args.supply - voltage

    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    width = args.width
    height = max(1, int(width * (y1 - y0) / max(x1 - x0, 1e-9)))
    worst = max(points, key=lambda p: drop(p[2]))
    worst_drop = drop(worst[2])
    scale = max(worst_drop, 1e-12)

    grid = [[None] * width for _ in range(height)]
    for x, y, voltage in points:
        column = min(width - 1, int((x - x0) / max(x1 - x0, 1e-9) * (width - 1)))
        row = height - 1 - min(height - 1, int((y - y0) / max(y1 - y0, 1e-9) * (height - 1)))
        value = drop(voltage)
        if grid[row][column] is None or value > grid[row][column]:
            grid[row][column] = value

    pixels = []
    for row in grid:
        line = []
        for value in row:
            line.extend((0, 0, 0) if value is None else colour(value / scale))
        pixels.append(line)
    write_png(args.png, width, height, pixels)

    percent = 100.0 * worst_drop / args.supply
    verdict = "PASS" if percent <= args.limit_pct else "FAIL"
    print(f"ir map: {verdict}, worst drop {worst_drop * 1000:.2f} mV ({percent:.3f}% of {args.supply} V, limit "
          f"{args.limit_pct}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um; {len(points)} pins; map {args.png}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
