#!/usr/bin/env python3
import argparse
import glob
import os
import shlex
import shutil
import subprocess
import sys


def header(path):
    fields = {"run": []}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            key, _, value = line[1:].partition(":")
            if not value:
                continue
            if key.strip() == "run":
                fields["run"].append(value.strip())
            else:
                fields[key.strip()] = value.strip()
    return fields


def run_bench(command, log):
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    if lines:
        return "caught", lines[0][len("BENCH FAIL "):][:300]
    if "BENCH PASS" in text:
        return "survived", log
    return "no verdict", log


def main():
    parser = argparse.ArgumentParser(description="Bench runs against mutated copies of the RTL.")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--period", default="1.111")
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", default="tb/files.f", help="file list of the bench")
    parser.add_argument("--sources", default=".", help="folder that holds the listed rtl/ and tb/ files")
    parser.add_argument("--recipes", default="tests/cases/mutants")
    parser.add_argument("--label", help="print one line a recipe, starting with this word")
    parser.add_argument("names", nargs="*", help="recipes in the recipe folder, default all")
    args = parser.parse_args()

    recipes = sorted(glob.glob(os.path.join(args.recipes, "*.sed")))
    if args.names:
        recipes = [r for r in recipes if os.path.basename(r)[:-4] in args.names]
    if not recipes:
        print("bench_mutants: FAIL no recipe found")
        return 1

    # Listed files that the source folder lacks (the macro models) come from the project.
    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    located = {}
    for source in sources:
        copy = os.path.join(args.sources, source)
        located[source] = os.path.abspath(copy if os.path.exists(copy) else source)

    failures = 0
    for recipe in recipes:
        name = os.path.basename(recipe)[:-4]
        fields = header(recipe)
        target = fields.get("file")
        runs = fields["run"]
        if not target or not runs or target not in sources:
            print(f"{name}: FAIL recipe names no listed file or no run")
            failures += 1
            continue

        # MUTATED COPY
        folder = os.path.abspath(os.path.join(args.out, name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.dirname(os.path.join(folder, target)), exist_ok=True)
        mutated = os.path.join(folder, target)
        result = subprocess.run(["sed", "-f", recipe, located[target]], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"{name}: FAIL sed: {result.stderr.strip()}")
            failures += 1
            continue
        with open(located[target]) as handle:
            if handle.read() == result.stdout:
                print(f"{name}: FAIL the recipe changes nothing in {target}")
                failures += 1
                continue
        with open(mutated, "w") as handle:
            handle.write(result.stdout)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            for source in sources:
                handle.write((mutated if source == target else located[source]) + "\n")

        # RUNS
        # Every named run is made; the copy is caught when one of them fails.
        command = args.simulator.replace("{files}", file_list).replace("{top}", "svot_cluster_tb")
        results = []
        for run in runs:
            log_name = "run.log" if len(runs) == 1 else run.replace("+", "").replace("=", "_").replace(" ", ",") + ".log"
            log = os.path.join(folder, log_name)
            verdict, detail = run_bench(shlex.split(command) + run.split() + [f"+period_ns={args.period}"], log)
            results.append((run, verdict, detail))
            if not args.label:
                if verdict == "caught":
                    print(f"{name} {run}: caught, {detail}")
                else:
                    print(f"{name} {run}: FAIL {verdict} ({detail})")
        # A recipe that names the failure it must cause ("# says: TEXT") is caught only
        # by a failure whose line holds that text.
        says = fields.get("says")
        if says:
            for index, (run, verdict, detail) in enumerate(results):
                if verdict == "caught" and says not in detail:
                    results[index] = (run, "caught for another reason", detail)
                    if not args.label:
                        print(f"{name} {run}: FAIL caught for another reason, not '{says}'")
        caught = [run.replace("+", "") for run, verdict, _ in results if verdict == "caught"]
        unsure = [detail for _, verdict, detail in results if verdict == "no verdict"]
        other = [detail for _, verdict, detail in results if verdict == "caught for another reason"]
        unsure += other
        if args.label:
            if caught and not unsure:
                print(f"{args.label} {name}: FAIL as expected ({', '.join(caught)})")
            elif other:
                print(f"{args.label} {name}: failed for another reason than '{says}' ({'; '.join(other)})")
            elif unsure:
                print(f"{args.label} {name}: no verdict ({', '.join(unsure)})")
            else:
                print(f"{args.label} {name}: PASS, so the bench misses it ({folder})")
        if not caught or unsure:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
