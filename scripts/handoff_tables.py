#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

RAILS = ("VDD", "VSS")


class HandoffError(Exception):
    pass


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF RUNS
def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        for name in ("power", "ir"):
            if checks.get(name, {}).get("status") in (None, "n/a"):
                raise HandoffError(f"{path}: the {name} check did not run")
        total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
        run = re.search(r"mW on the run (\S+), mode (\S+), corner (\S+)", total)
        window = next(filter(None, (re.search(r"counted from (\d+) to (\d+) ns", note)
                                    for note in checks["power"]["notes"])))
        return {
            "folder": folder,
            "report": path,
            "name": report["top"],
            "verdict": report["verdict"],
            "inputs": report.get("inputs", {}),
            "figures": report["figures"],
            "workload": run.group(1),
            "mode": run.group(2),
            "corner": run.group(3),
            "window": (int(window.group(1)), int(window.group(2))),
        }
    except OSError as error:
        raise HandoffError(f"{path} is missing ({error.strerror}); run make signoff first")
    except (ValueError, KeyError, StopIteration, AttributeError, TypeError) as error:
        raise HandoffError(f"{path}: no power check with its workload and window ({error!r})")


def check_files(paths, runs):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"{path} is missing or empty; run make signoff first")
        key = os.path.relpath(path)
        for run in runs:
            if key in run["inputs"] and run["inputs"][key] != checksum(path):
                raise HandoffError(f"{path} is not the file that {run['report']} signed off; "
                                   "run make signoff again")


def check_ir_inputs(path, runs):
    # The maps list the tables they were drawn from; those must be this run's.
    listed = {}
    try:
        with open(path) as handle:
            for line in handle:
                digest, name = line.rstrip("\n").split("  ", 1)
                listed[os.path.normpath(name)] = digest
    except (OSError, ValueError) as error:
        raise HandoffError(f"{path} is missing or unreadable ({error}); run make ir-maps first")
    for name, digest in listed.items():
        if not os.path.isfile(name) or checksum(name) != digest:
            raise HandoffError(f"the IR maps are older than {name}; run make ir-maps again")
    for run in runs:
        for rail in RAILS:
            table = os.path.normpath(os.path.join(run["folder"], "ir", f"{rail}.voltage.csv"))
            if table not in listed:
                raise HandoffError(f"the IR maps in {os.path.dirname(path)} were not drawn from {table}")


# POWER
def power_rows(partition, top):
    partition_mw = partition["figures"]["power_mw"]
    top_mw = top["figures"]["power_mw"]
    path = os.path.join(top["folder"], "power", "instances.tsv")
    instances, own_w = [], 0.0
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"] == partition["name"]:
                    instances.append(row["instance"])
                else:
                    own_w += float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise HandoffError(f"cannot read {path} ({error!r})")
    own_mw = own_w * 1000.0

    # Sign-off counts each partition instance with the power of the partition's own run.
    if not instances or abs(own_mw + len(instances) * partition_mw - top_mw) > 0.01:
        raise HandoffError(f"{top['report']}: {top_mw:.3f} mW is not the top's own {own_mw:.3f} mW plus "
                           f"{len(instances)} times {partition_mw:.3f} mW")
    rows = [(partition, partition["name"], "total", partition_mw),
            (partition, partition["name"], "macros", partition["figures"]["macro_power_mw"]),
            (top, top["name"], "total", top_mw),
            (top, top["name"], "own cells", own_mw)]
    rows += [(top, top["name"], instance, partition_mw) for instance in sorted(instances)]
    return rows


def write_power_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "part", "power_mw", "workload", "mode", "corner", "from_ns", "to_ns"])
        for run, level, part, power in rows:
            writer.writerow([level, part, f"{power:.3f}", run["workload"], run["mode"], run["corner"],
                             *run["window"]])


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    return "[" + ", ".join(toml_value(item) for item in value) + "]"


def read_config(path):
    files = [path]
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        files += [include] if isinstance(include, str) else include
        settings = []
        for name in files:
            with open(name, "rb") as handle:
                settings.append((name, tomllib.load(handle).get("power", {})))
        return settings
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise HandoffError(f"cannot read {path} or a file it includes ({error})")


def write_power_settings(path, configs, runs):
    lines = ["# The [power] settings of both levels' sign-off configurations and the files that they",
             "# include, written by scripts/handoff_tables.py. The feed points under the bumps",
             "# (sources) are left out; the bump table lists them by bump."]
    for config, run in zip(configs, runs):
        lines += ["", f"[{run['name']}]"]
        merged = {}
        for name, settings in read_config(config):
            values = {key: value for key, value in settings.items() if key != "sources"}
            if not values and "sources" not in settings:
                continue
            lines.append(f"# {name}")
            lines += [f"{key} = {toml_value(value)}" for key, value in values.items()]
            if "sources" in settings:
                counts = ", ".join(f"{len(points)} {net}" for net, points in settings["sources"].items())
                lines.append(f"# sources: {counts} feed points")
            merged.update(values)

        # The run must have been made with these settings, or its power and drop belong to others.
        ran = {"from_ns": run["window"][0], "to_ns": run["window"][1], "mode": run["mode"], "corner": run["corner"]}
        for key, value in ran.items():
            if key in merged and merged[key] != value:
                raise HandoffError(f"{run['report']} has {key} {value} where {config} sets {merged[key]}; "
                                   "run make signoff again")
        if "from_ns" not in merged or "to_ns" not in merged:
            raise HandoffError(f"{config} sets no power window")
        lines.append(f"# sign-off ran {run['workload']} in mode {run['mode']} at corner {run['corner']}")
    text = "\n".join(lines) + "\n"
    tomllib.loads(text)
    with open(path, "w") as handle:
        handle.write(text)


# BUMPS
def write_bump_table(path, layout, committed, pad):
    # The table comes from the generator of the committed feed points, which must agree with them.
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "cluster_bumps.py"), layout,
               "--pad", str(pad), "--table"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"{' '.join(command)} failed: {result.stderr.strip()}")
    generated = [line for line in result.stdout.splitlines() if line and not line.startswith("#")]
    with open(committed) as handle:
        expected = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if generated != expected:
        raise HandoffError(f"{committed} differs from the feed points under the bumps of {layout}")
    layer = re.search(r'\["(\w+)",', generated[-1]).group(1)
    rows = []
    for line in result.stdout.splitlines():
        fields = line.lstrip("# ").split()
        if len(fields) == 6 and fields[0].startswith("bump_"):
            name, net, x, y, _, points = fields
            rows.append([name, x, y, net, layer, f"{pad:g}", points])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bump", "x_um", "y_um", "net", "layer", "pad_um", "feed_points"])
        writer.writerows(rows)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Checks the sign-off outputs of the hand-off and writes its tables.")
    parser.add_argument("--partition-run", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top-run", required=True, help="sign-off folder of the top")
    parser.add_argument("--config", action="append", required=True,
                        help="sign-off configuration, partition first and top second")
    parser.add_argument("--ir-inputs", required=True, help="inputs.sha256 of the IR maps")
    parser.add_argument("--require", action="append", default=[], help="a file that the hand-off copies")
    parser.add_argument("--top-layout", required=True, help="routed DEF of the top, for the bumps")
    parser.add_argument("--bumps", required=True, help="committed feed points of the top's bumps")
    parser.add_argument("--bump-pad", type=float, required=True, help="side of a bump pad in um")
    parser.add_argument("--power-table", required=True)
    parser.add_argument("--power-settings", required=True)
    parser.add_argument("--bump-table", required=True)
    args = parser.parse_args()

    try:
        runs = [read_run(args.partition_run), read_run(args.top_run)]
        check_files(args.require, runs)
        check_ir_inputs(args.ir_inputs, runs)

        rows = power_rows(*runs)
        write_power_table(args.power_table, rows)
        write_power_settings(args.power_settings, args.config, runs)
        bumps = write_bump_table(args.bump_table, args.top_layout, args.bumps, args.bump_pad)
    except HandoffError as error:
        print(f"handoff: FAIL, {error}")
        return 1

    for run in runs:
        print(f"handoff: {run['name']} from {run['report']} (SIGNOFF {run['verdict']}), power on "
              f"{run['workload']}, {run['mode']}, {run['corner']}, {run['window'][0]} to {run['window'][1]} ns")
    nets = {net: sum(1 for row in bumps if row[3] == net) for net in RAILS}
    print(f"handoff: {len(rows)} power rows in {args.power_table}, {len(bumps)} bumps "
          f"({', '.join(f'{count} {net}' for net, count in nets.items())}) in {args.bump_table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
