#!/usr/bin/env python3
"""The ECO's own targets, from its list of new cells, the two synthesis reports, the
scan shift and flat timing checks, the ECO configuration's whole sign-off run and the
stage times. Prints one line a target and fails on any that is missed or can't be read.

    python3 scripts/eco_targets.py --new-cells build/eco1/new_cells_final.txt \
        --synth-before build/cluster/synth/svot_cluster.stat \
        --synth-after build/eco1/synth/svot_cluster.stat --signoff build/signoff/svot_cluster-eco1 ...
"""
import argparse
import glob
import json
import os
import re
import sys

KINDS = ("logic", "clock", "hold", "lockup", "repeater")


class TargetError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")


def new_cells(path):
    counts = dict.fromkeys(KINDS, 0)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        name, _, kind = line.rpartition(" ")
        if not name or kind not in counts:
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
        counts[kind] += 1
    if not sum(counts.values()):
        raise TargetError(f"{path} lists no cell")
    return counts


def synthesis_cells(path):
    rows = re.findall(r"^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_\w+\s*$", read_text(path), re.M)
    if not rows:
        raise TargetError(f"{path} lists no cell")
    return sum(int(count) for count in rows)


def longest_chain(path):
    lengths = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[int(fields[1])] = int(fields[3])
    if not lengths:
        raise TargetError(f"{path} lists no chain")
    return max(lengths.values()), max(lengths, key=lengths.get)


def flat_hold(folder):
    worst = None
    files = sorted(glob.glob(os.path.join(folder, "*_FF.txt")))
    if not files:
        raise TargetError(f"no fast-corner result in {folder}")
    for path in files:
        figures = dict(line.split(None, 1) for line in open(path) if line.strip())
        if "hold_ps" not in figures:
            raise TargetError(f"{path} has no hold_ps")
        value = float(figures["hold_ps"].split()[0])
        if worst is None or value < worst[0]:
            worst = (value, os.path.basename(path).split("_")[0])
    return worst


def stage_seconds(path):
    total = 0.0
    lines = [line.split() for line in read_text(path).splitlines() if line.strip()]
    if not lines:
        raise TargetError(f"{path} holds no stage time")
    for fields in lines:
        if len(fields) != 2:
            raise TargetError(f"{path}: cannot read '{' '.join(fields)}'")
        total += float(fields[1])
    return total, len(lines)


def main():
    parser = argparse.ArgumentParser(description="The ECO's own targets.")
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--synth-before", required=True)
    parser.add_argument("--synth-after", required=True)
    parser.add_argument("--cells-ratio-max", type=float, required=True)
    parser.add_argument("--signoff", required=True, help="the ECO configuration's sign-off folder")
    parser.add_argument("--hold-min-ps", type=float, required=True)
    parser.add_argument("--setup-before-ps", type=float, required=True)
    parser.add_argument("--setup-loss-max-ps", type=float, required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--flat-hold-min-ps", type=float, required=True)
    parser.add_argument("--scan-lengths", required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--stage-times", required=True)
    parser.add_argument("--stage-max-s", type=float, required=True)
    args = parser.parse_args()

    lines, misses = [], []

    def judge(name, good, text):
        lines.append(f"{'met ' if good else 'MISS'} {name}: {text}")
        if not good:
            misses.append(name)

    try:
        counts = new_cells(args.new_cells)
        added = sum(counts.values())
        patch = synthesis_cells(args.synth_after) - synthesis_cells(args.synth_before)
        if patch <= 0:
            raise TargetError(f"the patch adds {patch} cells to synthesis")
        kinds = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
        judge("cells added", added <= args.cells_ratio_max * patch,
              f"{added} ({kinds}) against at most {args.cells_ratio_max} x {patch} = "
              f"{args.cells_ratio_max * patch:.0f}")

        report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
        if "figures" not in report or "checks" not in report:
            raise TargetError(f"{args.signoff}/report.json has no figures or checks")
        frozen = report["checks"].get("frozen", {}).get("figures")
        if not frozen:
            raise TargetError(f"{args.signoff}/report.json has no frozen figures")
        moved = frozen["cells_moved"]["value"] + frozen["cells_removed"]["value"] + frozen["cells_resized"]["value"]
        judge("start cells", moved == 0, f"{moved} moved, removed or resized; "
              f"{frozen['cells_added']['value']} added at sign-off")

        figures = report["figures"]
        modes = sorted({key.split("_")[2] for key in figures if re.fullmatch(r"hold_slack_\w+_FF_ns", key)})
        if not modes:
            raise TargetError(f"{args.signoff}/report.json has no hold slack at FF")
        for mode in modes:
            hold = 1e3 * figures[f"hold_slack_{mode}_FF_ns"]
            judge(f"hold {mode} FF", hold >= args.hold_min_ps,
                  f"{hold:+.1f} ps at sign-off against at least {args.hold_min_ps:+.1f}")
            setup = 1e3 * figures[f"setup_slack_{mode}_SS_ns"]
            judge(f"setup {mode} SS", setup >= 0, f"{setup:+.1f} ps at sign-off")
        setup = 1e3 * figures["setup_slack_func_SS_ns"]
        floor = args.setup_before_ps - args.setup_loss_max_ps
        judge("setup against the release", setup >= floor,
              f"{setup:+.1f} ps against {args.setup_before_ps:+.1f} before, at least {floor:+.1f}")

        value, mode = flat_hold(args.flat_timing)
        judge("flat hold", value >= args.flat_hold_min_ps,
              f"{value:+.1f} ps ({mode} FF) against at least {args.flat_hold_min_ps:+.1f}")

        length, chain = longest_chain(args.scan_lengths)
        judge("longest chain", length <= args.chain_max, f"{length} flops (chain {chain}) against at most {args.chain_max}")

        seconds, stages = stage_seconds(args.stage_times)
        judge("stage time", seconds <= args.stage_max_s,
              f"{seconds / 60:.1f} min over {stages} steps against at most {args.stage_max_s / 60:.0f}")

        judge("sign-off verdict", report.get("verdict") == "PASS", str(report.get("verdict")))
    except (TargetError, KeyError, ValueError) as error:
        print("\n".join(lines))
        print(f"eco_targets: FAIL {error}")
        return 1

    print("\n".join(lines))
    if misses:
        print(f"eco_targets: FAIL {', '.join(misses)}")
        return 1
    print(f"eco_targets: PASS {len(lines)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
