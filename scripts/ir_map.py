import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy
import pya

RAILS = (("VDD", False), ("VSS", True))
WIDTH = 1000
MAP_LEFT = 70
MAP_WIDTH = 900
MAP_TOP = 84
FONT = "DejaVu Sans"


class InputError(Exception):
    pass


# INPUTS
def argument(name):
    if name not in globals():
        raise InputError(f"-rd {name}=... is missing")
    return globals()[name]


CHECKSUMS = {}


def checksum(path):
    if path not in CHECKSUMS:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        CHECKSUMS[path] = digest.hexdigest()
    return CHECKSUMS[path]


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        total = next(item["text"] for item in power["items"] if item["name"] == "total")
        run = re.search(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
        window = next(filter(None, (re.search(r"counted from (\d+) to (\d+) ns", note) for note in power["notes"])))
        return {
            "name": report["top"],
            "folder": folder,
            "report": path,
            "inputs": report.get("inputs", {}),
            "workload": run.group(2),
            "mode": run.group(3),
            "corner": run.group(4),
            "window": (int(window.group(1)), int(window.group(2))),
            "power_mw": float(report["figures"]["power_mw"]),
        }
    except (OSError, ValueError, KeyError, StopIteration, AttributeError, TypeError) as error:
        raise InputError(f"cannot read {path}: no power check with its workload and window ({error!r})")


def read_supply(folder):
    # The solver's report gives the corner's supply, which the percentages are taken of.
    path = os.path.join(folder, "ir", f"{RAILS[0][0]}.log")
    try:
        match = re.search(r"Supply voltage\s*:\s*([-+.\deE]+) V", open(path).read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error!r}")
    if not match or float(match.group(1)) <= 0.0:
        raise InputError(f"cannot read {path}: no supply voltage")
    return float(match.group(1))


def read_table(path, ground, supply):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                names.append(row["Instance"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
    except KeyError as error:
        raise InputError(f"cannot read {path}: no column {error}")
    except (OSError, ValueError, TypeError) as error:
        raise InputError(f"cannot read {path}: {error!r}")
    if not names:
        raise InputError(f"cannot read {path}: no voltage rows")
    volts = numpy.array(volts)
    drop = volts if ground else supply - volts
    return {"path": path, "names": names, "x": numpy.array(xs), "y": numpy.array(ys), "drop": drop}


def read_block_size(path, master):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error!r}")
    match = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if not match:
        raise InputError(f"cannot read {path}: no SIZE of MACRO {master}")
    return float(match.group(1)), float(match.group(2))


def read_placement(path, master, size):
    # Components are read up to the end of their section, so the nets of a large DEF are skipped.
    rotated = {"E", "W", "FE", "FW"}
    units, die, blocks = None, None, {}
    inside = False
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    statement += line
                    if not statement.rstrip().endswith(";"):
                        continue
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement, re.S)
                    statement = ""
                    if match and match.group(2) == master:
                        width, height = size[::-1] if match.group(5) in rotated else size
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        blocks[match.group(1)] = (x, y, x + width, y + height)
    except (OSError, TypeError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error!r}")
    if units is None or die is None:
        raise InputError(f"cannot read {path}: no UNITS or DIEAREA")
    if not blocks:
        raise InputError(f"cannot read {path}: no placed instance of {master}")
    xs, ys = die[0::2], die[1::2]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units), blocks


def same_as_run(path, runs):
    # A file that a sign-off run read must be the same file, or the map would show another layout.
    key = os.path.relpath(path)
    for run in runs:
        if key in run["inputs"] and run["inputs"][key] != checksum(path):
            raise InputError(f"{path} differs from the file that {run['report']} lists among its inputs")


# FIGURES
def worst_point(table):
    drop = table["drop"]
    candidates = numpy.flatnonzero(drop == drop.max())
    # Fillers share their rail with the cell beside them; name the cell where there is one.
    index = next((i for i in candidates if not table["names"][i].startswith("FILLER")), candidates[0])
    return {"instance": table["names"][index], "x": table["x"][index], "y": table["y"][index],
            "drop": drop[index]}


def block_points(table, blocks):
    points = {}
    index = {name: i for i, name in enumerate(table["names"]) if name in blocks}
    for name, (x1, y1, x2, y2) in sorted(blocks.items()):
        if name not in index:
            raise InputError(f"cannot read {table['path']}: no point for {name}")
        i = index[name]
        x, y = table["x"][i], table["y"][i]
        if not (x1 <= x <= x2 and y1 <= y <= y2):
            raise InputError(f"{table['path']}: {name} at ({x:.3f}, {y:.3f}) lies outside its placement")
        points[name] = {"instance": name, "x": x, "y": y, "drop": table["drop"][i]}
    return points


def scale_top(worst_mv):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        count = math.ceil(worst_mv / step - 1e-9)
        if count <= 8:
            return step, max(count, 1)
    return 100.0, max(1, math.ceil(worst_mv / 100.0))


# PICTURE
STOPS = numpy.array([0.0, 0.35, 0.7, 1.0])
STOP_COLOURS = numpy.array([(20, 40, 160), (20, 170, 90), (240, 220, 40), (220, 30, 30)], dtype=float)


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS, STOP_COLOURS[:, c]) for c in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def qcolour(fraction):
    red, green, blue = (int(value) for value in colours(numpy.array([fraction]))[0])
    return pya.QColor(red, green, blue)


def png_bytes(pixels):
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")


def heat_raster(table, extent, scale, top_mv, background=(225, 225, 225)):
    x0, y0, x1, y1 = extent
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))
    columns = numpy.clip(((table["x"] - x0) * scale).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - ((table["y"] - y0) * scale).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(grid, (rows, columns), table["drop"] * 1000.0)

    # Points lie on the cells' rails, a few pixels apart: an empty pixel takes the largest
    # value within half a micron, so that the rows close up while macros stay empty.
    reach = min(8, max(1, int(round(0.5 * scale))))
    near = numpy.pad(grid, reach, constant_values=-numpy.inf)
    near = numpy.max([near[:, reach + d:reach + d + width] for d in range(-reach, reach + 1)], axis=0)
    near = numpy.max([near[reach + d:reach + d + height, :] for d in range(-reach, reach + 1)], axis=0)
    grid = numpy.where(numpy.isfinite(grid), grid, near)

    pixels = numpy.empty((height, width, 3), dtype=numpy.uint8)
    pixels[:] = background
    filled = numpy.isfinite(grid)
    pixels[filled] = colours(grid[filled] / top_mv)
    return pixels


def pen(colour, width):
    result = pya.QPen(colour)
    result.setWidthF(width)
    return result


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def text_width(line, size):
    return pya.QFontMetrics(font(size)).horizontalAdvance(line)


def text_box(painter, x, y, lines, size):
    width = max(text_width(line, size) for line in lines) + 10
    height = len(lines) * (size + 4) + 6
    painter.setPen(pen(pya.QColor(60, 60, 60), 1))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 235)))
    painter.drawRect(pya.QRect(x, y, width, height))
    painter.setFont(font(size))
    painter.setPen(pya.QColor(0, 0, 0))
    for index, line in enumerate(lines):
        painter.drawText(pya.QPoint(x + 5, y + (index + 1) * (size + 4) - 1), line)


def draw_text(painter, x, y, line, size, bold=False, anchor="left"):
    painter.setFont(font(size, bold))
    painter.setPen(pya.QColor(0, 0, 0))
    if anchor == "centre":
        x -= text_width(line, size) // 2
    elif anchor == "right":
        x -= text_width(line, size)
    painter.drawText(pya.QPoint(int(x), int(y)), line)


def tick_step(length):
    for step in (5, 10, 20, 25, 50, 100, 200, 250, 500, 1000):
        if length / step <= 11:
            return step
    return 2000


def draw_map(path, title, subtitle, table, extent, top_mv, step_mv, supply, worst, footer, blocks=None):
    x0, y0, x1, y1 = extent
    scale = MAP_WIDTH / (x1 - x0)
    map_height = int(round((y1 - y0) * scale))
    bar_top = MAP_TOP + map_height + 64
    height = bar_top + 28 + 48 + 16 + 26 * len(footer) + 12

    def at(x, y):
        return MAP_LEFT + (x - x0) * scale, MAP_TOP + map_height - (y - y0) * scale

    image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(255, 255, 255))
    painter = pya.QPainter(image)
    # The painter must end before the image goes, or Qt crashes on the way out of an error.
    try:
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

        # TITLE
        draw_text(painter, MAP_LEFT, 34, title, 22, bold=True)
        draw_text(painter, MAP_LEFT, 64, subtitle, 15)

        # DROP
        raster = heat_raster(table, extent, scale, top_mv)
        painter.drawImage(pya.QPoint(MAP_LEFT, MAP_TOP), pya.QImage.fromData(png_bytes(raster)))

        # PARTITIONS
        for name, block in sorted((blocks or {}).items()):
            left, bottom = at(block["box"][0], block["box"][1])
            right, top = at(block["box"][2], block["box"][3])
            painter.setPen(pen(pya.QColor(0, 0, 0), 2))
            painter.setBrush(pya.QBrush(qcolour(block["drop"] * 1000.0 / top_mv)))
            painter.drawRect(pya.QRectF(left, top, right - left, bottom - top))
            x, y = at(block["x"], block["y"])
            painter.setPen(pen(pya.QColor(0, 0, 0), 2))
            painter.drawLine(pya.QPointF(x - 6, y), pya.QPointF(x + 6, y))
            painter.drawLine(pya.QPointF(x, y - 6), pya.QPointF(x, y + 6))
            mv = block["drop"] * 1000.0
            text_box(painter, int(left) + 6, int(top) + 6,
                     [name, f"{mv:.2f} mV, {mv / 10.0 / supply:.3f}%"], 15)

        # FRAME AND AXES
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(pya.QColor(0, 0, 0), 1))
        painter.drawRect(pya.QRect(MAP_LEFT, MAP_TOP, MAP_WIDTH, map_height))
        step = tick_step(max(x1 - x0, y1 - y0))
        value = math.ceil(x0 / step) * step
        while value <= x1 + 1e-6:
            x, _ = at(value, y0)
            painter.drawLine(pya.QPointF(x, MAP_TOP + map_height), pya.QPointF(x, MAP_TOP + map_height + 5))
            draw_text(painter, x, MAP_TOP + map_height + 22, f"{value:g}", 14, anchor="centre")
            value += step
        value = math.ceil(y0 / step) * step
        while value <= y1 + 1e-6:
            _, y = at(x0, value)
            painter.drawLine(pya.QPointF(MAP_LEFT - 5, y), pya.QPointF(MAP_LEFT, y))
            draw_text(painter, MAP_LEFT - 8, y + 5, f"{value:g}", 14, anchor="right")
            value += step
        draw_text(painter, MAP_LEFT + MAP_WIDTH, MAP_TOP + map_height + 42, "x, y in µm", 14, anchor="right")

        # WORST POINT
        x, y = at(worst["x"], worst["y"])
        for colour, width in ((pya.QColor(255, 255, 255), 6), (pya.QColor(0, 0, 0), 3)):
            painter.setPen(pen(colour, width))
            painter.setBrush(pya.QBrush())
            painter.drawEllipse(pya.QPointF(x, y), 12, 12)
        mv = worst["drop"] * 1000.0
        lines = [f"worst {mv:.2f} mV, {mv / 10.0 / supply:.3f}%", f"at ({worst['x']:.1f}, {worst['y']:.1f}) µm"]
        label_width = max(text_width(line, 15) for line in lines) + 10
        label_x = int(x) + 18 if x + 18 + label_width <= MAP_LEFT + MAP_WIDTH else int(x) - 18 - label_width
        label_y = int(y) + 14 if y + 14 + 48 <= MAP_TOP + map_height else int(y) - 14 - 48
        text_box(painter, label_x, label_y, lines, 15)

        # COLOUR SCALE
        draw_text(painter, MAP_LEFT, bar_top - 8,
                  f"Static drop, in mV and in % of the {supply:g} V supply", 15)
        bar = numpy.repeat(colours(numpy.linspace(0.0, 1.0, MAP_WIDTH))[numpy.newaxis], 24, axis=0)
        painter.drawImage(pya.QPoint(MAP_LEFT, bar_top), pya.QImage.fromData(png_bytes(bar)))
        painter.setPen(pen(pya.QColor(0, 0, 0), 1))
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRect(MAP_LEFT, bar_top, MAP_WIDTH, 24))
        count = int(round(top_mv / step_mv))
        digits = 2 if step_mv < 0.5 else 1
        for index in range(count + 1):
            mv = index * step_mv
            x = MAP_LEFT + MAP_WIDTH * index / count
            painter.drawLine(pya.QPointF(x, bar_top + 24), pya.QPointF(x, bar_top + 30))
            draw_text(painter, x, bar_top + 46, f"{mv:.{digits}f} mV", 14, anchor="centre")
            draw_text(painter, x, bar_top + 66, f"{mv / 10.0 / supply:.2f}%", 14, anchor="centre")

        # NOTES
        for index, line in enumerate(footer):
            draw_text(painter, MAP_LEFT, bar_top + 100 + 26 * index, line, 15)

    finally:
        painter.end()
    if not image.save(path, "PNG"):
        raise InputError(f"{path}: cannot write")


# SUMMARY
def write_summary(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["item", "instance", "x_um", "y_um", "drop_mv", "drop_pct"])
        for item, point, drop, pct in rows:
            writer.writerow([item, point["instance"], f"{point['x']:.3f}", f"{point['y']:.3f}",
                             f"{drop * 1000.0:.3f}", f"{pct:.4f}"])


def main():
    share_pct = float(argument("share_pct"))
    out = argument("out")
    top_def = argument("top_def")
    partition_lef = argument("partition_lef")
    partition_run = read_run(argument("partition"))
    top_run = read_run(argument("top"))
    runs = (partition_run, top_run)
    master = partition_run["name"]
    # Each level may be signed off at its own corner, so each drop is taken in percent of
    # its own run's supply, and the levels are added in percent.
    supplies = {run["name"]: read_supply(run["folder"]) for run in runs}

    size = read_block_size(partition_lef, master)
    same_as_run(partition_lef, runs)
    same_as_run(top_def, runs)
    die, outlines = read_placement(top_def, master, size)
    tables = {}
    for run in runs:
        for rail, ground in RAILS:
            tables[run["name"], rail] = read_table(os.path.join(run["folder"], "ir", f"{rail}.voltage.csv"),
                                                   ground, supplies[run["name"]])
    os.makedirs(out, exist_ok=True)

    def subtitle(run):
        return (f"Sign-off ir check on the run {run['workload']} ({run['mode']}, {run['corner']}), "
                f"activity {run['window'][0]} to {run['window'][1]} ns, {run['power_mw']:.1f} mW, "
                f"{supplies[run['name']]:g} V")

    # PARTITION
    partition = partition_run["name"]
    supply = supplies[partition]

    def percent(drop):
        return 100.0 * drop / supply

    own_worst = {}
    step, count = scale_top(max(tables[partition, rail]["drop"].max() for rail, _ in RAILS) * 1000.0)
    for rail, ground in RAILS:
        table = tables[partition, rail]
        worst = worst_point(table)
        own_worst[rail] = worst
        png = os.path.join(out, f"{partition}_{rail}.png")
        footer = [f"Worst {worst['drop'] * 1000:.2f} mV ({percent(worst['drop']):.3f}%) at "
                  f"({worst['x']:.1f}, {worst['y']:.1f}) µm, {worst['instance']}",
                  "Grey: no cell pin in the voltage table (SRAM macros and their halos). The small squares "
                  "are the macros' own points."]
        if ground:
            footer.append("On a ground rail the drop is the rise above 0 V.")
        draw_map(png, f"{partition} {rail}: static IR drop under the power virus", subtitle(partition_run),
                 table, (0.0, 0.0) + size, step * count, step, supply, worst, footer)
        write_summary(os.path.join(out, f"{partition}_{rail}.csv"),
                      [("worst", worst, worst["drop"], percent(worst["drop"]))])
        print(f"ir map: {partition} {rail} worst {worst['drop'] * 1000:.2f} mV ({percent(worst['drop']):.3f}% of "
              f"{supply:g} V) at ({worst['x']:.1f}, {worst['y']:.1f}) um, {worst['instance']}; map {png}")

    # TOP
    own_pct = {rail: percent(own_worst[rail]["drop"]) for rail, _ in RAILS}
    top = top_run["name"]
    supply = supplies[top]
    combined = {}
    step, count = scale_top(max(tables[top, rail]["drop"].max() for rail, _ in RAILS) * 1000.0)
    for rail, ground in RAILS:
        table = tables[top, rail]
        worst = worst_point(table)
        points = block_points(table, outlines)
        own = own_worst[rail]["drop"]
        totals = {instance: own + point["drop"] for instance, point in points.items()}
        total_pct = {instance: own_pct[rail] + percent(point["drop"]) for instance, point in points.items()}
        highest = max(total_pct, key=total_pct.get)
        combined[rail] = (highest, total_pct[highest], points[highest]["drop"], own)
        blocks = {instance: dict(point, box=outlines[instance]) for instance, point in points.items()}
        png = os.path.join(out, f"{top}_{rail}.png")
        footer = [f"Worst {worst['drop'] * 1000:.2f} mV ({percent(worst['drop']):.3f}%) at "
                  f"({worst['x']:.1f}, {worst['y']:.1f}) µm, {worst['instance']}",
                  "Each partition is filled with the top's drop at its own point (+) in the voltage table.",
                  f"With {partition}'s own worst {own * 1000:.2f} mV added: {totals[highest] * 1000:.2f} mV "
                  f"({total_pct[highest]:.3f}%) at {highest}, against {share_pct:g}% for both levels."]
        if ground:
            footer.append("On a ground rail the drop is the rise above 0 V.")
        draw_map(png, f"{top} {rail}: static IR drop under the power virus", subtitle(top_run),
                 table, die, step * count, step, supply, worst, footer, blocks)
        rows = [("worst", worst, worst["drop"], percent(worst["drop"]))]
        rows += [("partition", points[instance], points[instance]["drop"], percent(points[instance]["drop"]))
                 for instance in sorted(points)]
        rows += [("combined", points[instance], totals[instance], total_pct[instance]) for instance in sorted(points)]
        rows += [("combined worst", points[highest], totals[highest], total_pct[highest])]
        write_summary(os.path.join(out, f"{top}_{rail}.csv"), rows)
        print(f"ir map: {top} {rail} worst {worst['drop'] * 1000:.2f} mV ({percent(worst['drop']):.3f}% of "
              f"{supply:g} V) at ({worst['x']:.1f}, {worst['y']:.1f}) um, {worst['instance']}; map {png}")
        for instance in sorted(points):
            point = points[instance]
            print(f"  {instance} at ({point['x']:.1f}, {point['y']:.1f}) um: {point['drop'] * 1000:.2f} mV "
                  f"({percent(point['drop']):.3f}%), combined {totals[instance] * 1000:.2f} mV "
                  f"({total_pct[instance]:.3f}%)")

    with open(os.path.join(out, "inputs.sha256"), "w") as handle:
        paths = [run["report"] for run in runs] + [table["path"] for table in tables.values()]
        paths += [os.path.join(run["folder"], "ir", f"{RAILS[0][0]}.log") for run in runs]
        for path in paths + [top_def, partition_lef]:
            handle.write(f"{checksum(path)}  {path}\n")

    # COMBINED
    print(f"ir map: combined drop of an instance = {partition}'s own worst drop on the rail + the top's "
          f"drop at the instance's point, each in percent of its own run's supply, worst over the "
          f"{len(outlines)} instances")
    failed = []
    for rail, _ in RAILS:
        instance, total, at_top, own = combined[rail]
        print(f"ir map: combined {rail} {total:.3f}% at {instance}: {own_pct[rail]:.3f}% "
              f"({own * 1000:.2f} mV of {supplies[partition]:g} V) in {partition} + {percent(at_top):.3f}% "
              f"({at_top * 1000:.2f} mV of {supplies[top]:g} V) in {top}")
        if total > share_pct:
            failed.append(f"{rail} {total:.3f}%")
    worst_rail = max(combined, key=lambda rail: combined[rail][1])
    if failed:
        print(f"ir map: FAIL, combined drop above the {share_pct:g}% that both levels share: {', '.join(failed)}")
        return 1
    print(f"ir map: PASS, combined drop {combined[worst_rail][1]:.3f}% ({worst_rail}) within the "
          f"{share_pct:g}% that both levels share at the virus power")
    return 0


try:
    status = main()
except InputError as error:
    print(f"ir map: FAIL, {error}")
    status = 1
sys.exit(status)
