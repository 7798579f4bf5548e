#!/usr/bin/env python3
"""The release's own targets for the top, from its final layout, the scan shift check,
flat timing and the top's whole sign-off run. Prints one line a target and fails on any
that is missed or can't be read.

    python3 scripts/release_targets.py --def build/cluster/final.def \
        --scan-lengths build/checks/scan_cluster/lengths.txt \
        --flat-timing build/checks/flat_timing --signoff build/signoff/svot_cluster ...
"""
import argparse
import csv
import glob
import json
import os
import re
import sys

MACRO_CELLS = ("svot_partition", "fakeram", "fakeregfile")


class TargetError(Exception):
    pass


def hold_cells(path, prefix):
    try:
        text = open(path).read()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not components:
        raise TargetError(f"{path} has no COMPONENTS section")
    return len(re.findall(rf"^\s*-\s+{re.escape(prefix)}\d+\s", components.group(1), re.M))


def longest_chain(path):
    lengths = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) < 4 or fields[0] != "chain":
                    raise TargetError(f"{path}:{number}: cannot read '{line.strip()}'")
                lengths[int(fields[1])] = int(fields[3])
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise TargetError(f"{path}: a chain line has no number")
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
        mode = os.path.basename(path).split("_")[0]
        if worst is None or value < worst[0]:
            worst = (value, mode)
    return worst


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise TargetError(f"cannot read {path}: {error}")
    if report.get("verdict") is None or "figures" not in report:
        raise TargetError(f"{path} has no verdict or figures")
    return report


def own_power_mw(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    if not rows or "total_w" not in rows[0]:
        raise TargetError(f"{path} has no total_w column")
    return 1e3 * sum(float(row["total_w"]) for row in rows if not row["cell"].startswith(MACRO_CELLS))


def main():
    parser = argparse.ArgumentParser(description="The release's own targets for the top.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--hold-cells-max", type=int, required=True)
    parser.add_argument("--scan-lengths", required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--hold-min-ps", type=float, required=True, help="at FF, in every mode, at sign-off")
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--flat-hold-min-ps", type=float, required=True)
    parser.add_argument("--area-before-um2", type=float, required=True)
    parser.add_argument("--power-before-mw", type=float, required=True)
    args = parser.parse_args()

    lines, misses = [], []

    def judge(name, good, text):
        lines.append(f"{'met ' if good else 'MISS'} {name}: {text}")
        if not good:
            misses.append(name)

    try:
        count = hold_cells(args.def_file, args.hold_prefix)
        judge("hold cells", count <= args.hold_cells_max, f"{count} against at most {args.hold_cells_max}")

        length, chain = longest_chain(args.scan_lengths)
        judge("longest chain", length <= args.chain_max,
              f"{length} flops (chain {chain}), {length} shift cycles a pattern, against at most {args.chain_max}")

        report = signoff_figures(args.signoff)
        figures = report["figures"]
        modes = sorted({key.split("_")[2] for key in figures if re.fullmatch(r"hold_slack_\w+_FF_ns", key)})
        if not modes:
            raise TargetError(f"{args.signoff}/report.json has no hold slack at FF")
        for mode in modes:
            value = 1e3 * figures[f"hold_slack_{mode}_FF_ns"]
            judge(f"hold {mode} FF", value >= args.hold_min_ps,
                  f"{value:+.1f} ps at sign-off against at least {args.hold_min_ps:+.1f}")

        value, mode = flat_hold(args.flat_timing)
        judge("flat hold", value >= args.flat_hold_min_ps,
              f"{value:+.1f} ps ({mode} FF) against at least {args.flat_hold_min_ps:+.1f}")

        area = figures.get("cell_area_um2")
        if area is None:
            raise TargetError(f"{args.signoff}/report.json has no cell_area_um2")
        judge("top cell area", round(area, 1) < round(args.area_before_um2, 1),
              f"{area:.1f} um2 against {args.area_before_um2:.1f} in release 1.0")

        power = own_power_mw(args.signoff)
        judge("top own power", round(power, 3) < round(args.power_before_mw, 3),
              f"{power:.3f} mW at the workload against {args.power_before_mw:.3f} in release 1.0")

        judge("sign-off verdict", report["verdict"] == "PASS", report["verdict"])
    except TargetError as error:
        print("\n".join(lines))
        print(f"release_targets: FAIL {error}")
        return 1

    print("\n".join(lines))
    if misses:
        print(f"release_targets: FAIL {', '.join(misses)}")
        return 1
    print(f"release_targets: PASS {len(lines)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
