#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PARTITIONS = [f"u_partition_{index}" for index in range(8)]
MAX_GAP_UM = 12.0
ASPECT_RANGE = (1.8, 2.25)
CLOCK_CORNER_UM = 10.0
WEST_PORTS = ["ray_*", "nld_*", "apb_*", "pclk", "presetn", "rst_n", "scan_in*", "scan_en", "scan_mode"]
EAST_PORTS = ["ivl_*", "scan_out*"]
CLOCK_PORT = "clk"
TOP_SIGNAL_LAYER = 7
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"POWER", "GROUND"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    taps = set()
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS CORE WELLTAP", body):
                taps.add(name)
            shapes = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for port in re.finditer(r"LAYER (\S+) ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
                    x1, y1, x2, y2 = (float(value) for value in port.groups()[1:])
                    shapes.append((pin.group(1), port.group(1), (x1 + x2) / 2, (y1 + y2) / 2))
            pins[name] = shapes
    return sizes, pins, taps


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, _, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(step)))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components[match.group(1).replace("\\", "")] = (
                match.group(2), int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(2)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\S+)", body)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None
        pins[match.group(1).replace("\\", "")] = (layers, location, use.group(1) if use else "SIGNAL")
    net_layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")):
        net_layers.add(match.group(1))
    special = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.S | re.M):
        use = re.search(r"\+ USE (\S+)", match.group(2))
        layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+)", match.group(2)))
        special.append((match.group(1), use.group(1) if use else "SIGNAL", layers))
    rows = re.findall(r"^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return dict(text=text, dbu=dbu, die=die, tracks=tracks, components=components, pins=pins,
                net_layers=net_layers, special=special, rows=rows)


def transform(orient, x, y, px, py, width, height):
    return {
        "N": (x + px, y + py),
        "FS": (x + px, y + height - py),
        "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py),
    }[orient]


def on_track(value_um, layer, axis, design):
    value = round(value_um * design["dbu"])
    for start, step in design["tracks"].get((layer, axis), []):
        if (value - start) % step == 0:
            return True
    return False


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {name} (\S+)", text, re.M)
        values[name] = match.group(1) if match else None
    return values


def check(design, sizes, lef_pins, taps, settings):
    faults = []
    figures = {}
    components = design["components"]
    llx, lly, urx, ury = design["die"]

    # DIE
    aspect = (urx - llx) / (ury - lly)
    figures["die_um"] = f"{urx - llx:.3f} x {ury - lly:.3f}"
    figures["aspect"] = f"{aspect:.3f}"
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"die aspect {aspect:.3f} is outside {ASPECT_RANGE}")

    # PARTITIONS
    missing = [name for name in PARTITIONS if name not in components]
    if missing:
        faults.append(f"partitions missing: {' '.join(missing)}")
        return faults, figures
    master = components[PARTITIONS[0]][0]
    width, height = sizes[master]
    north = [components[name] for name in PARTITIONS[:4]]
    south = [components[name] for name in PARTITIONS[4:]]
    for name in PARTITIONS:
        cell, x, y, orient = components[name]
        wanted = "N" if name in PARTITIONS[:4] else "FS"
        if cell != master:
            faults.append(f"{name} is a {cell}, not a {master}")
        if orient != wanted:
            faults.append(f"{name} is placed {orient}, {wanted} expected")
        if x < llx or y < lly or x + width > urx or y + height > ury:
            faults.append(f"{name} leaves the die")
    for row_name, row in (("north", north), ("south", south)):
        if len({item[2] for item in row}) != 1:
            faults.append(f"the {row_name} row is not level")
        channels = [row[index + 1][1] - (row[index][1] + width) for index in range(3)]
        for index, channel in enumerate(channels):
            figures[f"channel_{row_name}_{index}_um"] = f"{channel:.3f}"
            if not 0 < channel <= MAX_GAP_UM:
                faults.append(f"{row_name} channel {index} is {channel:.3f} um")
    for column in range(4):
        if abs(north[column][1] - south[column][1]) > 1e-6:
            faults.append(f"column {column} is not aligned")
    spine = min(item[2] for item in north) - max(item[2] for item in south) - height
    figures["spine_um"] = f"{spine:.3f}"
    if not 0 < spine <= MAX_GAP_UM:
        faults.append(f"spine is {spine:.3f} um")

    # ON TRACK
    off_track = 0
    for name in PARTITIONS:
        _, x, y, orient = components[name]
        for pin, layer, px, py in lef_pins.get(master, []):
            number = layer_number(layer)
            if number is None:
                continue
            ax, ay = transform(orient, x, y, px, py, width, height)
            vertical = number % 2 == 1
            if not on_track(ax if vertical else ay, layer, "X" if vertical else "Y", design):
                off_track += 1
    figures["partition_pins_off_track"] = off_track
    if off_track:
        faults.append(f"{off_track} partition pins are off the top's tracks")

    # PINS
    pins = design["pins"]
    for name, (layers, location, use) in pins.items():
        if use in SUPPLY_USES:
            continue
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                faults.append(f"pin {name} is on {layer}")
        if location is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = location
        if name == CLOCK_PORT:
            if x - llx > CLOCK_CORNER_UM or y - lly > CLOCK_CORNER_UM:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not at the southwest corner")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PORTS):
            if x - llx > 1.0:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the west edge")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PORTS):
            if urx - x > 1.0:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the east edge")
        else:
            faults.append(f"pin {name} has no side in the specification")
    if CLOCK_PORT not in pins:
        faults.append(f"pin {CLOCK_PORT} is missing")

    # LAYERS
    for layer in design["net_layers"]:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"signal wires on {layer}")
    for name, use, layers in design["special"]:
        if use not in SUPPLY_USES and layers & SUPPLY_ONLY_LAYERS:
            faults.append(f"special net {name} of use {use} on {' '.join(sorted(layers & SUPPLY_ONLY_LAYERS))}")
    for name, value in settings.items():
        top = value.split("-")[-1] if value else None
        if top is None or layer_number(top) is None or layer_number(top) > TOP_SIGNAL_LAYER:
            faults.append(f"the flow's {name} is {value}")

    # KEEP-OUTS AND UTILIZATION
    cell_area = 0.0
    in_partition = 0
    boxes = [(components[name][1], components[name][2]) for name in PARTITIONS]
    for name, (cell, x, y, _) in components.items():
        if name in PARTITIONS or cell not in sizes:
            continue
        cell_width, cell_height = sizes[cell]
        if cell not in taps:
            cell_area += cell_width * cell_height
        for bx, by in boxes:
            if x < bx + width and bx < x + cell_width and y < by + height and by < y + cell_height:
                in_partition += 1
                break
    row_area = sum(int(count) * int(count_y) * int(step_x) for count, count_y, step_x, _ in design["rows"])
    site_height = 0.27
    row_area_um2 = row_area / design["dbu"] * site_height
    figures["top_cell_area_um2"] = f"{cell_area:.1f}"
    if row_area_um2 > 0:
        figures["top_utilization_pct"] = f"{100.0 * cell_area / row_area_um2:.1f}"
    if in_partition:
        faults.append(f"{in_partition} cells overlap a partition")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description="Checks the top level floorplan of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="partition and cell LEFs")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    args = parser.parse_args()

    sizes, lef_pins, taps = read_lef_sizes(args.lef)
    faults, figures = check(read_def(args.def_file), sizes, lef_pins, taps, read_settings(args.settings))
    for name, value in figures.items():
        print(f"{name} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
