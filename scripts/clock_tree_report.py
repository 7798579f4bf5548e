#!/usr/bin/env python3
import argparse
import os
import re
import sys

import timing_session


class DumpError(Exception):
    pass


def read_sinks(path, clock):
    """Arrivals in ps at the clock's register and macro pins, at each block's clock pin, and
    at the first cells behind the clock port."""
    sinks, block_pins, source = {}, {}, None
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "sink" and len(fields) == 4:
                if fields[1] == clock:
                    sinks[fields[2]] = float(fields[3])
            elif fields[0] == "block_pin" and len(fields) == 4:
                block_pins[fields[1]] = float(fields[3])
            elif fields[0] == "source" and len(fields) == 4:
                if fields[1] == clock:
                    source = float(fields[3])
            else:
                raise ValueError
        except ValueError:
            raise DumpError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not sinks or source is None:
        raise DumpError(f"{path}: no {'sink' if source is not None else 'source'} of clock {clock}")
    if any(abs(value) > 1e6 for value in list(sinks.values()) + list(block_pins.values())):
        raise DumpError(f"{path}: a sink has no arrival")
    return sinks, block_pins, source


# WIRES
def net_lengths(path, pattern):
    """Routed wire length in um of each net of a DEF whose name matches, from its paths' points."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not nets:
        raise DumpError(f"{path}: no UNITS or NETS section")
    wanted = re.compile(pattern)
    lengths = {}
    for record in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head or not wanted.fullmatch(head.group(1).replace("\\", "")):
            continue
        total = 0
        for path_text in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", record)[1:]:
            point = None
            for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text.split("RECT")[0]):
                x = point[0] if x_text == "*" else int(x_text)
                y = point[1] if y_text == "*" else int(y_text)
                if point is not None:
                    total += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
        lengths[head.group(1).replace("\\", "")] = total / int(units.group(1))
    return lengths


def wire_growth(before, after, pattern, limit_pct):
    """Lines of a table and the faults of nets that grew by more than the limit."""
    first, last = net_lengths(before, pattern), net_lengths(after, pattern)
    if not first:
        raise DumpError(f"{before}: no net matches {pattern}")
    lines, faults = [f"{'net':32} {'tree um':>9} {'final um':>9} {'growth':>7}"], []
    for name in sorted(first):
        if name not in last:
            faults.append(f"{name} is not in {after}")
            continue
        if first[name] <= 0:
            faults.append(f"{name} has no wire in {before}")
            continue
        growth = 100.0 * (last[name] - first[name]) / first[name]
        lines.append(f"{name:32} {first[name]:9.2f} {last[name]:9.2f} {growth:6.1f}%")
        if growth > limit_pct:
            faults.append(f"{name} grew by {growth:.1f}% ({first[name]:.2f} to {last[name]:.2f} um)")
    return lines, faults


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at every corner.")
    timing_session.add_design_arguments(parser)
    parser.add_argument("--sdc")
    parser.add_argument("--sinks", action="append", default=[],
                        help="CORNER=FILE, an earlier dump read instead of timing the design")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--block-skew-ps", type=float, required=True)
    parser.add_argument("--cluster-skew-ps", type=float)
    parser.add_argument("--block-pins-ps", type=float)
    parser.add_argument("--wires", nargs=2, metavar=("TREE_DEF", "FINAL_DEF"),
                        help="the designed nets' wire at the clock tree's own route and in the final layout")
    parser.add_argument("--wire-nets", default=r"clk|clock_(trunk|branch|column)_\S+_out")
    parser.add_argument("--wire-growth-pct", type=float, default=10.0)
    args = parser.parse_args()

    # DESIGNED NETS
    # Each net of the designed tree keeps the wire of its own route step; a later route
    # that takes it round a crowded stretch moves the partitions' clock pins apart.
    wire_faults = []
    if args.wires:
        try:
            lines, wire_faults = wire_growth(*args.wires, args.wire_nets, args.wire_growth_pct)
        except DumpError as error:
            print(f"clock_tree: FAIL {error}")
            return 1
        print("\n".join(lines))
        print(f"{len(lines) - 1} designed nets, longest growth allowed {args.wire_growth_pct:g}%")

    # DUMPS
    dumps = [item.split("=", 1) for item in args.sinks]
    notes = []
    if not dumps:
        missing = timing_session.missing_inputs(args, [args.sdc] if args.sdc else [])
        if missing or not args.sdc:
            print(f"clock_tree: FAIL missing input {' '.join(missing) or 'SDC'}")
            return 1
        for corner in args.corner or ["SS", "TT", "FF"]:
            path = os.path.join(args.out, f"sinks_{corner}.txt")
            if os.path.exists(path):
                os.remove(path)
            results, log = timing_session.run(args, "func", args.sdc, corner, sinks=path)
            if not os.path.exists(path):
                print(f"clock_tree: FAIL the session at {corner} wrote no arrivals (see {log})")
                return 1
            parasitics = results.get("parasitics", "unknown").split(":")[0]
            if parasitics not in ("extracted", "estimated"):
                print(f"clock_tree: FAIL parasitics {parasitics} at {corner}")
                return 1
            if parasitics == "estimated":
                notes.append("parasitics estimated from placement")
            dumps.append((corner, path))

    # FIGURES
    worst = {}
    print(f"{'corner':6} {'sinks':>7} {'insertion':>10} {'skew':>8} {'block skew':>11} {'block pins':>11}  (ps)")
    for corner, path in dumps:
        try:
            sinks, block_pins, source = read_sinks(path, args.clock)
        except DumpError as error:
            print(f"clock_tree: FAIL {error}")
            return 1
        groups = {}
        for pin, arrival in sinks.items():
            block = pin.split("/")[0] if "/" in pin and pin.split("/")[0] in block_pins else "top"
            groups.setdefault(block, []).append(arrival)
        if block_pins:
            blocks = {name: values for name, values in groups.items() if name != "top"}
            missing = sorted(set(block_pins) - set(blocks))
            if missing:
                print(f"clock_tree: FAIL {path}: no sinks in {', '.join(missing)}")
                return 1
        else:
            blocks = groups
        # Skew is the spread of the latest arrivals at one corner.
        figures = {
            "insertion": max(sinks.values()) - source,
            "skew": spread(list(sinks.values())),
            "block skew": max(spread(values) for values in blocks.values()),
            "block pins": spread(list(block_pins.values())) if block_pins else None,
        }
        limits = {"insertion": args.insertion_ps, "block skew": args.block_skew_ps}
        if block_pins:
            limits.update({"skew": args.cluster_skew_ps, "block pins": args.block_pins_ps})
        shown = " ".join(f"{figures[key]:{width}.1f}" if figures[key] is not None else f"{'-':>{width}}"
                         for key, width in (("insertion", 10), ("skew", 8), ("block skew", 11), ("block pins", 11)))
        print(f"{corner:6} {len(sinks):7d} {shown}")
        for key, limit in limits.items():
            if limit is None:
                print(f"clock_tree: FAIL no limit given for {key}")
                return 1
            if figures[key] > worst.get(key, (float("-inf"),))[0]:
                worst[key] = (figures[key], corner, limit)

    # VERDICT
    figure = ", ".join(f"{key} {value:.1f} ps ({corner})" for key, (value, corner, _) in worst.items())
    if notes:
        figure += f"; {'; '.join(dict.fromkeys(notes))}"
    failures = [f"{key} {value:.1f} ps at {corner} over {limit:g}"
                for key, (value, corner, limit) in worst.items() if value > limit] + wire_faults
    if failures:
        print(f"clock_tree: FAIL {'; '.join(failures)}")
        return 1
    print(f"clock_tree: PASS worst {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
