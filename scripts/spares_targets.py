#!/usr/bin/env python3
"""Release 1.3's own targets of one level, against the release before it."""
import argparse
import csv
import glob
import json
import os
import re
import sys


class TargetError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")


def key_values(path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
        values[fields[0]] = float(fields[1])
    return values


def spare_count(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise TargetError(f"{path} lists no spare cell")
    return len(rows)


def congestion_edges(path):
    text = read_text(path)
    if text.strip() == "no gcell edge over capacity":
        return set()
    edges = set(re.findall(r"bbox = \(([^)]*)\) - \(([^)]*)\)", text))
    if not edges or text.count("violation type") != len(re.findall(r"bbox = ", text)):
        raise TargetError(f"{path}: cannot read its edges")
    return edges


def clock_figures(path):
    text = read_text(path)
    match = re.search(r"^clock_tree: PASS worst (.*)$", text, re.M)
    if not match:
        raise TargetError(f"{path} has no passing clock tree line")
    figures = {name: float(value) for value, name in
               [(value, name) for name, value in re.findall(r"([a-z ]+?) ([\d.]+) ps", match.group(1))]}
    return {name.strip(): value for name, value in figures.items()}


def flat_worst(folder, corner, key):
    worst = None
    files = sorted(glob.glob(os.path.join(folder, f"*_{corner}.txt")))
    if not files:
        raise TargetError(f"no {corner} result in {folder}")
    for path in files:
        values = {}
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = fields[1]
        if key not in values:
            raise TargetError(f"{path} has no {key}")
        value = float(values[key])
        if worst is None or value < worst[0]:
            worst = (value, os.path.basename(path).split("_")[0])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's spares sign-off folder")
    parser.add_argument("--spares", required=True, help="the spare cell list of the level's own check")
    parser.add_argument("--stage-report", required=True)
    parser.add_argument("--congestion", required=True, help="the stage's global-route congestion report")
    parser.add_argument("--congestion-before", help="the release's own congestion report, if it had one")
    parser.add_argument("--stage-time", required=True)
    parser.add_argument("--stage-max-s", type=float, required=True)
    parser.add_argument("--setup-before-ps", type=float, required=True)
    parser.add_argument("--hold-before-ps", type=float, required=True)
    parser.add_argument("--loss-max-ps", type=float, required=True)
    parser.add_argument("--clock", required=True, help="output of the level's clock tree check")
    parser.add_argument("--clock-before", required=True, action="append",
                        help="NAME=PS, the release's worst clock figure")
    parser.add_argument("--flat-timing")
    parser.add_argument("--flat-setup-before-ps", type=float)
    parser.add_argument("--flat-hold-before-ps", type=float)
    args = parser.parse_args()

    lines, misses = [], []

    def judge(name, good, text):
        lines.append(f"{'met ' if good else 'MISS'} {name}: {text}")
        if not good:
            misses.append(name)

    try:
        # FROZEN FIGURES
        report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
        frozen = report.get("checks", {}).get("frozen", {}).get("figures")
        if not frozen:
            raise TargetError(f"{args.signoff}/report.json has no frozen figures")
        added = frozen["cells_added"]["value"]
        expected = spare_count(args.spares)
        judge("cells added", added == expected, f"{added} at sign-off against {expected} spare cells and ties")
        changed = {key: frozen[f"cells_{key}"]["value"] for key in ("moved", "removed", "resized")}
        judge("start cells", not any(changed.values()),
              ", ".join(f"{value} {key}" for key, value in changed.items()))
        stage = key_values(args.stage_report)
        rerouted = frozen["nets_rerouted"]["value"]
        ties, leaves = int(stage["tie_nets"]), int(stage["clock_leaves"])
        judge("nets rerouted", rerouted >= ties,
              f"{rerouted}: {ties} tie nets, {leaves} clock leaves that took spare flops and "
              f"{rerouted - ties - leaves} others")

        # ROUTE
        judge("tie nets in one gcell", stage["tie_nets_across_gcells"] == 0,
              f"{int(stage['tie_nets_across_gcells'])} of {ties} cross a gcell edge in the global route")
        judge("router DRC", stage["router_violations"] == 0, f"{int(stage['router_violations'])} violations")
        edges = congestion_edges(args.congestion)
        before = congestion_edges(args.congestion_before) if args.congestion_before else set()
        new = edges - before
        judge("global-route overflow", not new,
              f"{len(new)} gcell edges over capacity beyond the release's own {len(before)}"
              + (f" (its {len(edges & before)} still listed)" if before else ""))
        seconds = key_values(args.stage_time)
        total = sum(seconds.values())
        judge("stage time", total <= args.stage_max_s,
              f"{total / 60:.1f} min on the pinned thread count against at most {args.stage_max_s / 60:.0f}")

        # TIMING AT SIGN-OFF
        figures = report["figures"]
        modes = sorted({key.split("_")[2] for key in figures if re.fullmatch(r"hold_slack_\w+_FF_ns", key)})
        if not modes:
            raise TargetError(f"{args.signoff}/report.json has no hold slack at FF")
        setup = 1e3 * figures["setup_slack_func_SS_ns"]
        floor = args.setup_before_ps - args.loss_max_ps
        judge("setup func SS", setup >= floor,
              f"{setup:+.1f} ps against {args.setup_before_ps:+.1f} before, at least {floor:+.1f}")
        for mode in modes:
            hold = 1e3 * figures[f"hold_slack_{mode}_FF_ns"]
            floor = args.hold_before_ps - args.loss_max_ps
            judge(f"hold {mode} FF", hold >= floor,
                  f"{hold:+.1f} ps against {args.hold_before_ps:+.1f} before, at least {floor:+.1f}")
            if mode != "func":
                mode_setup = 1e3 * figures[f"setup_slack_{mode}_SS_ns"]
                judge(f"setup {mode} SS", mode_setup >= 0, f"{mode_setup:+.1f} ps")
        if args.flat_timing:
            value, mode = flat_worst(args.flat_timing, "SS", "setup_ps")
            floor = args.flat_setup_before_ps - args.loss_max_ps
            judge("flat setup", value >= floor, f"{value:+.1f} ps ({mode} SS) against at least {floor:+.1f}")
            value, mode = flat_worst(args.flat_timing, "FF", "hold_ps")
            floor = args.flat_hold_before_ps - args.loss_max_ps
            judge("flat hold", value >= floor, f"{value:+.1f} ps ({mode} FF) against at least {floor:+.1f}")

        # CLOCK TREE
        now = clock_figures(args.clock)
        for item in args.clock_before:
            name, _, value = item.partition("=")
            if name not in now:
                raise TargetError(f"{args.clock} gives no {name}")
            judge(f"clock {name}", abs(now[name] - float(value)) <= args.loss_max_ps,
                  f"{now[name]:.1f} ps against {float(value):.1f} before, within {args.loss_max_ps:g}")

        judge("sign-off verdict", report.get("verdict") == "PASS", str(report.get("verdict")))
        leakage = figures.get("leakage_power_mw")
        if leakage is not None:
            lines.append(f"note leakage {1e3 * leakage:.2f} uW and total power {figures['power_mw']:.3f} mW at sign-off")
    except (TargetError, KeyError, ValueError) as error:
        print("\n".join(lines))
        print(f"spares_targets: FAIL {args.level}: {error}")
        return 1

    print("\n".join(lines))
    if misses:
        print(f"spares_targets: FAIL {args.level}: {', '.join(misses)}")
        return 1
    print(f"spares_targets: PASS {args.level}, {len(lines)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
