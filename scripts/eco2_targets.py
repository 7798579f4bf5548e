#!/usr/bin/env python3
"""Release 1.4's own targets at the top, against release 1.3's figures."""
import argparse
import csv
import filecmp
import json
import os
import re
import sys
from collections import Counter

from spares_targets import TargetError, clock_figures, congestion_edges, flat_worst, key_values, read_text


def stage_report(path):
    """Counts and the named lists of the stage's report."""
    counts, lists = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("net_gcells",) and len(fields) == 3:
            continue
        if len(fields) == 2 and re.fullmatch(r"-?[\d.]+", fields[1]):
            counts[fields[0]] = float(fields[1])
        elif len(fields) == 2:
            lists.setdefault(fields[0], []).append(fields[1])
        else:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    return counts, lists


def used_spares(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    if not rows or "used" not in rows[0]:
        raise TargetError(f"{path} has no used column")
    used = [row for row in rows if row["used"] == "yes" and not re.search(r"_tie_\d+$", row["instance"])]
    return rows, used


def chain_lists(path):
    chains, current = {}, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"header": fields[1:4], "length": int(fields[5]), "members": []}
        elif fields[0] == "kept":
            current = None
        elif current is not None and line.startswith("  "):
            chains[current]["members"].append(fields[0])
        elif current is None and line.startswith("  "):
            continue
        else:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise TargetError(f"{path} lists no chain")
    return chains


def path_table(path):
    """Worst setup and hold slack (ps) through each pin, and the net that the pin is on."""
    table = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "pin":
            continue
        if len(fields) == 6 and fields[5] == "untimed":
            table.setdefault(fields[1], {"net": fields[3]})[fields[4]] = None
        elif len(fields) == 8 and fields[6] == "endpoint":
            table.setdefault(fields[1], {"net": fields[3]})[fields[4]] = (float(fields[5]), fields[7])
        else:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not table:
        raise TargetError(f"{path} times no pin")
    return table


SAMPLE = {"input_net_transition": 20.0, "related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
          "total_output_net_capacitance": 5.76}


def block_body(text, start):
    """The text between the brace at or after start and its match."""
    open_at = text.index("{", start)
    depth, index = 1, open_at + 1
    while depth:
        if index >= len(text):
            raise TargetError("a Liberty group is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[open_at + 1:index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def sample(table, template):
    """A table's value at the sample point, by linear interpolation on each index."""
    axes = []
    for axis in (1, 2):
        own = re.search(rf"index_{axis}\s*\(\s*\"([^\"]*)\"", table)
        index = numbers(own.group(1)) if own else template.get(f"index_{axis}")
        if index:
            axes.append((index, SAMPLE.get(template.get(f"variable_{axis}"), index[0])))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))

    def weights(index, point):
        point = min(max(point, index[0]), index[-1])
        for low in range(len(index) - 1):
            if index[low] <= point <= index[low + 1]:
                span = index[low + 1] - index[low]
                fraction = (point - index[low]) / span if span else 0.0
                return [(low, 1 - fraction), (low + 1, fraction)]
        return [(0, 1.0)]

    if not axes:
        return values[0]
    if len(axes) == 1:
        return sum(values[i] * w for i, w in weights(*axes[0]))
    columns = len(axes[1][0])
    return sum(values[i * columns + j] * wi * wj for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def liberty_arcs(path):
    """Pins, arcs and each arc's tables sampled at one slew and load."""
    text = read_text(path)
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block_body(text, match.end())
        template = {}
        for key, value in re.findall(r"(variable_\d)\s*:\s*(\w+)", body):
            template[key] = value
        for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body):
            template[key] = numbers(value)
        templates[match.group(1)] = template
    pins, arcs, samples = [], [], {}
    for pin_match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        pin = pin_match.group(1)
        pins.append(pin)
        body = block_body(text, pin_match.end() - 1)
        seen = Counter()
        for timing_match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            timing = block_body(body, timing_match.end() - 1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            arc = (pin, related.group(1) if related else "", kind.group(1).strip() if kind else "combinational")
            seen[arc] += 1
            arcs.append(arc)
            for table_match in re.finditer(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{", timing):
                name, template = table_match.groups()
                table = block_body(timing, table_match.end() - 1)
                if "values" in table:
                    samples[arc + (seen[arc], name)] = sample(table, templates.get(template, {}))
    return sorted(pins), sorted(arcs), samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the release's top sign-off folder")
    parser.add_argument("--spares", required=True, help="the spare list of the release's own check, with its used column")
    parser.add_argument("--used-groups", default="wm", help="prefix of the groups that the change may use")
    parser.add_argument("--stage-report", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--congestion-before", required=True)
    parser.add_argument("--stage-time", required=True)
    parser.add_argument("--stage-max-s", type=float, required=True)
    parser.add_argument("--setup-before-ps", type=float, required=True)
    parser.add_argument("--hold-before-ps", type=float, required=True)
    parser.add_argument("--loss-max-ps", type=float, required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--flat-setup-before-ps", type=float, required=True)
    parser.add_argument("--flat-hold-before-ps", type=float, required=True)
    parser.add_argument("--clock", required=True, help="output of the clock tree check")
    parser.add_argument("--clock-before", required=True, action="append", help="NAME=PS, release 1.3's figure")
    parser.add_argument("--clock-not-above", action="append", default=[], help="NAME=PS, at most release 1.3's figure")
    parser.add_argument("--paths", required=True, action="append",
                        help="MODE=BEFORE,AFTER: tables of the worst paths through the tapped and new nets' loads")
    parser.add_argument("--chains-before", required=True)
    parser.add_argument("--chains-after", required=True)
    parser.add_argument("--chain-grown", type=int, required=True, help="the chain that takes the new flop")
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--ir", required=True, help="output of the IR maps")
    parser.add_argument("--ir-before", required=True, action="append", help="LEVEL:RAIL=PCT, release 1.3's drop")
    parser.add_argument("--ir-change-max-pct", type=float, required=True)
    parser.add_argument("--lef", required=True, nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--liberty", required=True, action="append", nargs=2, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()

    lines, misses = [], []

    def judge(name, good, text):
        lines.append(f"{'met ' if good else 'MISS'} {name}: {text}")
        if not good:
            misses.append(name)

    try:
        # SIGN-OFF AND FROZEN FIGURES
        report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
        judge("sign-off verdict", report.get("verdict") == "PASS", str(report.get("verdict")))
        frozen_check = report.get("checks", {}).get("frozen", {})
        frozen = frozen_check.get("figures")
        if not frozen:
            raise TargetError(f"{args.signoff}/report.json has no frozen figures")
        changed = {key: frozen[f"cells_{key}"]["value"] for key in ("added", "removed", "resized", "moved")}
        judge("cells", not any(changed.values()), ", ".join(f"{value} {key}" for key, value in changed.items()))
        items = frozen_check.get("items", [])
        failed = [item["name"] for item in items if str(item.get("status")).upper() != "PASS"]
        judge("frozen keep items", bool(items) and not failed and str(frozen_check.get("status")).upper() == "PASS",
              ", ".join(f"{item['name']} {item.get('text', '')}" for item in items) or "no items")
        counts, lists = stage_report(args.stage_report)
        rerouted = frozen["nets_rerouted"]["value"]
        edited, cut, moved = int(counts["nets_changed"]), int(counts["ties_cut"]), int(counts["other_nets_moved"])
        judge("nets rerouted", rerouted <= edited + cut + moved,
              f"{rerouted} at sign-off: {edited} nets edited ({int(counts['nets_created'])} of them new), "
              f"{cut} ties cut and {moved} nets that the router moved")

        # SPARES USED
        rows, used = used_spares(args.spares)
        kinds = Counter(row["cell"] for row in used)
        groups = Counter(row["group"] for row in used)
        outside = sorted(group for group in groups if not group.startswith(args.used_groups))
        spare_cells = sum(1 for row in rows if not re.search(r"_tie_\d+$", row["instance"]))
        judge("spares used", used and not outside,
              f"{len(used)} of {spare_cells}: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + "; "
              + ", ".join(f"{count} in {group}" for group, count in sorted(groups.items()))
              + (f"; outside the {args.used_groups} groups: {', '.join(outside)}" if outside else ""))

        # ROUTE AND STAGE
        judge("router DRC", counts["router_violations"] == 0, f"{int(counts['router_violations'])} violations")
        new = congestion_edges(args.congestion) - congestion_edges(args.congestion_before)
        judge("global-route overflow", not new, f"{len(new)} gcell edges over capacity beyond release 1.3's")
        seconds = sum(key_values(args.stage_time).values())
        judge("stage time", seconds <= args.stage_max_s,
              f"{seconds / 60:.1f} min on the pinned thread count against at most {args.stage_max_s / 60:.0f}")

        # TIMING
        figures = report["figures"]
        setup = 1e3 * figures["setup_slack_func_SS_ns"]
        floor = args.setup_before_ps - args.loss_max_ps
        judge("setup func SS", setup >= floor, f"{setup:+.1f} ps against {args.setup_before_ps:+.1f}, at least {floor:+.1f}")
        for mode in ("func", "shift"):
            hold = 1e3 * figures[f"hold_slack_{mode}_FF_ns"]
            floor = args.hold_before_ps - args.loss_max_ps
            judge(f"hold {mode} FF", hold >= floor, f"{hold:+.1f} ps against {args.hold_before_ps:+.1f}, at least {floor:+.1f}")
        shift_setup = 1e3 * figures["setup_slack_shift_SS_ns"]
        judge("setup shift SS", shift_setup >= 0, f"{shift_setup:+.1f} ps")
        value, mode = flat_worst(args.flat_timing, "SS", "setup_ps")
        floor = args.flat_setup_before_ps - args.loss_max_ps
        judge("flat setup", value >= floor, f"{value:+.1f} ps ({mode} SS) against at least {floor:+.1f}")
        value, mode = flat_worst(args.flat_timing, "FF", "hold_ps")
        floor = args.flat_hold_before_ps - args.loss_max_ps
        judge("flat hold", value >= floor, f"{value:+.1f} ps ({mode} FF) against at least {floor:+.1f}")
        for item in args.paths:
            mode, _, files = item.partition("=")
            before_path, _, after_path = files.partition(",")
            before, after = path_table(before_path), path_table(after_path)
            for kind, chosen in (("new", lambda entry: entry["net"].startswith("eco2_")),
                                 ("tapped", lambda entry: not entry["net"].startswith("eco2_"))):
                worst, loss = {}, {"setup": (0.0, ""), "hold": (0.0, "")}
                for pin, entry in after.items():
                    if not chosen(entry):
                        continue
                    for check in ("setup", "hold"):
                        value = entry.get(check)
                        if value is None:
                            continue
                        if check not in worst or value[0] < worst[check][0]:
                            worst[check] = (value[0], value[1])
                        old_value = before.get(pin, {}).get(check)
                        if old_value is not None and old_value[0] - value[0] > loss[check][0]:
                            loss[check] = (old_value[0] - value[0], pin)
                if "setup" not in worst or "hold" not in worst:
                    raise TargetError(f"{after_path}: no timed {kind} path")
                good = worst["setup"][0] >= 0 and worst["hold"][0] >= 0
                text = (f"worst setup {worst['setup'][0]:+.1f} ps at SS into {worst['setup'][1]}, hold "
                        f"{worst['hold'][0]:+.1f} ps at FF into {worst['hold'][1]}")
                if kind == "tapped":
                    # Only hold is held to the loss bound: setup on pclk has nanoseconds to spare.
                    good = good and loss["hold"][0] <= args.loss_max_ps
                    text += (f"; largest hold loss on release 1.3 {loss['hold'][0]:.1f} ps"
                             + (f" through {loss['hold'][1]}" if loss["hold"][1] else "")
                             + f", at most {args.loss_max_ps:g}; largest setup loss {loss['setup'][0]:.1f} ps"
                             + (f" through {loss['setup'][1]}" if loss["setup"][1] else ""))
                judge(f"{kind} paths {mode}", good, text)

        # CLOCK TREE
        now = clock_figures(args.clock)
        for item in args.clock_before + args.clock_not_above:
            name, _, value = item.partition("=")
            if name not in now:
                raise TargetError(f"{args.clock} gives no {name}")
            if item in args.clock_before:
                judge(f"clock {name}", abs(now[name] - float(value)) <= args.loss_max_ps,
                      f"{now[name]:.1f} ps against {float(value):.1f}, within {args.loss_max_ps:g}")
            else:
                judge(f"clock {name}", now[name] <= float(value),
                      f"{now[name]:.1f} ps against {float(value):.1f}, not above it")

        # SCAN CHAINS
        before, after = chain_lists(args.chains_before), chain_lists(args.chains_after)
        faults = []
        if sorted(before) != sorted(after):
            faults.append("the chains differ in number")
        for chain in sorted(set(before) & set(after)):
            old, new_chain = before[chain]["members"], after[chain]["members"]
            if chain != args.chain_grown:
                if old != new_chain or before[chain]["length"] != after[chain]["length"]:
                    faults.append(f"chain {chain} changed")
                continue
            added = [name for name in new_chain if name not in old]
            if len(new_chain) != len(old) + 1 or len(added) != 1 or [n for n in new_chain if n != added[0]] != old \
                    or after[chain]["length"] != before[chain]["length"] + 1:
                faults.append(f"chain {chain} is not release 1.3's with one flop inserted")
        longest = max(chain["length"] for chain in after.values())
        grown = after.get(args.chain_grown, {"length": 0})["length"]
        judge("scan chains", not faults and longest <= args.chain_max,
              (", ".join(faults) + "; " if faults else "")
              + f"chain {args.chain_grown} {before[args.chain_grown]['length']} -> {grown} flops, the others as "
              f"release 1.3's, longest {longest} against at most {args.chain_max}")

        # IR DROP
        text = read_text(args.ir)
        for item in args.ir_before:
            where, _, value = item.partition("=")
            level, _, rail = where.partition(":")
            if level == "combined":
                match = re.search(rf"^ir map: combined {rail} ([\d.]+)%", text, re.M)
            else:
                match = re.search(rf"^ir map: {level} {rail} worst [\d.]+ mV \(([\d.]+)% of", text, re.M)
            if not match:
                raise TargetError(f"{args.ir} gives no {where} drop")
            drop = float(match.group(1))
            judge(f"IR {where}", abs(drop - float(value)) <= args.ir_change_max_pct,
                  f"{drop:.3f}% against {float(value):.3f}%, within {args.ir_change_max_pct:g} points")
        judge("IR maps", "ir map: PASS" in text, "combined drop within the share of both levels"
              if "ir map: PASS" in text else "no passing line")

        # VIEWS
        judge("LEF", filecmp.cmp(*args.lef, shallow=False), "equal to release 1.3's" if filecmp.cmp(
            *args.lef, shallow=False) else "differs from release 1.3's")
        for old_path, new_path in args.liberty:
            old_pins, old_arcs, old_samples = liberty_arcs(old_path)
            new_pins, new_arcs, new_samples = liberty_arcs(new_path)
            same = old_pins == new_pins and old_arcs == new_arcs and old_samples.keys() == new_samples.keys()
            changes = sorted(((abs(new_samples[key] - old_samples[key]), key) for key in new_samples
                              if key in old_samples), reverse=True)
            moved = [change for change in changes if change[0] > 0.5]
            text = (f"{len(new_pins)} pins and {len(new_arcs)} arcs, {'the same as' if same else 'not the same as'} "
                    f"release 1.3's; at 20 ps and 5.76 fF, {len(moved)} of {len(changes)} tables moved by over "
                    f"0.5 ps")
            if changes and changes[0][0] > 0:
                largest, key = changes[0]
                text += f", the most {largest:.1f} ps ({key[4]} of {key[0]} from {key[1]}, {key[2]})"
            judge(f"Liberty {os.path.basename(new_path)}", same and bool(new_arcs), text)
    except (TargetError, KeyError, ValueError) as error:
        print("\n".join(lines))
        print(f"eco2_targets: FAIL: {error}")
        return 1

    print("\n".join(lines))
    if misses:
        print(f"eco2_targets: FAIL: {', '.join(misses)}")
        return 1
    print(f"eco2_targets: PASS, {len(lines)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
