#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)\s*$")
LOG_PERIOD = re.compile(r"^svot_cluster_tb: test \S+, clk ([0-9.]+) ns")
REPORT_PERIOD = re.compile(r"the runs applied ([0-9.]+) ns")
BOUNDS = {"from_ns": "window_start_ns", "to_ns": "window_end_ns"}


class Missing(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Missing(f"can't read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path}: {error}")


def power_table(path, seen):
    """The [power] table of a configuration, with those of the files that it includes."""
    if Path(path).resolve() in seen:
        return {}
    seen.add(Path(path).resolve())
    config = load(path)

    # Included files add up, and a key may stand in one file only.
    table = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in power_table(include, seen).items():
            if key in table:
                raise Missing(f"power.{key} is given twice, the second time in {include}")
            table[key] = value
    for key, value in config.get("power", {}).items():
        if key in table:
            raise Missing(f"power.{key} is given twice, the second time in {path}")
        table[key] = value
    return table


def config_window(path):
    name = load(path).get("name", Path(path).stem)
    table = power_table(path, set())
    window = {}
    for key in BOUNDS:
        if key not in table:
            raise Missing(f"{path} has no power.{key}")
        value = table[key]
        if isinstance(value, bool) or not isinstance(value, (int, float, str)):
            raise Missing(f"power.{key} in {path} is neither a time nor a figure name: {value!r}")
        window[key] = value
    return name, window


def log_figures(path):
    figures = {}
    period = None
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Missing(f"can't read {path}: {error.strerror}")
    if any("BENCH FAIL" in line for line in lines) or not any(line.startswith("BENCH PASS") for line in lines):
        raise Missing(f"{path} holds no passing run")
    for line in lines:
        match = FIGURE.match(line)
        if match:
            name, text = match.groups()
            try:
                value = float(text)
            except ValueError:
                raise Missing(f"unparsed figure line in {path}: {line}")
            if name in figures and figures[name] != value:
                raise Missing(f"{path} gives {name} twice, {figures[name]:g} and {value:g}")
            figures[name] = value
        match = LOG_PERIOD.match(line)
        if match:
            if period is not None and period != float(match.group(1)):
                raise Missing(f"{path} holds runs at more than one clk period")
            period = float(match.group(1))
    return figures, period, f"bench log {path}"


def report_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"can't read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}")
    bench = report.get("checks", {}).get("bench", {})
    stored = dict(report.get("figures", {}))
    for name, entry in bench.get("figures", {}).items():
        if isinstance(entry, dict) and "value" in entry:
            stored.setdefault(name, entry["value"])

    # The sign-off run keeps each bench figure as bench_NAME, with the least and the most
    # over its runs. Only one run may print the window.
    figures = {}
    for key, value in stored.items():
        if not key.startswith("bench_") or key.startswith(("bench_min_", "bench_max_")):
            continue
        name = key[len("bench_"):]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            if name in BOUNDS.values():
                raise Missing(f"{path} holds {key} as {value!r}")
            continue
        for spread in (f"bench_min_{name}", f"bench_max_{name}"):
            if name in BOUNDS.values() and spread in stored and stored[spread] != value:
                raise Missing(f"the bench's runs disagree on {name} ({spread} {stored[spread]} against {value})")
        figures[name] = float(value)

    period = None
    for item in bench.get("items", []):
        if item.get("name") == "clock/clk":
            match = REPORT_PERIOD.search(item.get("text", ""))
            if match:
                period = float(match.group(1))
    return figures, period, f"sign-off report {path}"


def resolve(key, value, figures):
    if isinstance(value, str):
        if value not in figures:
            raise Missing(f"power.{key} names {value}, which the bench does not print")
        return figures[value], f"{key} follows the bench's {value}"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description="Power window of a configuration against the bench's steady window.")
    parser.add_argument("configs", nargs="+", help="sign-off configuration (TOML)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="log of the bench's workload run")
    source.add_argument("--report", help="report.json of a sign-off run")
    parser.add_argument("--period-ns", type=float, help="core clock period that the bench must have run at")
    args = parser.parse_args()

    failed = False
    for config in args.configs:
        try:
            name, window = config_window(config)
            figures, period, source = log_figures(args.log) if args.log else report_figures(args.report)
            for figure in BOUNDS.values():
                if figure not in figures:
                    raise Missing(f"{source} gives no {figure}")
            if args.period_ns is not None:
                if period is None:
                    raise Missing(f"{source} does not say the clk period it ran at")
                if abs(period - args.period_ns) > 0.0005:
                    raise Missing(f"{source} ran clk at {period:.3f} ns, not {args.period_ns:.3f} ns")
            start, start_note = resolve("from_ns", window["from_ns"], figures)
            end, end_note = resolve("to_ns", window["to_ns"], figures)
        except Missing as error:
            print(f"power window: FAIL {config}: {error}")
            failed = True
            continue

        bench_start = figures["window_start_ns"]
        bench_end = figures["window_end_ns"]
        misses = []
        if start < bench_start:
            misses.append(f"starts {bench_start - start:g} ns before the bench's window")
        if end > bench_end:
            misses.append(f"ends {end - bench_end:g} ns after the bench's window")
        if end <= start:
            misses.append("ends before it starts")
        notes = [note for note in (start_note, end_note) if note]
        at = f" at clk {period:.3f} ns" if period is not None else ""
        verdict = "FAIL" if misses else "PASS"
        detail = "; ".join(misses + notes)
        print(f"power window: {verdict} {name} {start:g} to {end:g} ns, bench window {bench_start:g} to "
              f"{bench_end:g} ns ({source}{at})" + (f": {detail}" if detail else ""))
        failed = failed or bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
