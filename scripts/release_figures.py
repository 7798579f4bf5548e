#!/usr/bin/env python3
"""Figures that the release notes quote and that no own check prints, read from a build.

Each --figure reads one figure of a sign-off run's report.json, each --lef counts the pins
of an abstract and gives its size, and each --own-power sums a top's own cells in a power
run's per-instance table (as the release targets do). A missing file, figure, table column
or LEF section fails the script, and nothing is printed as a zero.

    python3 scripts/release_figures.py --figure "1 GHz partition=build/signoff/svot_partition_1ghz:setup_slack_shift_SS_ns" \
      --lef "1 GHz top=build/ghz/spares/cluster/views/svot_cluster.lef" \
      --own-power "release 1.3 top=build/signoff/svot_cluster-spares.power"
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_targets import TargetError, own_power_mw  # noqa: E402

# How each figure is printed: a scale, a unit and the digits.
FORMATS = {
    "_ns": (1e3, "ps", 1),
    "_pct": (1.0, "%", 2),
    "_um2": (1.0, "um2", 1),
    "_mw": (1.0, "mW", 3),
}


class FigureError(Exception):
    pass


def labelled(text, option):
    label, sep, value = text.partition("=")
    if not sep or not label or not value:
        raise FigureError(f"{option} {text!r} is not LABEL=VALUE")
    return label, value


def report_figure(folder, key):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FigureError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise FigureError(f"{path} has no figures")
    if key not in figures or not isinstance(figures[key], (int, float)):
        raise FigureError(f"{path} has no figure {key}")
    for suffix, (scale, unit, digits) in FORMATS.items():
        if key.endswith(suffix):
            return f"{scale * figures[key]:+,.{digits}f} {unit}" if unit == "ps" else \
                f"{scale * figures[key]:,.{digits}f} {unit}", report.get("verdict", "no verdict")
    return f"{figures[key]}", report.get("verdict", "no verdict")


def lef_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise FigureError(f"{path} has no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise FigureError(f"{path}: MACRO {macro} has no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    if not pins:
        raise FigureError(f"{path}: MACRO {macro} has no PIN")
    supplies = sum(1 for pin in pins if pin in ("VDD", "VSS"))
    return len(pins), supplies, size.group(1), size.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figure", action="append", default=[], help="LABEL=SIGNOFF_FOLDER:KEY")
    parser.add_argument("--lef", action="append", default=[], help="LABEL=LEF, the macro named by the file")
    parser.add_argument("--own-power", action="append", default=[], help="LABEL=SIGNOFF_FOLDER")
    args = parser.parse_args()
    if not (args.figure or args.lef or args.own_power):
        parser.error("nothing to read")

    try:
        for text in args.figure:
            label, value = labelled(text, "--figure")
            folder, sep, key = value.rpartition(":")
            if not sep or not folder or not key:
                raise FigureError(f"--figure {text!r} is not LABEL=FOLDER:KEY")
            figure, verdict = report_figure(folder, key)
            print(f"figure {label}: {key} {figure} ({folder}/report.json, {verdict})")
        for text in args.lef:
            label, path = labelled(text, "--lef")
            macro = os.path.splitext(os.path.basename(path))[0]
            pins, supplies, width, height = lef_pins(path, macro)
            print(f"figure {label}: {pins} pins ({supplies} of them supplies), {width} x {height} um ({path})")
        for text in args.own_power:
            label, folder = labelled(text, "--own-power")
            try:
                power = own_power_mw(folder)
            except TargetError as error:
                raise FigureError(str(error))
            print(f"figure {label}: own cells {power:.3f} mW at the workload, macros and partitions left out "
                  f"({folder}/power/instances.tsv)")
    except FigureError as error:
        print(f"release_figures: FAIL {error}")
        return 1
    print("release_figures: PASS, every figure read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
