#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")


def main():
    parser = argparse.ArgumentParser(description="Four-state run from an all-X start through a reset.")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--design", help="design description whose files are simulated")
    parser.add_argument("--netlist", help="gate netlist simulated instead of the RTL")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = os.path.basename(args.out.rstrip("/"))

    # FILES
    sources = []
    try:
        if args.design:
            with open(args.design) as handle:
                sources += json.load(handle)["files"]
        if args.netlist:
            os.makedirs(args.out, exist_ok=True)
            # The kit ships RVT models alone, so the other thresholds are mapped onto them.
            copy = os.path.join(args.out, "netlist.v")
            with open(args.netlist) as source, open(copy, "w") as target:
                target.write(THRESHOLD.sub("_ASAP7_75t_R", source.read()))
            sources.append(copy)
    except (OSError, KeyError, ValueError) as error:
        print(f"x_after_reset: FAIL cannot read the design ({error})")
        return 1
    missing = [path for path in args.models + sources + [args.bench] if not os.path.isfile(path)]
    if not sources or missing:
        print(f"x_after_reset: FAIL missing input {' '.join(missing) or 'design or netlist'}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        for path in args.models + sources + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # SIMULATION
    command = [part.format(files=files, top=args.top) for part in shlex.split(args.simulator)]
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.startswith("XCHECK")]
    unknown = [line[len("XCHECK "):] for line in lines if " is " in line]
    summary = next((line for line in lines if line.startswith("XCHECK checked")), None)
    passed = "XCHECK PASS" in lines

    # VERDICT
    for line in unknown:
        print(line)
    if summary is None:
        print(f"x_after_reset: FAIL {name}: the run gave no result (status {status}, see {log_path})")
        return 1
    figure = summary[len("XCHECK checked "):]
    if status != 0 or not passed:
        print(f"x_after_reset: FAIL {name}: {figure}")
        return 1
    print(f"x_after_reset: PASS {name}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
