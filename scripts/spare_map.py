import csv
import math
import re

import pya

# Variables from the command line (klayout -rd): def_file, lefs, spares, title, out, width.
WIDTH = int(globals().get("width", "900"))
MARGIN = 40
REACH_UM = 30.0


# LAYOUT
sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

die = None
dbu = 1000.0
blocks = []
cells = []
section = None
pending = ""
for line in open(def_file):
    text = line.strip()
    if text.startswith("UNITS DISTANCE MICRONS"):
        dbu = float(text.split()[3])
    elif text.startswith("DIEAREA"):
        numbers = [float(value) / dbu for value in re.findall(r"-?\d+", text)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif text.startswith("COMPONENTS "):
        section = "components"
    elif text.startswith("END COMPONENTS"):
        break
    elif section:
        pending += " " + text
        if not text.endswith(";"):
            continue
        words = pending.split()
        pending = ""
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not place or words[2] not in sizes:
            continue
        master = words[2]
        x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 5 and height > 5:
            blocks.append((x, y, x + width, y + height))
        elif not re.match(r"^(FILLER|DECAP|TAPCELL)", master) and not words[1].startswith("spare_"):
            cells.append((x + width / 2, y + height / 2))
if die is None:
    raise RuntimeError(f"spare_map: no DIEAREA in {def_file}")

groups = {}
with open(spares) as handle:
    for row in csv.DictReader(handle):
        entry = groups.setdefault(row["group"], {"points": [], "flops": 0})
        entry["points"].append((float(row["x_um"]), float(row["y_um"])))
        if row.get("clock"):
            entry["flops"] += 1
if not groups:
    raise RuntimeError(f"spare_map: no spare cells in {spares}")

# PICTURE
scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 2 * MARGIN + 30


def font(size):
    result = pya.QFont("Sans")
    result.setPixelSize(size)
    return result


def pen(colour):
    result = pya.QPen(colour)
    result.setWidthF(1.0)
    return result


def at(x, y):
    return MARGIN + (x - die[0]) * scale, height - 30 - MARGIN - (y - die[1]) * scale


image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

left, top = at(die[0], die[3])
painter.setPen(pen(pya.QColor(0, 0, 0)))
painter.setBrush(pya.QBrush(pya.QColor(250, 250, 250)))
painter.drawRect(pya.QRectF(left, top, (die[2] - die[0]) * scale, (die[3] - die[1]) * scale))

painter.setPen(pen(pya.QColor(150, 150, 150)))
painter.setBrush(pya.QBrush(pya.QColor(215, 215, 215)))
for x0, y0, x1, y1 in blocks:
    px, py = at(x0, y1)
    painter.drawRect(pya.QRectF(px, py, (x1 - x0) * scale, (y1 - y0) * scale))

painter.setPen(pen(pya.QColor(120, 160, 210)))
for x, y in cells:
    px, py = at(x, y)
    painter.drawPoint(pya.QPointF(px, py))

radius = REACH_UM * scale
for name, entry in sorted(groups.items()):
    points = entry["points"]
    cx = sum(x for x, _ in points) / len(points)
    cy = sum(y for _, y in points) / len(points)
    px, py = at(cx, cy)
    painter.setPen(pen(pya.QColor(220, 120, 0, 160)))
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(pya.QPointF(px, py), radius, radius)
    colour = pya.QColor(200, 0, 0) if entry["flops"] else pya.QColor(0, 120, 0)
    painter.setPen(pen(colour))
    painter.setBrush(pya.QBrush(colour))
    painter.drawRect(pya.QRectF(px - 3, py - 3, 6, 6))
    painter.setFont(font(11))
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QPointF(px + 5, py - 4), name)

painter.setFont(font(13))
painter.drawText(pya.QPointF(MARGIN, 22), title)
painter.drawText(pya.QPointF(MARGIN, height - 12),
                 f"{len(groups)} groups, red with flops, green without; {REACH_UM:g} um circles")
painter.end()
image.save(out)
print(f"spare_map: {out}, {len(groups)} groups, {len(cells)} cells, {len(blocks)} blocks")
