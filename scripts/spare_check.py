#!/usr/bin/env python3
"""Spare cells of one routed level, read from its DEF and the kit LEFs."""
import argparse
import bisect
import csv
import math
import re
import sys
from collections import Counter, defaultdict

FREE_MASTERS = re.compile(r"^(FILLER|DECAP)")
# Tap cells count in the placed area but hold no logic, so no fix ever reaches them.
TAP_MASTERS = re.compile(r"^TAPCELL")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF)")
CLOCK_GATES = re.compile(r"^ICG")
CLOCK_BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TIE_MASTERS = re.compile(r"^TIE(LO|HI)")
SPARE_NAME = re.compile(r"^spare_([^_]+)_(.+)$")
TIE_ROLE = re.compile(r"^tie_\d+$")
FLOP_ROLE = re.compile(r"^(.+)_flop_\d+$")
STANDARD_CLASSES = ("CORE", "ENDCAP")
POWER_USES = ("POWER", "GROUND")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SLOTS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS")

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ")
HEADER_END = re.compile(r"(?:^|\s)[+;](?:\s|$)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
                         r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class CheckError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with handle:
            macro = pin = None
            macro_name = pin_name = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                try:
                    if keyword == "MACRO":
                        macro_name = words[1]
                        macro = {"class": None, "size": None, "pins": {}}
                        masters[macro_name] = macro
                    elif macro is None:
                        continue
                    elif keyword == "CLASS" and pin is None:
                        macro["class"] = words[1].rstrip(";")
                    elif keyword == "SIZE" and pin is None:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "PIN":
                        pin_name = words[1]
                        pin = {"direction": None, "use": "SIGNAL", "rects": []}
                        macro["pins"][pin_name] = pin
                    elif pin is None:
                        if keyword == "END" and len(words) > 1 and words[1] == macro_name:
                            macro = None
                    elif keyword == "DIRECTION":
                        pin["direction"] = words[1].rstrip(";")
                    elif keyword == "USE":
                        pin["use"] = words[1].rstrip(";")
                    elif keyword == "RECT":
                        values = [float(word) for word in words[1:] if word != ";"][-4:]
                        pin["rects"].append((min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3])))
                    elif keyword == "POLYGON":
                        values = [float(word) for word in words[1:] if word != ";"]
                        xs, ys = values[0::2], values[1::2]
                        pin["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                    elif keyword == "END" and len(words) > 1 and words[1] == pin_name:
                        pin = None
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return masters


# DEF
def read_def(path):
    design = {"dbu": None, "components": {}, "unplaced": [], "ports": {}, "nets": {}, "routes": {},
              "grid": {"X": set(), "Y": set()}, "problems": []}
    problems = design["problems"]
    declared = {}
    section = skipped = None
    statement = []
    net = terms = body = None
    in_header = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            # Routing of nets without a spare pin is passed over, because it is most of the file.
            if section == "NETS" and net is not None and not in_header:
                if body is not None:
                    body.append(line)
                if line.rstrip().endswith(";"):
                    net = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if skipped is not None:
                if stripped.startswith("END " + skipped):
                    skipped = None
                continue

            if section is None:
                words = stripped.split()
                keyword = words[0]
                try:
                    if keyword == "UNITS":
                        design["dbu"] = int(words[3])
                    elif keyword == "GCELLGRID":
                        start, count, step = int(words[2]), int(words[4]), int(words[6])
                        design["grid"][words[1]].update(start + index * step for index in range(count))
                    elif keyword in ("COMPONENTS", "PINS", "NETS"):
                        section = keyword
                        declared[keyword] = int(words[1])
                    elif keyword in SKIPPED_SECTIONS:
                        skipped = keyword
                    elif keyword == "END" and words[1:2] == ["DESIGN"]:
                        ended = True
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
                continue

            if stripped.startswith("END "):
                if stripped != "END " + section:
                    raise CheckError(f"{path}:{number}: '{stripped}' inside {section}")
                if statement or net is not None:
                    raise CheckError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "NETS":
                if net is None:
                    if not stripped.startswith("- "):
                        raise CheckError(f"{path}:{number}: cannot read '{stripped[:80]}'")
                    words = stripped.split(None, 2)
                    net = words[1]
                    if net in design["nets"]:
                        problems.append(f"{path}:{number}: net {net} is listed twice")
                    terms = design["nets"][net] = []
                    body = None
                    in_header = True
                    text = words[2] if len(words) > 2 else ""
                else:
                    text = stripped
                end = HEADER_END.search(text)
                head = text if end is None else text[:end.start()]
                found = TERM.findall(head)
                if TERM.sub("", head).strip():
                    problems.append(f"{path}:{number}: cannot read the pins of net {net}")
                terms.extend(found)
                if end is None:
                    continue
                in_header = False
                if any(inst.startswith("spare_") for inst, _ in terms):
                    body = [text[end.start():]]
                    design["routes"][net] = body
                if stripped.endswith(";"):
                    net = None
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(" ".join(statement).split())
            statement = []
            words = text.split()
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"{path}:{number}: cannot read '{text[:80]}'")
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                if name in design["components"]:
                    problems.append(f"{path}:{number}: component {name} is listed twice")
                place = PLACEMENT.search(text + " ")
                if place:
                    design["components"][name] = {"master": master, "x": int(place.group(2)),
                                                  "y": int(place.group(3)), "orient": place.group(4)}
                elif "+ UNPLACED" in text or "+" not in text:
                    design["unplaced"].append((name, master))
                else:
                    raise CheckError(f"{path}:{number}: cannot read the place of {name}")
            else:
                port = {"net": None, "direction": None}
                for index, word in enumerate(words[:-1]):
                    if word == "NET":
                        port["net"] = words[index + 1]
                    elif word == "DIRECTION":
                        port["direction"] = words[index + 1]
                design["ports"][words[1]] = port

    if not ended:
        raise CheckError(f"{path} has no END DESIGN, so it is cut short")
    if design["dbu"] is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in declared:
            raise CheckError(f"{path} has no {keyword} section")
    counts = {"COMPONENTS": len(design["components"]) + len(design["unplaced"]),
              "PINS": len(design["ports"]), "NETS": len(design["nets"])}
    for keyword, count in declared.items():
        if counts[keyword] != count:
            problems.append(f"{path}: {keyword} declares {count} and holds {counts[keyword]}")
    return design


# CONNECTION LIST
def read_connections(path):
    """Taps (net to its description) and pin lines (line, instance, pin, net) of a metal change."""
    taps = {}
    pins = []
    seen = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "tap" and len(words) >= 3:
                if words[1] in taps:
                    raise CheckError(f"{path}:{number}: net {words[1]} is tapped on line {taps[words[1]][0]} too")
                taps[words[1]] = (number, " ".join(words[2:]))
            elif words[0] == "pin" and len(words) == 4:
                key = (words[1], words[2])
                if key in seen:
                    raise CheckError(f"{path}:{number}: {words[1]} {words[2]} is listed on line {seen[key]} too")
                seen[key] = number
                pins.append((number, words[1], words[2], words[3]))
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return taps, pins


def route_points(text):
    """Segment ends and via places of a routed net. Patches (RECT) are read over but left out
    of the extent, which is taken from the wire's center lines."""
    points = []
    last = None
    expect_layer = False
    in_property = False
    for match in ROUTE_TOKEN.finditer(text):
        word = match.group(8)
        if word is not None:
            if word == ";":
                break
            if word == "+":
                in_property = True
                continue
            if in_property:
                if word in ROUTE_STARTS:
                    in_property = False
                    expect_layer = True
                    last = None
                continue
            if word == "NEW":
                expect_layer = True
                last = None
            elif expect_layer:
                expect_layer = False
            elif word.startswith(("(", ")")):
                raise ValueError(f"'{word}'")
            continue
        if in_property:
            continue
        if expect_layer:
            raise ValueError("a point without a layer")
        if match.group(4) is not None:
            if last is None:
                raise ValueError("a patch without a point")
            continue
        x, y = match.group(1), match.group(2)
        if last is None and "*" in (x, y):
            raise ValueError("'*' in the first point of a segment")
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(last)
    return points


# GEOMETRY
def footprint(component, master, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def center(component, master, dbu):
    width, height = footprint(component, master, dbu)
    return (component["x"] + width / 2, component["y"] + height / 2)


def pin_box(component, master, pin, dbu):
    """Bounding box of a pin's shapes in DEF units, or None when the LEF gives none."""
    rects = master["pins"].get(pin, {}).get("rects")
    if not rects:
        return None
    width, height = master["size"]
    orient = component["orient"]
    xs, ys = [], []
    for x0, y0, x1, y1 in rects:
        for x, y in ((x0, y0), (x1, y1)):
            if orient == "S":
                x, y = width - x, height - y
            elif orient == "FN":
                x = width - x
            elif orient == "FS":
                y = height - y
            elif orient == "W":
                x, y = height - y, x
            elif orient == "E":
                x, y = y, width - x
            elif orient == "FW":
                x, y = y, x
            elif orient == "FE":
                x, y = height - y, width - x
            xs.append(component["x"] + round(x * dbu))
            ys.append(component["y"] + round(y * dbu))
    return min(xs), min(ys), max(xs), max(ys)


def gcells_across(lines, low, high):
    """Number of gcells that the span from low to high touches; an end on a grid line stays inside."""
    return max(1, bisect.bisect_left(lines, high) - bisect.bisect_right(lines, low) + 1)


def nearest(point, targets):
    best = None
    for target in targets:
        distance = math.hypot(point[0] - target[0], point[1] - target[1])
        if best is None or distance < best[0]:
            best = (distance, target)
    return best


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def listing(names, limit=6):
    names = sorted(names)
    text = " ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--logic", required=True, help="logic cells of one group, space separated, repeats counted")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--flops", type=int, default=2, help="flops of each clock in a group that has them")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--share-min-pct", type=float, default=1.0)
    parser.add_argument("--share-max-pct", type=float, default=3.0)
    parser.add_argument("--cell-reach-um", type=float, default=30.0, help="from any cell to a complete group")
    parser.add_argument("--register-reach-um", type=float, default=30.0, help="from any register to a spare flop")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--connections", help="connection list of a metal change that uses spares")
    parser.add_argument("--new-net-prefix", default="eco2_", help="prefix of the nets that the change creates")
    parser.add_argument("--details", type=int, default=20, help="lines of each kind of fault")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        connections = read_connections(args.connections) if args.connections else None
    except CheckError as error:
        print(f"spare_check: {error}")
        print("spare cells: FAIL (input unreadable)")
        return 1

    dbu = design["dbu"]
    components = design["components"]
    nets = design["nets"]
    ports = design["ports"]
    faults = defaultdict(list)
    reasons = []
    lines = []

    def fault(kind, text):
        faults[kind].append(text)

    for problem in design["problems"]:
        fault("input", problem)
    for name, master in design["unplaced"]:
        if name.startswith("spare_"):
            fault("input", f"spare cell {name} is not placed")

    def um(value):
        return value / dbu

    def place(point):
        return f"({um(point[0]):.2f}, {um(point[1]):.2f})"

    # CONNECTIONS
    pins_of = defaultdict(dict)
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    driver.setdefault(net, ("PIN", pin))
                continue
            pins_of[inst][pin] = net
            component = components.get(inst)
            master = masters.get(component["master"]) if component else None
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver.setdefault(net, (inst, pin))

    clock_memo = {}

    def clock_of(net):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        path = []
        clock = None
        for _ in range(200):
            if net in clock_memo:
                clock = clock_memo[net]
                break
            path.append(net)
            source = driver.get(net)
            if source is None:
                break
            inst, pin = source
            if inst == "PIN":
                clock = pin if pin in args.clock else None
                break
            master = components[inst]["master"]
            if CLOCK_GATES.match(master):
                upstream = pins_of[inst].get("CLK")
            elif CLOCK_BUFFERS.match(master):
                upstream = pins_of[inst].get("A")
            else:
                break
            if upstream is None:
                break
            net = upstream
        for step in path:
            clock_memo[step] = clock
        return clock

    # CELLS
    unknown = Counter()
    spares = {}
    function = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown[component["master"]] += 1
            continue
        if name.startswith("spare_"):
            spares[name] = component
        elif (master["class"] or "").startswith(STANDARD_CLASSES) and not FREE_MASTERS.match(component["master"]):
            function.append(name)
    for master, count in sorted(unknown.items()):
        fault("input", f"no LEF size for {master} ({plural(count, 'cell')})")

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    def signal_pins(master, direction):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["direction"] == direction and info["use"] not in POWER_USES]

    def has_wire(net):
        try:
            return bool(route_points("".join(design["routes"].get(net, []))))
        except ValueError:
            return True

    # CONNECTION LIST AGAINST THE LAYOUT
    listed = defaultdict(dict)
    listed_on = defaultdict(set)
    if connections is not None:
        taps, pin_lines = connections
        prefix = args.new_net_prefix
        for number, inst, pin, net in pin_lines:
            listed[inst][pin] = net
            listed_on[net].add((inst, pin))
            where = f"{args.connections}:{number}"
            component = components.get(inst)
            master = masters.get(component["master"]) if component else None
            actual = pins_of[inst].get(pin)
            if component is None:
                fault("connections", f"{where}: no cell {inst} in the layout")
            elif master is not None and pin not in master["pins"]:
                fault("connections", f"{where}: {inst} ({component['master']}) has no pin {pin}")
            elif actual is None:
                fault("connections", f"{where}: {inst} {pin} is unconnected, not on {net}")
            elif actual != net:
                fault("connections", f"{where}: {inst} {pin} is on {actual}, not on {net}")
        for net, (number, _) in sorted(taps.items()):
            where = f"{args.connections}:{number}"
            if net.startswith(prefix):
                fault("connections", f"{where}: tapped net {net} has the prefix of a new net")
            elif net not in nets:
                fault("connections", f"{where}: tapped net {net} is not in the layout")
            elif net not in listed_on:
                fault("connections", f"{where}: no pin line reads tapped net {net}")

        # Every pin of a new net was joined by the change, so the list must name each one.
        for net in sorted(name for name in nets if name.startswith(prefix)):
            others = sorted(f"{inst} {pin}" for inst, pin in nets[net] if (inst, pin) not in listed_on[net])
            if others:
                fault("connections", f"new net {net}: {listing(others)} not in the list")

    # SPARE SHARE
    spare_area = sum(area(name) for name in spares)
    function_area = sum(area(name) for name in function)
    share = 100.0 * spare_area / function_area if function_area else 0.0
    lines.append(f"spare area: {spare_area:.2f} um2, {share:.2f}% of the function's {function_area:.2f} um2 "
                 f"in {len(function)} cells (limits {args.share_min_pct:g} to {args.share_max_pct:g}%)"
                 + ("" if connections is None else ", used spares counted as spare area"))
    if not args.share_min_pct <= share <= args.share_max_pct:
        reasons.append(f"spare share {share:.2f}%")

    # GROUPS
    mix = Counter(args.logic.split())
    groups = defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)].append(name)
        else:
            fault("input", f"spare cell {name} names no group")

    roles = {}
    tie_net_of = {}
    incomplete = {}
    used = set()
    cut_ties = {}
    exempt_ties = set()
    rewired = set()
    misused = set()
    tied_pins = {}
    tie_of_cell = {}
    tie_output = signal_pins(args.tie, "OUTPUT") if args.tie in masters else []
    tie_output = tie_output[0] if len(tie_output) == 1 else None

    # A spare is used when the list names any of its pins. Its own tie is the one that abuts
    # its west side, since a cut tie no longer shares a net with it.
    def check_use(group, cells, ties, missing):
        abutting = {}
        for tie in ties:
            width, _ = footprint(components[tie], masters[args.tie], dbu)
            abutting[(components[tie]["x"] + width, components[tie]["y"])] = tie
        own_tie = {}
        for name in sorted(cells):
            tie = abutting.pop((components[name]["x"], components[name]["y"]), None)
            if tie is None:
                missing.append(f"no tie abuts {name}")
            else:
                own_tie[tie] = name
        for tie in sorted(abutting.values()):
            missing.append(f"tie {tie} abuts no spare cell")
        tie_of = {name: tie for tie, name in own_tie.items()}
        tie_of_cell.update(tie_of)

        for name in sorted(cells):
            master = components[name]["master"]
            named = listed.get(name, {})
            if named:
                used.add(name)
            inputs = [pin for pin in signal_pins(master, "INPUT") if not (roles[name] == "flop" and pin == "CLK")]
            if not inputs:
                missing.append(f"{master} has no input in the LEF")
            tie = tie_of.get(name)
            tie_net = pins_of[tie].get(tie_output) if tie else None
            tied_pins[name] = {(name, pin) for pin in inputs if pin not in named}
            changes = []
            for pin in inputs:
                net = pins_of[name].get(pin)
                if pin in named or tie is None:
                    continue
                if net is None:
                    changes.append(f"{pin} unconnected")
                elif net != tie_net:
                    changes.append(f"{pin} on {net}, not on its tie {tie}")
            for pin in signal_pins(master, "OUTPUT"):
                net = pins_of[name].get(pin)
                if pin not in named and net is not None and len(nets[net]) > 1:
                    changes.append(f"{pin} drives {net}")
            if named:
                if tie_net is not None and any(pins_of[name].get(pin) == tie_net for _, pin in tied_pins[name]):
                    tie_net_of[name] = tie_net
                if changes:
                    misused.add(name)
                    fault("used", f"used spare {name}: {'; '.join(changes)}, on pins that the list does not name")
            else:
                tie_nets = {pins_of[name][pin] for pin in inputs if pin in pins_of[name]}
                if len(tie_nets) == 1:
                    tie_net_of[name] = next(iter(tie_nets))
                if changes:
                    rewired.add(name)
                    fault("rewired", f"spare {name} is not in the list but is rewired: {'; '.join(changes)}")

        # A used spare's tie is cut when no load is left on its net. Pins that the list puts
        # on a tie net count as loads of that tie.
        for tie in sorted(ties):
            name = own_tie.get(tie)
            net = pins_of[tie].get(tie_output) if tie_output else None
            if net is None and name not in used:
                rewired.add(tie)
                fault("rewired", f"tie {tie} of {name} drives nothing, and the list does not name it")
                continue
            loads = {(inst, pin) for inst, pin in nets.get(net, []) if inst not in (tie, "PIN")}
            if net is not None:
                tie_net_of[tie] = net
            if tie in listed:
                used.add(tie)
                exempt_ties.add(tie)
            extra = loads - tied_pins.get(name, set()) - listed_on.get(net, set())
            if name in used and not loads:
                cut_ties[tie] = name
                exempt_ties.add(tie)
            elif extra:
                text = f"tie {tie} of {name} also ties {listing(f'{inst} {pin}' for inst, pin in extra)}"
                if name in used:
                    misused.add(tie)
                    fault("used", f"{text}, which the list does not name")
                else:
                    rewired.add(tie)
                    fault("rewired", f"{text}, which the list does not name")

    def use_report(groups, taken):
        kind = {name: components[name]["master"].split("_")[0] for name in spares}
        by_group = []
        for group, members in sorted(groups.items()):
            names = sorted(name for name in members if name in used and roles[name] != "tie")
            if names:
                by_group.append(f"{group} {' '.join(kind[name] for name in names)}")
        cells = sorted(name for name in used if roles[name] != "tie")
        wired = [tie for tie in sorted(cut_ties) if tie in tie_net_of and has_wire(tie_net_of[tie])]
        report = [f"used spares: {plural(len(cells), 'cell')} in {plural(len(by_group), 'group')} "
                  f"({'; '.join(by_group) or 'none'}), {plural(len(cut_ties), 'cut tie')}, "
                  f"{len(wired)} of them with wire left"]
        for name in cells:
            named = " ".join(sorted(listed[name]))
            kept = " ".join(sorted(pin for inst, pin in tied_pins.get(name, ())))
            tie = tie_of_cell.get(name, "no tie")
            state = "cut" if tie in cut_ties else f"ties {kept or 'nothing'}"
            report.append(f"used {name} ({kind[name]}): {named} listed; tie {tie} {state}")
        for tie in sorted(name for name in used if roles[name] == "tie"):
            report.append(f"used tie {tie}: {' '.join(sorted(listed[tie]))} listed")
        others = sorted(name for name in taken if name not in used)
        if others:
            report.append(f"rewired without a pin line: {listing(others)}")
        taps, pin_lines = connections
        created = {net for _, _, _, net in pin_lines if net.startswith(args.new_net_prefix)}
        report.append(f"connection list: {plural(len(pin_lines), 'pin line')}, {plural(len(taps), 'tapped net')}, "
                      f"{plural(len(created), 'new net')}")
        return report

    for group, members in sorted(groups.items()):
        missing = []
        logic = Counter()
        flops = Counter()
        ties = []
        for name in members:
            master = components[name]["master"]
            role = SPARE_NAME.match(name).group(2)
            if master == args.tie:
                roles[name] = "tie"
                ties.append(name)
                if not TIE_ROLE.match(role):
                    missing.append(f"tie {name} is not named tie_<n>")
            elif master == args.flop:
                roles[name] = "flop"
                clock = FLOP_ROLE.match(role)
                if clock is None or clock.group(1) not in args.clock:
                    missing.append(f"flop {name} names no clock")
                else:
                    flops[clock.group(1)] += 1
            else:
                roles[name] = "logic"
                logic[master] += 1
                if TIE_ROLE.match(role) or FLOP_ROLE.match(role):
                    missing.append(f"{name} is a {master}")
        for master in sorted(mix | logic):
            if logic[master] != mix[master]:
                missing.append(f"{logic[master]} of {mix[master]} {master}")
        for clock, count in sorted(flops.items()):
            if count != args.flops:
                missing.append(f"{count} of {args.flops} flops on {clock}")
        cells = [name for name in members if roles[name] != "tie"]
        if len(ties) != len(cells):
            missing.append(f"{len(ties)} ties for {len(cells)} cells")

        if connections is None:
            # Each logic cell and flop takes its inputs from exactly one tie of the group.
            for name in sorted(cells):
                master = components[name]["master"]
                inputs = [pin for pin in signal_pins(master, "INPUT") if not (roles[name] == "flop" and pin == "CLK")]
                if not inputs:
                    missing.append(f"{master} has no input in the LEF")
                loose = [pin for pin in inputs if pin not in pins_of[name]]
                if loose:
                    missing.append(f"{name} {' '.join(loose)} unconnected")
                tie_nets = {pins_of[name][pin] for pin in inputs if pin in pins_of[name]}
                for net in sorted(tie_nets):
                    source = driver.get(net, ("", ""))[0]
                    if roles.get(source) != "tie" or not source.startswith(f"spare_{group}_"):
                        missing.append(f"{name} input on {net}, not on a tie of {group}")
                if len(tie_nets) > 1:
                    missing.append(f"{name} inputs on {len(tie_nets)} nets")
                elif tie_nets:
                    tie_net_of[name] = next(iter(tie_nets))
                for pin in signal_pins(master, "OUTPUT"):
                    net = pins_of[name].get(pin)
                    if net is not None and len(nets[net]) > 1:
                        missing.append(f"{name} {pin} drives {net}")
            for name in ties:
                outputs = signal_pins(args.tie, "OUTPUT")
                net = pins_of[name].get(outputs[0]) if len(outputs) == 1 else None
                if net is None:
                    missing.append(f"tie {name} drives nothing")
                    continue
                tie_net_of[name] = net
                loads = {inst for inst, _ in nets[net] if inst not in (name, "PIN")}
                if len(loads) != 1:
                    missing.append(f"tie {name} ties {len(loads)} cells")
        else:
            check_use(group, cells, ties, missing)
        if missing:
            incomplete[group] = missing
            fault("groups", f"group {group}: {'; '.join(missing)}")

    complete = [group for group in groups if group not in incomplete]
    kinds = Counter(components[name]["master"].split("_")[0] for name in spares if roles.get(name) != "tie")
    tie_count = sum(1 for role in roles.values() if role == "tie")
    flop_clocks = Counter()
    for name, role in roles.items():
        if role == "flop":
            match = FLOP_ROLE.match(SPARE_NAME.match(name).group(2))
            flop_clocks[match.group(1) if match else "?"] += 1
    flop_text = ", ".join(f"{count} on {clock}" for clock, count in sorted(flop_clocks.items())) or "none"
    kind_text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    lines.insert(0, f"spare cells: {len(spares) - tie_count} in {len(groups)} groups ({kind_text}) "
                    f"and {tie_count} ties; flops {flop_text}")
    if connections is None:
        lines.append(f"groups complete: {len(complete)} of {len(groups)}")
    else:
        taken = used | rewired
        touched = sorted(group for group in groups if any(name in taken for name in groups[group]))
        reach_groups = [group for group in complete if group not in touched]
        lines.append(f"groups complete: {len(complete)} of {len(groups)}, {len(complete) - len(reach_groups)} of them "
                     f"with used cells, which still count as complete")
        unused_flops = Counter()
        for name, role in roles.items():
            match = FLOP_ROLE.match(SPARE_NAME.match(name).group(2))
            if role == "flop" and name not in taken and match:
                unused_flops[match.group(1)] += 1
        flop_text = ", ".join(f"{count} on {clock}" for clock, count in sorted(unused_flops.items())) or "none"
        lines.append(f"reach figures over unused spares: {plural(len(reach_groups), 'complete group')} without a used "
                     f"cell; unused spare flops {flop_text}")
        lines.extend(use_report(groups, taken))
    if incomplete:
        reasons.append(f"incomplete group{'s' if len(incomplete) > 1 else ''} {listing(incomplete)}")
    if not groups:
        reasons.append("no spare group")
    if faults["connections"]:
        reasons.append(f"connection list differs from the layout ({plural(len(faults['connections']), 'fault')})")
    if rewired:
        reasons.append(f"unlisted spare{'s' if len(rewired) > 1 else ''} rewired: {listing(rewired)}")
    if misused:
        reasons.append(f"used spare{'s' if len(misused) > 1 else ''} not as listed: {listing(misused)}")

    # CELL REACH
    # Under a connection list the reach is a figure of the release, measured over what is
    # still unused, and the bound is not judged.
    judged = connections is None
    label = "" if judged else " (unused spares, not judged)"
    centroids = {}
    for group in complete if judged else reach_groups:
        points = [center(components[name], masters[components[name]["master"]], dbu) for name in groups[group]]
        centroids[(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))] = group
    worst = None
    far = 0
    logic = [name for name in function if not TAP_MASTERS.match(components[name]["master"])]
    for name in logic:
        point = center(components[name], masters[components[name]["master"]], dbu)
        best = nearest(point, centroids)
        if best is None:
            break
        if best[0] > args.cell_reach_um * dbu:
            far += 1
            if judged:
                fault("reach", f"{name} at {place(point)} is {um(best[0]):.2f} um from group {centroids[best[1]]}")
        if worst is None or best[0] > worst[0]:
            worst = (best[0], name, point, centroids[best[1]])
    if worst is None:
        lines.append(f"cell reach{label}: no complete group")
        if logic and judged:
            reasons.append("cell reach")
    else:
        distance, name, point, group = worst
        lines.append(f"cell reach{label}: worst {um(distance):.2f} um from {name} ({components[name]['master']}) "
                     f"at {place(point)} to group {group}; {far} of {len(logic)} cells beyond {args.cell_reach_um:g} um"
                     f" (tap cells left out)")
        if far and judged:
            reasons.append(f"cell reach {um(distance):.1f} um")

    # REGISTER REACH
    spare_flops = defaultdict(dict)
    for name, role in sorted(roles.items()):
        if role != "flop":
            continue
        net = pins_of[name].get("CLK")
        source = driver.get(net, ("", ""))[0] if net else ""
        clock = clock_of(net) if net else None
        match = FLOP_ROLE.match(SPARE_NAME.match(name).group(2))
        named = match.group(1) if match else None
        if "CLK" in listed.get(name, {}):
            continue
        if net is None:
            fault("flops", f"spare flop {name} CLK unconnected")
        elif source and source != "PIN" and TIE_MASTERS.match(components[source]["master"]):
            fault("flops", f"spare flop {name} CLK tied by {source}")
        elif clock is None:
            fault("flops", f"spare flop {name} CLK on {net}, which reaches no clock port")
        elif clock != named:
            fault("flops", f"spare flop {name} CLK on {net}, which is on {clock}")
        if clock is not None and (judged or name not in (used | rewired)):
            point = center(components[name], masters[components[name]["master"]], dbu)
            spare_flops[clock][point] = name
    if faults["flops"]:
        reasons.append("spare flop clocks")

    registers = defaultdict(list)
    unclocked = []
    for name in function:
        if REGISTER_MASTERS.match(components[name]["master"]):
            net = pins_of[name].get("CLK")
            clock = clock_of(net) if net else None
            if clock is None:
                unclocked.append(name)
            else:
                registers[clock].append(name)
    if unclocked:
        fault("registers", f"{plural(len(unclocked), 'register')} reach no clock port: {listing(unclocked)}")
        reasons.append("registers on no clock")
    for clock in args.clock:
        if not registers[clock]:
            lines.append(f"register reach {clock}{label}: no register")
            continue
        if not spare_flops[clock]:
            lines.append(f"register reach {clock}{label}: no spare flop for {len(registers[clock])} registers")
            if judged:
                reasons.append(f"no spare flop on {clock}")
            continue
        worst = None
        far = 0
        for name in registers[clock]:
            point = center(components[name], masters[components[name]["master"]], dbu)
            best = nearest(point, spare_flops[clock])
            if best[0] > args.register_reach_um * dbu:
                far += 1
                if judged:
                    fault("reach", f"{name} at {place(point)} is {um(best[0]):.2f} um "
                                   f"from {spare_flops[clock][best[1]]}")
            if worst is None or best[0] > worst[0]:
                worst = (best[0], name, point, spare_flops[clock][best[1]])
        distance, name, point, flop = worst
        lines.append(f"register reach {clock}{label}: worst {um(distance):.2f} um from {name} at {place(point)} "
                     f"to {flop}; {far} of {len(registers[clock])} registers beyond {args.register_reach_um:g} um")
        if far and judged:
            reasons.append(f"register reach {clock} {um(distance):.1f} um")

    # TIE WIRES
    grid = {axis: sorted(values) for axis, values in design["grid"].items()}
    crossing = []
    unrouted = []
    checked = 0
    if not grid["X"] or not grid["Y"]:
        fault("input", f"{args.def_file} has no GCELLGRID in X and Y")
    else:
        for tie in sorted(name for name, role in roles.items() if role == "tie"):
            net = tie_net_of.get(tie)
            if net is None or tie in exempt_ties:
                continue
            checked += 1
            boxes = []
            for inst, pin in nets[net]:
                component = components.get(inst)
                box = pin_box(component, masters[component["master"]], pin, dbu) if component else None
                if box is None:
                    fault("ties", f"tie net {net}: no shape for {inst} {pin}")
                    continue
                boxes.append(box)
            try:
                points = route_points("".join(design["routes"].get(net, [])))
            except ValueError as error:
                fault("input", f"tie net {net}: cannot read its routing ({error})")
                continue
            if not points:
                fault("ties", f"tie net {net} is not routed")
                unrouted.append(net)
                continue
            boxes += [(x, y, x, y) for x, y in points]
            low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
            high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
            columns = gcells_across(grid["X"], low_x, high_x)
            rows = gcells_across(grid["Y"], low_y, high_y)
            if columns * rows > 1:
                crossing.append(net)
                fault("ties", f"tie net {net} spans {columns} x {rows} gcells, from {place((low_x, low_y))} "
                              f"to {place((high_x, high_y))}")
        steps = [f"{um(values[1] - values[0]):.2f}" for values in (grid["X"], grid["Y"]) if len(values) > 1]
        lines.append(f"tie nets: {checked} checked, {len(crossing)} across a gcell edge (gcells {' x '.join(steps)} um)")
    if crossing:
        reasons.append(f"tie net{'s' if len(crossing) > 1 else ''} {listing(crossing)} across a gcell edge")
    if unrouted:
        reasons.append(f"tie net{'s' if len(unrouted) > 1 else ''} {listing(unrouted)} not routed")
    if len(faults["ties"]) > len(crossing) + len(unrouted):
        reasons.append("tie pins without shapes")
    if faults["input"]:
        reasons.append("input unreadable")

    # HAND-OFF LIST
    try:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation", "tie_net", "clock", "clock_net",
                             "used"])
            for name in sorted(spares):
                component = spares[name]
                match = SPARE_NAME.match(name)
                clock_net = pins_of[name].get("CLK", "") if roles.get(name) == "flop" else ""
                clock = clock_of(clock_net) if clock_net else None
                writer.writerow([name, component["master"], match.group(1) if match else "",
                                 f"{um(component['x']):.3f}", f"{um(component['y']):.3f}", component["orient"],
                                 tie_net_of.get(name, ""), clock or "", clock_net,
                                 "yes" if name in used or name in cut_ties else "no"])
    except OSError as error:
        fault("input", f"cannot write {args.csv}: {error.strerror}")
        reasons.append("list unwritten")

    # SUMMARY
    for kind in ("input", "connections", "groups", "used", "rewired", "reach", "flops", "registers", "ties"):
        for text in faults[kind][:args.details]:
            print(text)
        if len(faults[kind]) > args.details:
            print(f"... {len(faults[kind]) - args.details} more of this kind")
    print("\n".join(lines))
    print(f"spare list: {args.csv}")
    if reasons:
        print(f"spare cells: FAIL ({', '.join(reasons)})")
        return 1
    print("spare cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
