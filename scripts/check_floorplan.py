#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.04
SUPPLY_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
CHAIN_BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")


# SETTINGS
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# LEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and master not in classes:
                    classes[master] = words[1]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name] = (master, int(x), int(y), orientation)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+")[0]
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ", section.group(1)))
    else:
        design["routed_layers"] = set()
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def box_of(design, sizes, name):
    master, x, y, orientation = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_utilization(report, design, sizes, classes, target):
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for master, _, _, _ in design["components"].values():
        if master in sizes and classes.get(master) != "CORE_FILL":
            used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core, "
                 f"target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_halos(report, design, sizes, classes, halo):
    dbu = design["dbu"]
    keep = round(halo * dbu)
    macros = [name for name, (master, x, _, _) in design["components"].items()
              if classes.get(master) == "BLOCK" and x is not None]
    zones = [(name, box_of(design, sizes, name)) for name in macros]
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if classes.get(master) == "BLOCK" or x is None or master not in sizes:
            continue
        box = box_of(design, sizes, name)
        for macro, zone in zones:
            if (box[0] < zone[2] + keep and box[2] > zone[0] - keep and
                    box[1] < zone[3] + keep and box[3] > zone[1] - keep):
                intruders.append(f"{name} by {macro}")
                break
    report.check(not intruders, f"no cell within {halo} um of the {len(macros)} macros"
                 + (f" ({len(intruders)} do, such as {intruders[0]})" if intruders else ""))
    overlaps = []
    for index, (first, a) in enumerate(zones):
        for second, b in zones[index + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first} and {second}")
    report.check(not overlaps, "macros do not overlap" + (f" ({overlaps[0]})" if overlaps else ""))


def check_pins(report, design, pin_layer):
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_LAYER:
                wrong_layer.append(name)
            continue
        if pin["place"] is None or pin["shape"] is None:
            wrong_side.append(name)
            continue
        if pin["place"][1] + pin["shape"][1] != design["die"][1]:
            wrong_side.append(name)
        if pin["layer"] != pin_layer:
            wrong_layer.append(name)
    signals = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check(not wrong_side, f"{signals} signal pins on the south edge"
                 + (f" ({len(wrong_side)} are not, such as {wrong_side[0]})" if wrong_side else ""))
    report.check(not wrong_layer, f"signal pins on {pin_layer}, supply pins on {SUPPLY_LAYER}"
                 + (f" ({wrong_layer[0]} is not)" if wrong_layer else ""))


def check_orientations(report, design, sizes, classes):
    die_middle = (design["die"][0] + design["die"][2]) / 2
    core_top = max(row[3] for row in design["rows"])
    faults = []
    north_row = []
    for name, (master, x, y, orientation) in design["components"].items():
        if classes.get(master) != "BLOCK" or x is None:
            continue
        box = box_of(design, sizes, name)
        middle = (box[0] + box[2]) / 2
        # Pins are on the macro's west edge in N; FN turns them east.
        if master == "fakeregfile_32x46":
            north_row.append((box[0], name, orientation, box[3]))
            continue
        expected = "FN" if middle < die_middle else "N"
        if orientation != expected:
            faults.append(f"{name} is {orientation}, {expected} expected")
    north_row.sort()
    for index, (_, name, orientation, top) in enumerate(north_row):
        expected = "FN" if index % 2 == 0 else "N"
        if orientation != expected:
            faults.append(f"{name} is {orientation}, {expected} expected")
        if core_top - top > 3 * design["dbu"]:
            faults.append(f"{name} is not on the north edge")
    report.check(not faults, "macro orientations: banks and stacks face the logic, the ray-state "
                 "row alternates" + (f" ({faults[0]})" if faults else ""))


def trace_chains(design, chains):
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                pin_nets[pin] = net
            elif pin in ("Q", "QN", "Y"):
                drivers[(component, pin)] = net
            else:
                loads[net].append((component, pin))

    # Repair may put buffers on a chain, so each step searches through buffers and
    # inverters for the one scan input, or the scan output, that the net reaches.
    def next_step(net, end):
        found = []
        waiting = [net]
        reached = set()
        while waiting:
            current = waiting.pop()
            if current in reached:
                continue
            reached.add(current)
            if current == end:
                found.append(None)
            for component, pin in loads[current]:
                master = design["components"][component][0]
                if pin == "SI":
                    found.append(component)
                elif pin == "A" and CHAIN_BUFFERS.match(master) and (component, "Y") in drivers:
                    waiting.append(drivers[(component, "Y")])
        return found

    lengths = []
    for chain in range(chains):
        net = pin_nets.get(f"scan_in[{chain}]")
        end = pin_nets.get(f"scan_out[{chain}]")
        length = 0
        visited = set()
        while net is not None:
            found = next_step(net, end)
            if found == [None]:
                break
            if len(found) != 1 or found[0] in visited:
                net = None
                break
            visited.add(found[0])
            length += 1
            net = drivers.get((found[0], "QN"))
        lengths.append(length if net is not None else None)
    return lengths


def check_chains(report, design, chains):
    lengths = trace_chains(design, chains)
    complete = [length for length in lengths if length]
    report.check(len(complete) == chains,
                 f"{chains} scan chains traced from scan_in to scan_out"
                 + (f" (broken: {[index for index, length in enumerate(lengths) if not length]})"
                    if len(complete) != chains else ""))
    if complete:
        report.check(max(complete) - min(complete) <= 1,
                     f"chain lengths {min(complete)} to {max(complete)} flops")


def check_layers(report, design, settings):
    lowest, highest = settings["routing_layers"].split("-")
    allowed = LAYER_ORDER[:LAYER_ORDER.index(highest) + 1]
    report.check(highest == SUPPLY_LAYER, f"routing layers {lowest} to {highest}")
    used = design["special_layers"] | design["routed_layers"]
    used |= {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    above = sorted(layer for layer in used if layer not in allowed)
    report.check(not above, f"no wire, grid or pin above {highest}" + (f" ({above})" if above else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition against its floorplan settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macro_lefs = [os.path.join(args.platform, "lef", master + ".lef")
                  for master in settings["macro_masters"].split()]
    cell_lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS]
    sizes, classes = read_lef_sizes(cell_lefs + macro_lefs)
    classes = {master: ("CORE_FILL" if kind == "CORE" and master.startswith(("FILLER", "DECAP")) else kind)
               for master, kind in classes.items()}
    design = read_def(args.def_file)

    report = Report()
    check_utilization(report, design, sizes, classes, float(settings["utilization"]))
    check_halos(report, design, sizes, classes, float(settings["macro_halo"]))
    check_pins(report, design, settings["pin_layer"])
    check_orientations(report, design, sizes, classes)
    check_chains(report, design, int(settings["scan_chains"]))
    check_layers(report, design, settings)
    print(f"{len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
