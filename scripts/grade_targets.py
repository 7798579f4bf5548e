#!/usr/bin/env python3
"""Release 1.5's own targets of the 1 GHz grade, from its sign-off runs and the project's checks."""
import argparse
import csv
import json
import os
import re
import sys

from release_targets import TargetError as LayoutError, hold_cells
from spares_targets import TargetError, read_text

MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
UNREAD = (TargetError, LayoutError, KeyError, ValueError, TypeError)


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def named_pairs(text):
    """NAME=VALUE,NAME=VALUE as a dictionary of floats."""
    pairs = {}
    for item in text.split(","):
        name, equals, value = item.partition("=")
        if not equals:
            raise TargetError(f"'{item}' is not NAME=VALUE")
        pairs[name.strip()] = float(value)
    return pairs


# SIGN-OFF RUNS
def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise TargetError(f"{path}: {error}")
    if not isinstance(report, dict) or "verdict" not in report or "figures" not in report:
        raise TargetError(f"{path} has no verdict or figures")
    return report


def figure(report, folder, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise TargetError(f"{folder}/report.json has no {name}")
    return value


def open_items(report):
    """Checks that neither passed nor had nothing to judge, with their items."""
    shown = []
    for name, check in report.get("checks", {}).items():
        if str(check.get("status")).lower() in ("pass", "n/a"):
            continue
        items = [f"{item.get('name')}: {item.get('text', '')}" for item in check.get("items", [])
                 if str(item.get("status")).lower() not in ("pass", "n/a")]
        shown.append(f"{name} {check.get('status')}" + (f" ({'; '.join(items)})" if items else ""))
    return shown


def check_item(report, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    return None


def worst_path(report, check):
    """The endpoints that sign-off names beside a slack, if it names them."""
    text = check_item(report, "slack", check)
    if text and "), " in text:
        return text.split("), ", 1)[1]
    return ""


def rail_drop(report, folder, rail):
    text = check_item(report, "ir", f"drop/{rail}")
    if text is None:
        raise TargetError(f"{folder}/report.json has no IR drop on {rail}")
    match = re.match(r"\s*([\d.]+) %[^,]*,\s*(.*)$", text)
    if not match:
        raise TargetError(f"{folder}/report.json: cannot read the {rail} drop '{text}'")
    return float(match.group(1)), match.group(2)


# FLAT TIMING
def flat_results(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        key, _, value = line.strip().partition(" ")
        if not key:
            continue
        if not value:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
        values[key] = value
    for key in ("setup_ps", "hold_ps"):
        if key not in values:
            raise TargetError(f"{path} has no {key}")
        values[key] = float(values[key])
    if values.get("parasitics") != "extracted":
        raise TargetError(f"{path}: parasitics {values.get('parasitics', 'not given')}, not extracted")
    return values


# CLOCK TREE
def clock_table(path):
    """Worst figure of each column over the corners, and the report's own verdict line."""
    worst, header, verdict = {}, None, None
    columns = ("insertion", "skew", "block skew", "block pins")
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if line.startswith("clock_tree: "):
            verdict = line
        elif fields[0] == "corner" and "insertion" in fields:
            header = number
        elif header is None and (fields[0] == "net" or "designed nets" in line
                                 or re.fullmatch(r"\S+\s+[\d.]+\s+[\d.]+\s+-?[\d.]+%", line.strip())):
            continue
        elif header is not None and verdict is None and len(fields) == 6 and fields[1].isdigit():
            for column, value in zip(columns, fields[2:]):
                if value == "-":
                    continue
                if float(value) > worst.get(column, (float("-inf"), ""))[0]:
                    worst[column] = (float(value), fields[0])
        else:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    if header is None or not worst:
        raise TargetError(f"{path} has no table of corners")
    if verdict is None:
        raise TargetError(f"{path} has no clock_tree verdict")
    return worst, verdict


# IR MAPS
def combined_drops(path):
    drops, points, rail = {}, {}, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        combined = re.match(r"ir map: combined (\w+) ([\d.]+)% at (\S+): (.*)$", line)
        level = re.match(r"ir map: \S+ (\w+) worst ", line)
        point = re.match(r"  (\S+) at \(([-\d.]+), ([-\d.]+)\) um: ", line)
        if combined:
            drops[combined.group(1)] = (float(combined.group(2)), combined.group(3), combined.group(4))
        elif level:
            rail = level.group(1)
        elif point and rail:
            points[rail, point.group(1)] = f"({point.group(2)}, {point.group(3)}) um"
        elif re.match(r"ir map: (combined drop of an instance|PASS|FAIL)", line):
            continue
        else:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    return drops, points


# SLVT, SCAN AND SPARES
def slvt_share(path):
    found = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"slvt_share: (PASS|FAIL) ([\d.]+)% of (\d+) cells are SLVT \(limit [\d.]+%; (.*)\)",
                             line.strip())
        if match and found is None:
            found = (float(match.group(2)), int(match.group(3)), match.group(4))
        elif line.strip():
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    if found is None:
        raise TargetError(f"{path} gives no share")
    return found


def chain_lengths(path):
    lengths = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        numbers = fields[1:2] + fields[3:]
        if len(fields) != 5 or fields[0] != "chain" or not all(field.isdigit() for field in numbers):
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[int(fields[1])] = int(fields[3])
    if not lengths:
        raise TargetError(f"{path} lists no chain")
    return lengths


def spare_groups(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise TargetError(f"{path} lists no spare cell")
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(key) in (None, "") for key in ("instance", "cell", "group", "x_um", "y_um")):
            raise TargetError(f"{path}:{number}: cannot read the row")
        float(row["x_um"]), float(row["y_um"])
    ties = sum(1 for row in rows if re.search(r"_tie_\d+$", row["instance"]))
    return len({row["group"] for row in rows}), len(rows) - ties, ties


# LEF ABSTRACTS
def lef_macros(path):
    """Each macro's size, origin and pins (direction, use and port shapes); OBS is skipped."""
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise TargetError(f"{path} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(*closing):
        while True:
            if take() == "END" and (not closing or take() == closing[0]):
                return

    macros = {}
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_to_end(word)
        elif word == "END" and take() == "LIBRARY":
            break
        elif word == "MACRO":
            name = take()
            macro = macros[name] = {"SIZE": None, "ORIGIN": None, "pins": {}}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise TargetError(f"{path}: macro {name} is not closed")
                    break
                if word in ("SIZE", "ORIGIN"):
                    macro[word] = tuple(round(float(value), 4) for value in statement() if value != "BY")
                elif word == "OBS":
                    skip_to_end()
                elif word == "PIN":
                    pin_name = take()
                    pin = macro["pins"][pin_name] = {"DIRECTION": None, "USE": None, "shapes": []}
                    while True:
                        word = take()
                        if word == "END":
                            if take() != pin_name:
                                raise TargetError(f"{path}: pin {pin_name} is not closed")
                            break
                        if word in ("DIRECTION", "USE"):
                            pin[word] = " ".join(statement())
                        elif word == "PORT":
                            layer = None
                            while True:
                                word = take()
                                if word == "END":
                                    break
                                words = statement()
                                if word == "LAYER":
                                    layer = words[0]
                                elif word in ("RECT", "POLYGON"):
                                    shape = [value for value in words if value != "MASK"]
                                    if word == "RECT" and len(shape) == 5:
                                        shape = shape[1:]
                                    pin["shapes"].append((layer or "", word) + tuple(f"{float(value):.4f}"
                                                                               for value in shape))
                                elif word == "VIA":
                                    pin["shapes"].append((layer or "", word) + tuple(words))
                                elif word != "CLASS":
                                    raise TargetError(f"{path}: pin {pin_name} has a {word} in its port")
                            pin["shapes"].sort()
                        else:
                            statement()
                else:
                    statement()
        else:
            raise TargetError(f"{path}: cannot read '{word}' outside a macro")
    if not macros:
        raise TargetError(f"{path} holds no macro")
    return macros


def shapes_text(shapes):
    def compact(value):
        try:
            return f"{float(value):g}"
        except ValueError:
            return value
    return ", ".join(" ".join(shape[:2] + tuple(compact(value) for value in shape[2:])) for shape in shapes[:2]) \
        or "none"


def lef_differences(before, after):
    differences = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            differences.append(f"macro {name} only in the {'new' if name in after else 'old'} abstract")
            continue
        old, new = before[name], after[name]
        for key in ("SIZE", "ORIGIN"):
            if old[key] != new[key]:
                differences.append(f"{name} {key} {old[key]} -> {new[key]}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in old["pins"] or pin not in new["pins"]:
                differences.append(f"pin {pin} only in the {'new' if pin in new['pins'] else 'old'} abstract")
                continue
            for key in ("DIRECTION", "USE"):
                if old["pins"][pin][key] != new["pins"][pin][key]:
                    differences.append(f"pin {pin} {key} {old['pins'][pin][key]} -> {new['pins'][pin][key]}")
            old_shapes, new_shapes = old["pins"][pin]["shapes"], new["pins"][pin]["shapes"]
            if old_shapes != new_shapes:
                gone = [shape for shape in old_shapes if shape not in new_shapes]
                came = [shape for shape in new_shapes if shape not in old_shapes]
                differences.append(f"pin {pin} port {shapes_text(gone)} -> {shapes_text(came)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-signoff", required=True, help="the partition's whole sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's whole sign-off folder")
    parser.add_argument("--partition-setup-margin-ps", type=float, required=True)
    parser.add_argument("--top-setup-margin-ps", type=float, required=True)
    parser.add_argument("--partition-ir-pct", type=float, required=True)
    parser.add_argument("--top-ir-pct", type=float, required=True)
    parser.add_argument("--power-before-mw", required=True, help="partition=MW,top=MW of the 900 MHz grade")
    parser.add_argument("--goal", required=True, action="append", help="FIGURE=MIN of the top's run")
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--clock-partition", required=True, help="the partition's clock tree report")
    parser.add_argument("--clock-cluster", required=True, help="the cluster's clock tree report")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--cluster-skew-ps", type=float, required=True)
    parser.add_argument("--block-skew-ps", type=float, required=True)
    parser.add_argument("--block-pins-ps", type=float, required=True)
    parser.add_argument("--ir-combined", required=True, help="output of the IR maps")
    parser.add_argument("--ir-combined-pct", type=float, required=True)
    parser.add_argument("--slvt", required=True, action="append", help="[NAME=]LOG of the SLVT share check")
    parser.add_argument("--slvt-pct", type=float, required=True)
    parser.add_argument("--scan-lengths", required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--balanced-chains", required=True, help="FIRST-LAST, chains held to one mean")
    parser.add_argument("--balance-pct", type=float, required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--hold-prefix", action="append", default=[],
                        help="name prefix of hold cells, before a number; repeatable (default hold)")
    parser.add_argument("--hold-cells-max", type=int, required=True)
    parser.add_argument("--spares", required=True, action="append", help="LEVEL=CSV of the spare check")
    parser.add_argument("--lef", required=True, action="append", help="LEVEL=BEFORE,AFTER")
    args = parser.parse_args()

    count, failed = 0, []

    def judge(name, good, text):
        nonlocal count
        count += 1
        print(f"target {name}: {'PASS' if good else 'FAIL'} {text}")
        if not good:
            failed.append(name)

    def guarded(name, step, *step_args):
        try:
            step(*step_args)
        except UNREAD as error:
            judge(name, False, f"cannot judge: {str(error).strip(chr(39))}")

    levels = {"partition": (args.partition_signoff, args.partition_setup_margin_ps, args.partition_ir_pct),
              "top": (args.top_signoff, args.top_setup_margin_ps, args.top_ir_pct)}
    reports, own_setup = {}, {}

    # SIGN-OFF OF EACH LEVEL
    def signoff_verdict(level):
        folder = levels[level][0]
        report = reports[level] = signoff_report(folder)
        verdict, release = report["verdict"], report.get("release") is True
        items = open_items(report) + [f"{name} not run" for name in report.get("not_run", [])]
        judge(f"{level} sign-off", verdict == "PASS" and release and not items,
              f"SIGNOFF {verdict} {report.get('name', folder)}, "
              f"{'with' if release else 'without'} the release bars"
              + (f"; {'open' if verdict == 'OPEN' else 'failed'}: {'; '.join(items)}" if items else ""))

    def timing(level):
        report, (folder, margin, _) = reports[level], levels[level]
        found = {key.split("_")[2] for key in report["figures"]
                 if re.fullmatch(r"(setup|hold)_slack_\w+_(SS|FF)_ns", key)}
        modes = sorted(found | set(MODES))
        for mode in modes:
            setup = 1e3 * figure(report, folder, f"setup_slack_{mode}_SS_ns")
            path = worst_path(report, f"setup/{mode}/SS")
            judge(f"{level} setup {mode} SS", setup >= margin,
                  f"{setup:+.1f} ps, at least +{margin:g} (closure margin)" + (f"; {path}" if path else ""))
            own_setup[level] = min(own_setup.get(level, setup), setup)
        for mode in modes:
            hold = 1e3 * figure(report, folder, f"hold_slack_{mode}_FF_ns")
            path = worst_path(report, f"hold/{mode}/FF")
            judge(f"{level} hold {mode} FF", hold >= 0, f"{hold:+.1f} ps" + (f"; {path}" if path else ""))

    def drop(level):
        report, (folder, _, bound) = reports[level], levels[level]
        for rail in RAILS:
            value, where = rail_drop(report, folder, rail)
            judge(f"{level} IR {rail}", value <= bound, f"{value:.3f}% against at most {bound:g}%, {where}")

    def power(level):
        report, folder = reports[level], levels[level][0]
        value = figure(report, folder, "power_mw")
        before = named_pairs(args.power_before_mw)[level]
        run = check_item(report, "power", "total") or ""
        run = run.split(" on ", 1)[1] if " on " in run else "the workload"
        change = round(100.0 * (value - before) / before, 1) + 0.0
        judge(f"{level} power", True, f"{value:.2f} mW on {run}, against {before:.2f} mW of the 900 MHz grade "
              f"({change:+.1f}%); recorded, no bound")

    for level in levels:
        guarded(f"{level} sign-off", signoff_verdict, level)
        if level in reports:
            guarded(f"{level} timing", timing, level)
            guarded(f"{level} IR", drop, level)
            guarded(f"{level} power", power, level)

    # TOP ON THE PARTITION'S RUN
    def top_levels():
        report = reports["top"]
        expected = os.path.normpath(os.path.relpath(os.path.join(args.partition_signoff, "report.json")))
        items = report.get("checks", {}).get("levels", {}).get("items", [])
        named = [item.get("text", "") for item in items]
        judged = [text for text in named if os.path.normpath(text.split(" ", 1)[0]) == expected]
        good = bool(judged) and all(str(item.get("status")).lower() == "pass" for item in items)
        judge("top on partition run", good, ("; ".join(named) or "the levels check names no run")
              + ("" if judged else f"; the partition's run given is {expected}"))

    if "top" in reports:
        guarded("top on partition run", top_levels)

    # THROUGHPUT AT THE TOP
    def throughput():
        folder = args.top_signoff
        for item in args.goal:
            name, _, bound = item.partition("=")
            value = figure(reports["top"], folder, name)
            text = f"{value:g}, at least {float(bound):g}"
            lowest = reports["top"]["figures"].get(f"{name}_lowest_bound")
            if lowest is not None:
                text += f"; lowest partition at least {lowest:g}"
            judge(name, value >= float(bound), text)

    if "top" in reports:
        guarded("throughput", throughput)

    # FLAT TIMING
    flat_worst = []

    def flat():
        for mode in MODES:
            setup = flat_results(args.flat_timing, mode, "SS")["setup_ps"]
            judge(f"flat setup {mode} SS", setup >= 0, f"{setup:+.1f} ps")
            flat_worst.append(setup)
        for mode in MODES:
            hold = flat_results(args.flat_timing, mode, "FF")["hold_ps"]
            judge(f"flat hold {mode} FF", hold >= 0, f"{hold:+.1f} ps")

    # The level with the least setup of its own binds the flat timing, and must close with
    # more margin than it loses there, so that the flat check can't fail while both levels
    # pass. The other level's offset is only recorded, since the flat worst is not its path.
    def offset(level):
        if level not in own_setup or len(flat_worst) != len(MODES):
            raise TargetError(f"no setup of the {level} and the flat timing to set against each other")
        margin, worst = levels[level][1], min(flat_worst)
        value = own_setup[level] - worst
        binding = own_setup[level] == min(own_setup.values())
        judge(f"{level} flat offset", value < margin or not binding,
              f"{value:.1f} ps ({level} {own_setup[level]:+.1f}, flat {worst:+.1f} at SS), " +
              (f"to stay under the closure margin of {margin:g}" if binding
               else "recorded; the other level binds the flat timing"))

    guarded("flat timing", flat)
    for level in levels:
        guarded(f"{level} flat offset", offset, level)

    # CLOCK TREE
    def clock_partition():
        worst, verdict = clock_table(args.clock_partition)
        skew, corner = worst["block skew"]
        judge("partition clock skew", skew <= args.block_skew_ps and "estimated" not in verdict,
              f"{skew:.1f} ps at {corner} against at most {args.block_skew_ps:g}; insertion "
              f"{worst['insertion'][0]:.1f} ps at {worst['insertion'][1]}" +
              ("; parasitics estimated" if "estimated" in verdict else ""))

    def clock_cluster():
        worst, verdict = clock_table(args.clock_cluster)
        for name, bound in (("insertion", args.insertion_ps), ("skew", args.cluster_skew_ps),
                            ("block skew", args.block_skew_ps), ("block pins", args.block_pins_ps)):
            if name not in worst:
                raise TargetError(f"{args.clock_cluster} gives no {name}")
            value, corner = worst[name]
            judge(f"clock {name}", value <= bound and "estimated" not in verdict,
                  f"{value:.1f} ps at {corner} against at most {bound:g}"
                  + ("; parasitics estimated" if "estimated" in verdict else ""))

    guarded("partition clock skew", clock_partition)
    guarded("clock tree", clock_cluster)

    # COMBINED IR DROP
    def ir_combined():
        drops, points = combined_drops(args.ir_combined)
        for rail in RAILS:
            if rail not in drops:
                raise TargetError(f"{args.ir_combined} gives no combined {rail} drop")
            drop, instance, parts = drops[rail]
            where = f"{instance} {points[rail, instance]}" if (rail, instance) in points else instance
            judge(f"IR combined {rail}", drop <= args.ir_combined_pct,
                  f"{drop:.3f}% against at most {args.ir_combined_pct:g}% at {where}: {parts}")

    guarded("IR combined", ir_combined)

    # SLVT
    for item in args.slvt:
        name, _, path = item.rpartition("=")
        name = name or os.path.splitext(os.path.basename(path))[0]

        def slvt(name=name, path=path):
            share, cells, detail = slvt_share(path)
            judge(f"SLVT {name}", share <= args.slvt_pct,
                  f"{share:.1f}% of {cells} cells against at most {args.slvt_pct:g}% ({detail})")

        guarded(f"SLVT {name}", slvt)

    # SCAN CHAINS
    def scan():
        lengths = chain_lengths(args.scan_lengths)
        longest = max(lengths, key=lengths.get)
        judge("longest chain", lengths[longest] <= args.chain_max,
              f"{lengths[longest]} flops (chain {longest}) against at most {args.chain_max}")
        first, _, last = args.balanced_chains.partition("-")
        chains = range(int(first), int(last or first) + 1)
        missing = [str(chain) for chain in chains if chain not in lengths]
        if missing:
            raise TargetError(f"{args.scan_lengths} lists no chain {', '.join(missing)}")
        mean = sum(lengths[chain] for chain in chains) / len(chains)
        farthest = max(chains, key=lambda chain: abs(lengths[chain] - mean))
        departure = 100.0 * abs(lengths[farthest] - mean) / mean
        judge("chain balance", departure <= args.balance_pct,
              f"chains {args.balanced_chains} {min(lengths[c] for c in chains)} to "
              f"{max(lengths[c] for c in chains)} flops, mean {mean:.1f}; chain {farthest} {departure:.2f}% "
              f"from it against at most {args.balance_pct:g}%")

    guarded("scan chains", scan)

    # HOLD CELLS
    def hold():
        prefixes = args.hold_prefix or ["hold"]
        top = sum(hold_cells(args.top_def, prefix) for prefix in prefixes)
        judge("top hold cells", top <= args.hold_cells_max, f"{top} against at most {args.hold_cells_max}")
        partition = sum(hold_cells(args.partition_def, prefix) for prefix in prefixes)
        judge("partition hold cells", True, f"{partition} in one partition; recorded, no bound")

    guarded("hold cells", hold)

    # SPARE CELLS
    for item in args.spares:
        level, _, path = item.partition("=")

        def spares(level=level, path=path):
            groups, cells, ties = spare_groups(path)
            judge(f"spares {level}", True, f"{counted(groups, 'group')}, {counted(cells, 'spare cell')} and "
                  f"{counted(ties, 'tie')} in {path}")

        guarded(f"spares {level}", spares)

    # ABSTRACTS
    for item in args.lef:
        level, _, files = item.partition("=")

        def abstract(level=level, files=files):
            before_path, comma, after_path = files.partition(",")
            if not comma:
                raise TargetError(f"--lef {item} is not LEVEL=BEFORE,AFTER")
            before, after = lef_macros(before_path), lef_macros(after_path)
            differences = lef_differences(before, after)
            pins = sum(len(macro["pins"]) for macro in after.values())
            sizes = ", ".join(f"{name} {' by '.join(f'{value:g}' for value in macro['SIZE'] or ())}"
                              for name, macro in after.items())
            if differences:
                text = f"{counted(len(differences), 'difference')} from {before_path}: " + "; ".join(differences[:4])
            else:
                text = f"size, pins and pin places as {before_path}"
            judge(f"LEF {level}", not differences, f"{sizes} um, {counted(pins, 'pin')}, {text}")

        guarded(f"LEF {level}", abstract)

    if failed:
        print(f"grade targets: FAIL: {', '.join(dict.fromkeys(failed))}")
        return 1
    print(f"grade targets: PASS {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
