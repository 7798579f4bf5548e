#!/usr/bin/env python3
"""Legal places for the spare cell groups of one level, from its routed DEF."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

ODB_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
FREE_MASTERS = re.compile(r"^(FILLER|DECAP)")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF)")
CLOCK_INPUTS = {"A", "CLK"}


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "rects": []}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    masters[name]["pins"][pin]["rects"].append((layer, x0, y0, x1, y1))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF
def read_def(path, keep_wires=None):
    """Rows, gcells, cells, ports and connections; the wires' extents only for nets that
    keep_wires matches."""
    design = {"rows": [], "components": {}, "nets": {}, "pins": {}, "gcell": {}, "wires": defaultdict(list)}
    section = None
    pending = ""
    net = None
    routing = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                           "count": int(words[7]), "step": int(words[11])})
                elif stripped.startswith("GCELLGRID"):
                    words = stripped.split()
                    design["gcell"][words[1]] = (int(words[2]), int(words[6]), int(words[4]))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                pending = ""
                continue
            if section in ("components", "pins"):
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if section == "components":
                    name, master = words[1], words[2]
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if place:
                        design["components"][name] = {"master": master, "x": int(place.group(2)),
                                                      "y": int(place.group(3)), "orient": place.group(4),
                                                      "status": place.group(1)}
                else:
                    net_match = re.search(r"\+ NET (\S+)", " ".join(words))
                    direction = re.search(r"\+ DIRECTION (\S+)", " ".join(words))
                    design["pins"][words[1]] = {"net": net_match.group(1) if net_match else None,
                                                "direction": direction.group(1) if direction else None}
                continue
            if section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    design["nets"][net] = []
                    routing = False
                    rest = stripped[len(words[0]) + len(words[1]) + 2:]
                else:
                    rest = stripped
                if net is None:
                    continue
                if not routing:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split(" + ")[0]):
                        design["nets"][net].append((inst, pin))
                    if "+ ROUTED" in rest or "+ FIXED" in rest:
                        routing = True
                if routing and keep_wires is not None and keep_wires.search(net):
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
                    last = None
                    xs, ys = [], []
                    for x, y in points:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        xs.append(x)
                        ys.append(y)
                        last = (x, y)
                    if xs:
                        design["wires"][net].append((min(xs), min(ys), max(xs), max(ys)))
                if stripped.endswith(";"):
                    net = None
    return design


def pin_center(component, master, pin):
    """A pin's centre in DBU, for the N, FS, FN and S orientations of the rows."""
    x0, y0 = component["x"], component["y"]
    width, height = master["size"]
    rects = master["pins"].get(pin, {}).get("rects", [])
    if not rects:
        return (x0 + width * 500, y0 + height * 500)
    px = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    py = sum((rect[2] + rect[4]) / 2 for rect in rects) / len(rects)
    if component["orient"] in ("FN", "S"):
        px = width - px
    if component["orient"] in ("FS", "S"):
        py = height - py
    return (x0 + px * 1000, y0 + py * 1000)


# CLOCKS
def clock_leaves(design, masters, clock_ports, designed):
    """Leaf nets of each clock (nets that reach a register's clock pin), with their pins."""
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
    inputs = defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                inputs[inst][pin] = net

    def root_of(net):
        gated = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None, gated
            inst, pin = source
            if inst == "PIN":
                return (pin if pin in clock_ports else None), gated
            gated = gated or design["components"][inst]["master"].startswith("ICG")
            pins = inputs[inst]
            upstream = [pins[name] for name in ("CLK", "A") if name in pins]
            if not upstream:
                return None, gated
            net = upstream[0]
        return None, gated

    # Port registers: D or QN one buffer or less from a port.
    port_nets = set()
    for net, terms in design["nets"].items():
        if any(inst == "PIN" for inst, _ in terms):
            port_nets.add(net)
            for inst, pin in terms:
                component = design["components"].get(inst)
                if component and re.match(r"^(BUF|HB)", component["master"]):
                    port_nets.update(inputs[inst].values())

    leaves = {}
    registers = {}
    for net, terms in design["nets"].items():
        sinks = [(inst, pin) for inst, pin in terms if inst != "PIN" and pin == "CLK"
                 and REGISTER_MASTERS.match(design["components"].get(inst, {}).get("master", ""))
                 and not inst.startswith("spare_")]
        if not sinks:
            continue
        clock, gated = root_of(net)
        for inst, _ in sinks:
            registers[inst] = clock
        if clock is None or designed.search(net):
            continue
        points = []
        for inst, pin in terms:
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component is not None and component["master"] in masters:
                points.append(pin_center(component, masters[component["master"]], pin))
        port = any(inputs[inst].get(pin) in port_nets for inst, _ in sinks for pin in ("D", "QN"))
        leaves[net] = {"clock": clock, "gated": gated, "port": port, "points": points}
    return leaves, registers


# FREE SPACE
class Rows:
    def __init__(self, design, masters):
        self.rows = sorted(design["rows"], key=lambda row: (row["y"], row["x"]))
        self.by_y = defaultdict(list)
        for row in self.rows:
            row["used"] = bytearray(row["count"])
            self.by_y[row["y"]].append(row)
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or FREE_MASTERS.match(component["master"]):
                continue
            width, height = master["size"]
            self.block(component["x"], component["y"], component["x"] + round(width * 1000),
                       component["y"] + round(height * 1000))

    def block(self, x0, y0, x1, y1):
        for y, rows in self.by_y.items():
            if y >= y1 or y + 270 <= y0:
                continue
            for row in rows:
                first = max(0, (x0 - row["x"]) // row["step"])
                last = min(row["count"], -(-(x1 - row["x"]) // row["step"]))
                for site in range(first, last):
                    row["used"][site] = 1

    def free(self, row, x, width):
        site = (x - row["x"]) // row["step"]
        count = -(-width // row["step"])
        if site < 0 or site + count > row["count"]:
            return False
        return not any(row["used"][site:site + count])


def pin_span(master, pins, offset_x):
    """The x extent, in DBU, of the named pins' shapes for a cell placed at offset_x."""
    xs = []
    for pin in pins:
        for _, x0, _, x1, _ in master["pins"][pin]["rects"]:
            xs += [offset_x + round(x0 * 1000), offset_x + round(x1 * 1000)]
    return min(xs), max(xs)


def in_one_column(span, grid):
    start, step, _ = grid
    return (span[0] - start) // step == (span[1] - 1 - start) // step


def whole_rows(rows, grid, margin=0):
    """Rows that lie inside one row of gcells, with the margin above and below."""
    start, step, _ = grid
    return [y for y in sorted(rows.by_y) if (y - margin - start) // step == (y + 269 + margin - start) // step]


# PLACEMENT
def place_groups(args, design, masters, rows, leaves):
    gx, gy = design["gcell"]["X"], design["gcell"]["Y"]
    margin = round(args.tie_margin * 1000)
    usable = set(whole_rows(rows, gy, margin))
    mix = args.logic.split()
    tie = args.tie
    site = 54
    margins = {}
    for path in args.leaf_margins:
        for line in open(path):
            net, slack = line.split()
            margins[net] = min(float(slack), margins.get(net, float("inf")))
    groups = []
    taken = defaultdict(int)
    for line in open(args.groups):
        words = line.split("#")[0].split()
        if not words:
            continue
        name, cx, cy = words[0], round(float(words[1]) * 1000), round(float(words[2]) * 1000)
        # Leaves of port registers come last, because their arrival sets the partition pins'
        # skew and the port budgets, then leaves whose registers have little hold slack, and
        # gated leaves after free-running ones. Among equal leaves each flop takes one that
        # holds fewer spare flops.
        clocks = []
        for clock in args.clock:
            near = []
            for net, leaf in leaves.items():
                if leaf["clock"] != clock:
                    continue
                distance = min(math.hypot(px - cx, py - cy) for px, py in leaf["points"])
                if distance <= args.leaf_radius * 1000:
                    tight = margins.get(net, 0.0) < args.hold_floor
                    near.append((leaf["port"], tight, leaf["gated"], taken[net], distance, net))
            near.sort()
            for index in range(args.flops if near else 0):
                port, tight, gated, _, distance, net = near[index % len(near)]
                taken[net] += 1
                clocks.append((clock, net, distance / 1000))
        groups.append({"name": name, "x": cx, "y": cy, "clocks": clocks})

    tie_master = masters[tie]
    tie_width = round(tie_master["size"][0] * 1000)
    tie_span = pin_span(tie_master, ["L"], 0)
    placed = []
    for group in groups:
        units = []
        counts = defaultdict(int)
        for cell in mix:
            units.append(("logic", cell, None))
        for clock, net, _ in group["clocks"]:
            units.append(("flop", args.flop, (clock, net)))
        units.sort(key=lambda unit: -masters[unit[1]]["size"][0])
        cells = []
        ties = 0
        for kind, cell, clock in units:
            master = masters[cell]
            width = round(master["size"][0] * 1000)
            inputs = [pin for pin, info in master["pins"].items()
                      if info["direction"] == "INPUT" and pin != "CLK"]
            best = None
            for y in sorted(usable, key=lambda y: abs(y + 135 - group["y"])):
                if abs(y + 135 - group["y"]) > args.radius * 1000:
                    break
                if best is not None and abs(y + 135 - group["y"]) > best[0]:
                    break
                for row in rows.by_y[y]:
                    first = max(0, int(group["x"] - args.radius * 1000 - row["x"]) // site)
                    last = min(row["count"], int(group["x"] + args.radius * 1000 - row["x"]) // site)
                    for index in range(first + 3, last):
                        cell_x = row["x"] + index * site
                        tie_x = cell_x - tie_width
                        distance = math.hypot(cell_x + width / 2 - group["x"], y + 135 - group["y"])
                        if best is not None and distance >= best[0]:
                            continue
                        if not rows.free(row, tie_x, tie_width + width):
                            continue
                        cell_lo, cell_hi = pin_span(master, inputs, cell_x)
                        span = (min(tie_x + tie_span[0], cell_lo), max(tie_x + tie_span[1], cell_hi))
                        if in_one_column(span, gx):
                            best = (distance, row, cell_x, tie_x)
            if best is None:
                sys.exit(f"spares: no room for {cell} of group {group['name']}")
            _, row, cell_x, tie_x = best
            rows.block(tie_x, row["y"], cell_x + width, row["y"] + 270)
            role = cell.split("_")[0].lower()
            role = re.sub(r"x(p?\d+)$", "", role) if kind == "logic" else "flop"
            index = counts[role]
            counts[role] += 1
            tag = role if kind == "logic" else f"{clock[0]}_flop"
            name = f"spare_{group['name']}_{tag}_{counts[role] - 1 if kind == 'logic' else index}"
            tie_name = f"spare_{group['name']}_tie_{ties}"
            ties += 1
            cells.append({"name": name, "master": cell, "x": cell_x, "y": row["y"], "orient": row["orient"],
                          "kind": kind, "clock": clock[0] if clock else None, "leaf": clock[1] if clock else None,
                          "tie": tie_name, "tie_x": tie_x, "tie_y": row["y"],
                          "tie_orient": row["orient"], "inputs": inputs})
        placed.append({"group": group, "cells": cells})
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--logic", required=True, help="cells of one group, space separated")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--flops", type=int, default=2, help="flops of each clock in a group")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--designed", default=r"^$", help="pattern of the designed clock nets")
    parser.add_argument("--clearance", type=float, default=1.0, help="from designed clock wires, um")
    parser.add_argument("--leaf-margins", action="append", default=[],
                        help="worst hold slack in ps of each leaf's registers, a file for each mode")
    parser.add_argument("--hold-floor", type=float, default=15.0, help="ps")
    parser.add_argument("--leaf-radius", type=float, default=15.0)
    parser.add_argument("--radius", type=float, default=6.0, help="farthest cell from the group's place, um")
    parser.add_argument("--tie-margin", type=float, default=0.0,
                        help="room kept between a tie's row and the gcell edges above and below, um, for its wires' ends")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    designed = re.compile(args.designed)
    design = read_def(args.def_file, designed)
    leaves, registers = clock_leaves(design, masters, set(args.clock), designed)
    rows = Rows(design, masters)
    # Groups keep clear of the designed clock nets' wires on every layer.
    clearance = round(args.clearance * 1000)
    for net, boxes in design["wires"].items():
        for x0, y0, x1, y1 in boxes:
            rows.block(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
    placed = place_groups(args, design, masters, rows, leaves)

    with open(args.tcl, "w") as handle:
        for entry in placed:
            for cell in entry["cells"]:
                handle.write(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {ODB_ORIENT[cell['orient']]}\n")
                handle.write(f"spare_cell {cell['tie']} {args.tie} {cell['tie_x']} {cell['tie_y']} {ODB_ORIENT[cell['tie_orient']]}\n")
                handle.write(f"spare_tie {cell['tie']} {cell['name']} {{{' '.join(cell['inputs'])}}}\n")
                if cell["leaf"]:
                    handle.write(f"spare_clock {cell['name']} {cell['leaf']}\n")
    with open(args.json, "w") as handle:
        json.dump([{"group": entry["group"], "cells": entry["cells"]} for entry in placed], handle, indent=1)
    for entry in placed:
        group = entry["group"]
        clocks = ", ".join(f"{clock} {distance:.1f} um" for clock, _, distance in group["clocks"]) or "no flops"
        xs = [cell["x"] for cell in entry["cells"]] + [cell["tie_x"] for cell in entry["cells"]]
        ys = [cell["y"] for cell in entry["cells"]] + [cell["tie_y"] for cell in entry["cells"]]
        print(f"{group['name']}: {len(entry['cells'])} cells at ({group['x'] / 1000:.1f}, {group['y'] / 1000:.1f}),"
              f" box {(max(xs) - min(xs)) / 1000:.1f} x {(max(ys) - min(ys)) / 1000 + 0.27:.2f} um, {clocks}")


if __name__ == "__main__":
    main()
