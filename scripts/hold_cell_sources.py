#!/usr/bin/env python3
"""Where the hold cells of a routed top go: a report, not a check.

Reads a DEF, takes every instance whose name starts with the hold repair's
prefix, follows each chain of such cells back to the pin that drives it and
forward to the pins that it feeds, and counts both by kind of pin.

    python3 scripts/hold_cell_sources.py build/cluster/final.def [--prefix hold] \
        [--stage route=build/cluster/route.def --stage eco_func=build/cluster/eco_func.def]

With --stage, each cell counts under the first stage whose DEF holds it, and under the kind
of pin that its chain ends at; cells in none of them count under "final".
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}


def read_def(path):
    text = open(path).read()
    comps = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not comps or not nets:
        sys.exit(f"hold_cell_sources: {path} has no COMPONENTS or NETS section")
    master = {m.group(1): m.group(2) for m in re.finditer(r"-\s+(\S+)\s+(\S+)", comps.group(1))}
    driver, net_of, loads = {}, collections.defaultdict(dict), collections.defaultdict(list)
    for record in nets.group(1).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        head = record.split("+")[0]
        name = head.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net_of[inst][pin] = name
            if inst == "PIN":
                driver.setdefault(name, ("PORT", pin))
            elif inst in master and pin in OUTPUT_PINS:
                driver[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
        # a pin of a hardened block that nothing else drives
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if name not in driver and inst in master and "ASAP7" not in master[inst]:
                driver[name] = (inst, pin)
    return master, driver, net_of, loads


def kind(master, inst, pin):
    cell = master.get(inst, "")
    if not cell:
        return "port"
    if "DFF" in cell or "SDF" in cell:
        return f"{pin} of a flop"
    if "ASAP7" not in cell:
        return "hardened block pin"
    return f"{pin} of {re.sub(r'x[0-9p]+_ASAP7.*', '', cell)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF, earliest first")
    args = parser.parse_args()
    master, driver, net_of, loads = read_def(args.def_file)
    hold = [inst for inst in master if inst.startswith(args.prefix)]
    if not hold:
        sys.exit(f"hold_cell_sources: no instance named {args.prefix}* in {args.def_file}")
    sources, sinks = collections.Counter(), collections.Counter()
    for inst in hold:
        current = inst
        while True:
            source = driver.get(net_of[current].get("A"))
            if source is None:
                sources["undriven"] += 1
                break
            if source[0].startswith(args.prefix):
                current = source[0]
                continue
            sources["port" if source[0] == "PORT" else kind(master, *source)] += 1
            break
        for load, pin in loads.get(net_of[inst].get("Y"), []):
            if not load.startswith(args.prefix):
                sinks["port" if load == "PIN" else kind(master, load, pin)] += 1
    print(f"{len(hold)} cells named {args.prefix}*")
    print("chains driven by:")
    for name, count in sources.most_common(8):
        print(f"  {count:6d}  {name}")
    print("chain ends feeding:")
    for name, count in sinks.most_common(8):
        print(f"  {count:6d}  {name}")

    # STAGES
    # A cell counts under the pin that its chain ends at, following hold cells forward.
    def chain_end(inst):
        seen = set()
        while inst not in seen:
            seen.add(inst)
            ends = loads.get(net_of[inst].get("Y"), [])
            onward = [load for load, _ in ends if load.startswith(args.prefix)]
            if onward:
                inst = onward[0]
                continue
            pins = sorted({"port" if load == "PIN" else pin if "DFF" in master.get(load, "")
                           or "SDF" in master.get(load, "") else "other" for load, pin in ends})
            return "/".join(pins) or "nothing"
        return "loop"

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"hold_cell_sources: cannot read {path}: {error.strerror}")
        comps = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
        if not comps:
            sys.exit(f"hold_cell_sources: {path} has no COMPONENTS section")
        stages.append((name, set(re.findall(r"^\s*-\s+(\S+)\s", comps.group(1), re.M))))
    if stages:
        table = collections.Counter()
        for inst in hold:
            stage = next((name for name, names in stages if inst in names), "final")
            table[(stage, chain_end(inst))] += 1
        ends = sorted({end for _, end in table})
        order = [name for name, _ in stages] + ["final"]
        print("cells by stage and chain end:")
        print(f"  {'stage':10}" + "".join(f"{end:>10}" for end in ends) + f"{'all':>8}")
        for stage in order:
            row = [table[(stage, end)] for end in ends]
            print(f"  {stage:10}" + "".join(f"{count:10d}" for count in row) + f"{sum(row):8d}")


if __name__ == "__main__":
    main()
