import os
import re
import shlex
import subprocess

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def add_design_arguments(parser):
    parser.add_argument("--top", help="top module, linked from the netlists")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--db", help="a layout database instead of netlists")
    parser.add_argument("--spef", action="append", default=[],
                        help="INSTANCE=FILE, with top for the linked level and {corner} in FILE")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--timer", help="command with {script}")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True)


def missing_inputs(args, sdcs):
    paths = ([args.db] if args.db else args.netlist) + sdcs
    missing = [path for path in paths if not os.path.isfile(path)]
    if not args.db and not args.netlist:
        missing.append("netlist or database")
    if args.netlist and not args.top:
        missing.append("top module")
    if not args.timer:
        missing.append("timer command")
    return missing


def flat_sdc(sdc, stem):
    """A copy of the SDC whose port budgets count from the top's own registers.

    The budgets count from the mean clock arrival at the registers. At sign-off the blocks
    are macros, so that mean is over the top's registers alone; read flat, it would take in
    every register of every block. The copy calls flat_reference, which the session defines,
    in place of at_mean_arrival."""
    with open(sdc) as handle:
        text = handle.read()
    if "at_mean_arrival" not in text:
        return sdc
    copy = f"{stem}.sdc"
    with open(copy, "w") as handle:
        handle.write(re.sub(r"\[at_mean_arrival ", "[flat_reference ", text))
    return copy


def run(args, mode, sdc, corner, sinks=None):
    """One session at one mode and corner; returns its results and the log's path."""
    os.makedirs(args.out, exist_ok=True)
    stem = os.path.join(args.out, f"{mode}_{corner}")
    sdc = flat_sdc(sdc, stem)
    env = dict(os.environ)
    env.update({
        "TIMING_CORNER": corner,
        "TIMING_SDC": sdc,
        "TIMING_TOP": args.top or "",
        "TIMING_NETLISTS": " ".join(args.netlist),
        "TIMING_DB": args.db or "",
        "TIMING_SPEF": " ".join(entry.replace("{corner}", corner) for entry in args.spef),
        "TIMING_RESULT": f"{stem}.txt",
        "TIMING_SINKS": sinks or "",
        "TIMING_THREADS": str(args.threads),
    })
    if os.path.exists(f"{stem}.txt"):
        os.remove(f"{stem}.txt")
    command = [part.format(script=SCRIPT) for part in shlex.split(args.timer)]
    with open(f"{stem}.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    results = {}
    if os.path.exists(f"{stem}.txt"):
        with open(f"{stem}.txt") as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                results[key] = value
    return results, f"{stem}.log"
