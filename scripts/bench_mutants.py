#!/usr/bin/env python3
import argparse
import glob
import os
import shlex
import shutil
import subprocess
import sys


def header(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            key, _, value = line[1:].partition(":")
            if value:
                fields[key.strip()] = value.strip()
    return fields


def main():
    parser = argparse.ArgumentParser(description="Bench runs against mutated copies of the RTL.")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--period", default="1.111")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*", help="recipes in tests/cases/mutants, default all")
    args = parser.parse_args()

    recipes = sorted(glob.glob("tests/cases/mutants/*.sed"))
    if args.names:
        recipes = [r for r in recipes if os.path.basename(r)[:-4] in args.names]
    if not recipes:
        print("bench_mutants: FAIL no recipe found")
        return 1

    with open("tb/files.f") as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    failures = 0
    for recipe in recipes:
        name = os.path.basename(recipe)[:-4]
        fields = header(recipe)
        target = fields.get("file")
        run = fields.get("run")
        if not target or not run or target not in sources:
            print(f"{name}: FAIL recipe names no listed file or no run")
            failures += 1
            continue

        # MUTATED COPY
        folder = os.path.abspath(os.path.join(args.out, name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.dirname(os.path.join(folder, target)), exist_ok=True)
        mutated = os.path.join(folder, target)
        result = subprocess.run(["sed", "-f", recipe, target], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"{name}: FAIL sed: {result.stderr.strip()}")
            failures += 1
            continue
        with open(target) as handle:
            if handle.read() == result.stdout:
                print(f"{name}: FAIL the recipe changes nothing in {target}")
                failures += 1
                continue
        with open(mutated, "w") as handle:
            handle.write(result.stdout)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            for source in sources:
                handle.write((mutated if source == target else os.path.abspath(source)) + "\n")

        # RUN
        command = args.simulator.replace("{files}", file_list).replace("{top}", "svot_cluster_tb")
        command = shlex.split(command) + run.split() + [f"+period_ns={args.period}"]
        log = os.path.join(folder, "run.log")
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        lines = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
        if lines:
            print(f"{name} {run}: caught, {lines[0][len('BENCH FAIL '):][:160]}")
        elif "BENCH PASS" in text:
            print(f"{name} {run}: FAIL survived ({log})")
            failures += 1
        else:
            print(f"{name} {run}: FAIL no verdict ({log})")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
