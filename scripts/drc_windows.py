"""Counts the distinct DRC windows that several sign-off runs drew, from the window GDS files they kept."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_origins(folder, pitch_um):
    origins = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise ValueError(f"{folder}: no window GDS files under drc/")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        # Shapes are clipped to the window, but cells and long wires that cross it are
        # kept whole, so the window is taken as the median of the layers' box centres.
        xs = []
        ys = []
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if layer_box.empty() or layer_box == die:
                continue
            xs.append(layer_box.center().x)
            ys.append(layer_box.center().y)
        if not xs:
            raise ValueError(f"{path}: no window found")
        xs.sort()
        ys.sort()
        centre = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        # The die is cut into the fewest equal windows of at most the pitch on each axis.
        columns = math.ceil(die.width() / pitch_um - 1e-9)
        rows = math.ceil(die.height() / pitch_um - 1e-9)
        origins.add((int((centre.x - die.left) / (die.width() / columns)),
                     int((centre.y - die.bottom) / (die.height() / rows))))
    return origins, len(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with drc/window*.gds")
    parser.add_argument("--pitch-um", type=float, default=10.0)
    args = parser.parse_args()
    union = set()
    try:
        for folder in args.runs:
            origins, count = window_origins(folder, args.pitch_um)
            union |= origins
            print(f"{folder}: {count} windows, {len(origins)} distinct, {len(union)} in all so far")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc windows: FAIL, {error}")
        return 1
    print(f"drc windows: {len(union)} distinct windows over {len(args.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
