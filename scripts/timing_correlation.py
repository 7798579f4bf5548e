#!/usr/bin/env python3
"""Tables of the router's timing of the routed top beside a sign-off run's."""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CLOCK_NET = re.compile(r"^(clk|clock_(trunk|branch|column)_\w+_out)$")
CHECKS = (("setup", "max", "SS", "slow"), ("hold", "min", "FF", "fast"))


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:2].startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = {"cap": float(total) * 1000.0, "res": 0.0}
                nets[names.get(key, key).replace("\\", "")] = net
                section = None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"] += float(fields[3])
    return nets


def read_router(paths):
    """Slacks, arrivals and references that the router's session wrote, in ps."""
    slacks = {}
    arrivals = {}
    references = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack":
                _, mode, side, end, start, slack = fields
                key = (mode, side, end)
                if key not in slacks or float(slack) < slacks[key][0]:
                    slacks[key] = (float(slack), start)
            elif fields[0] == "arrival":
                _, mode, pin, corner, early, late = fields
                arrivals[(mode, pin, corner)] = (float(early), float(late))
            elif fields[0] == "reference":
                _, mode, clock, pin, corner, early, late = fields
                references[(mode, clock, corner)] = (pin, (float(early) + float(late)) / 2)
    return slacks, arrivals, references


def read_signoff_facts(run, mode, corner):
    """Every endpoint's slack and the port budget references of one sign-off session, in ps."""
    slacks = {}
    references = {}
    path = run / "timing" / mode / corner / "sta.tsv"
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            side, end, start = fields[1], fields[5], fields[6]
            slack = float(fields[4]) * 1000.0
            if (side, end) not in slacks or slack < slacks[(side, end)][0]:
                slacks[(side, end)] = (slack, start)
        elif fields[0] == "reference" and len(fields) == 4 and re.match(r"^-?[\d.]+$", fields[3]):
            references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
    return slacks, references


def read_signoff_report(path):
    """Endpoint pins and slacks (ps) of the paths that a sign-off report lists."""
    listed = {}
    pin = None
    end = None
    for line in path.read_text().splitlines():
        if "data arrival time" in line and end is None:
            end = pin
        match = re.match(r"^\s+(?:[-\d.]+\s+){2,5}[\^v] (\S+) \(", line)
        if match:
            pin = match.group(1)
        match = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
        if match and end is not None:
            slack = float(match.group(1)) * 1000.0
            listed[end] = min(slack, listed.get(end, slack))
            end = None
        if line.startswith("Startpoint"):
            end = None
    return listed


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def literal(name):
    return f"``{name}``"


def spread(values):
    if not values:
        return "no endpoint in common"
    mean = statistics.fmean(values)
    worst = min(values)
    return f"mean {mean:+.1f} ps, lowest {worst:+.1f} ps, highest {max(values):+.1f} ps over {len(values)} endpoints"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", nargs="+", required=True, help="files of the router's correlation session")
    parser.add_argument("--router-spef", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the top's folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--layout", default="the routed top", help="name of the layout, for the text")
    parser.add_argument("--run", default=None, help="name of the sign-off run, for the text")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    run_name = args.run or str(args.signoff)

    out = []
    out.append(f"Timing of {args.layout} in the router's session (both corners, SDC read after the "
               f"extracted wires) against sign-off run {run_name}. Differences are the router's figure "
               f"less sign-off's.\n")

    # NET PARASITICS
    router_nets = read_spef(args.router_spef)
    signoff_nets = read_spef(args.signoff / "parasitics" / "SS.spef")
    rows = []
    for name in sorted(name for name in signoff_nets if CLOCK_NET.match(name)):
        ours = router_nets.get(name)
        theirs = signoff_nets[name]
        if ours is None:
            rows.append([literal(name), "not in the router's SPEF", number(theirs["cap"], 2), "",
                         "", number(theirs["res"], 1), ""])
            continue
        rows.append([literal(name), number(ours["cap"], 2), number(theirs["cap"], 2),
                     f"{100 * (ours['cap'] - theirs['cap']) / theirs['cap']:+.1f}",
                     number(ours["res"], 1), number(theirs["res"], 1),
                     f"{100 * (ours['res'] - theirs['res']) / theirs['res']:+.1f}" if theirs["res"] else ""])
    signal = [name for name in signoff_nets if name in router_nets and not CLOCK_NET.match(name)]
    cap_errors = [100 * (router_nets[name]["cap"] - signoff_nets[name]["cap"]) / signoff_nets[name]["cap"]
                  for name in signal if signoff_nets[name]["cap"] > 0.5]
    ours_cap = sum(router_nets[name]["cap"] for name in signal)
    theirs_cap = sum(signoff_nets[name]["cap"] for name in signal)
    ours_res = sum(router_nets[name]["res"] for name in signal)
    theirs_res = sum(signoff_nets[name]["res"] for name in signal)
    rows.append([f"other nets ({len(signal)})", number(ours_cap, 0), number(theirs_cap, 0),
                 f"{100 * (ours_cap - theirs_cap) / theirs_cap:+.2f}", number(ours_res, 0),
                 number(theirs_res, 0), f"{100 * (ours_res - theirs_res) / theirs_res:+.2f}"])
    out.append("Clock nets\n----------\n")
    out.append(f"Capacitance and resistance of the clock trunk, branch and column nets, from the router's SPEF "
               f"and sign-off's SS parasitics. The last row sums every other net that both files hold; per net, "
               f"the root mean square of the capacitance difference is "
               f"{math.sqrt(statistics.fmean(e * e for e in cap_errors)) if cap_errors else 0:.2f}% over the "
               f"{len(cap_errors)} nets above 0.5 fF.\n")
    out.append(table("Clock net parasitics", ["Net", "Router C (fF)", "Sign-off C (fF)", "Difference (%)",
                                              "Router R (ohm)", "Sign-off R (ohm)", "Difference (%)"], rows))

    # CLOCK ARRIVALS
    router_slacks, router_arrivals, router_references = read_router(args.router)
    out.append("Clock arrivals\n--------------\n")
    out.append("Rising arrival in the router at the tree's buffers, the column taps and the partition clock pins in "
               "functional mode: late at SS and early at FF, in ps. Sign-off's tables give no arrival at these pins, "
               "so they stand alone here; the nets' parasitics above are sign-off's figures beside the router's.\n")
    rows = []
    mode = args.modes[0]
    pins = sorted({pin for (each, pin, corner) in router_arrivals if each == mode},
                  key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)])
    for pin in pins:
        rows.append([literal(pin), number(router_arrivals.get((mode, pin, "slow"), (None, None))[1]),
                     number(router_arrivals.get((mode, pin, "fast"), (None, None))[0])])
    out.append(table("Clock arrivals in the router (ps)", ["Pin", "SS late", "FF early"], rows))

    # PORT BUDGET REFERENCES
    out.append("Port budget references\n----------------------\n")
    out.append("The register that the port budgets count from and its arrival midway between early and late, in ps. "
               "The router picks one register for both corners, sign-off one in each session.\n")
    rows = []
    facts = {}
    for mode in args.modes:
        for check, side, corner, router_corner in CHECKS:
            facts[(mode, corner)] = read_signoff_facts(args.signoff, mode, corner)
            for clock, (pin, arrival) in sorted(facts[(mode, corner)][1].items()):
                ours = router_references.get((mode, clock, router_corner))
                rows.append([mode, clock, corner, literal(ours[0]) if ours else "none", number(ours[1] if ours else None),
                             literal(pin), number(arrival),
                             number(ours[1] - arrival if ours else None)])
    out.append(table("Port budget references", ["Mode", "Clock", "Corner", "Router register", "Router (ps)",
                                                "Sign-off register", "Sign-off (ps)", "Difference"], rows))

    # PATHS
    out.append("Worst paths\n-----------\n")
    out.append(f"Setup at SS and hold at FF, by endpoint, in ps. The first table of each check holds every endpoint "
               f"that sign-off's path report lists and sign-off's {args.count} worst endpoints by its own record of "
               f"every endpoint (sta.tsv). The second holds the router's {args.count} worst, with sign-off's figure "
               f"from its report, else from that record.\n")
    summary = []
    for mode in args.modes:
        for check, side, corner, router_corner in CHECKS:
            signoff_slacks = facts[(mode, corner)][0]
            listed = read_signoff_report(args.signoff / "timing" / mode / corner / f"{check}.rpt")
            worst = sorted(((slack, end) for (each, end), (slack, _) in signoff_slacks.items() if each == side))
            chosen = {end for _, end in worst[:args.count]} | set(listed)
            rows = []
            for end in sorted(chosen, key=lambda end: signoff_slacks.get((side, end), (listed.get(end), ""))[0]):
                theirs, start = signoff_slacks.get((side, end), (listed.get(end), ""))
                ours = router_slacks.get((mode, side, end))
                source = "report" if end in listed else "record"
                rows.append([literal(end), literal(start) if start else "", number(theirs),
                             number(ours[0]) if ours else "not timed by the router",
                             number(ours[0] - theirs) if ours else "", source])
            out.append(table(f"{mode} {check} at {corner}: sign-off's endpoints",
                             ["Endpoint", "Startpoint", "Sign-off", "Router", "Difference", "Sign-off source"], rows))
            ours_worst = sorted((slack, end, start) for (each, each_side, end), (slack, start) in router_slacks.items()
                                if each == mode and each_side == side)[:args.count]
            rows = []
            for slack, end, start in ours_worst:
                if end in listed:
                    theirs, source = listed[end], "report"
                elif (side, end) in signoff_slacks:
                    theirs, source = signoff_slacks[(side, end)][0], "record, not in the report"
                else:
                    theirs, source = None, "not listed by sign-off"
                rows.append([literal(end), literal(start), number(slack), number(theirs),
                             number(slack - theirs) if theirs is not None else "", source])
            out.append(table(f"{mode} {check} at {corner}: the router's {args.count} worst",
                             ["Endpoint", "Startpoint", "Router", "Sign-off", "Difference", "Sign-off source"], rows))
            common = [router_slacks[(mode, side, end)][0] - slack for (each, end), (slack, _) in signoff_slacks.items()
                      if each == side and (mode, side, end) in router_slacks]
            near = [router_slacks[(mode, side, end)][0] - slack for (each, end), (slack, _) in signoff_slacks.items()
                    if each == side and (mode, side, end) in router_slacks and slack < worst[0][0] + 50]
            ports = [router_slacks[(mode, side, end)][0] - slack for (each, end), (slack, start) in signoff_slacks.items()
                     if each == side and (mode, side, end) in router_slacks and "/" not in start]
            summary.append([mode, f"{check} at {corner}", number(worst[0][0]), number(ours_worst[0][0]),
                            spread(common), spread(near), spread(ports)])
    out.append("Summary\n-------\n")
    out.append("The router's slack less sign-off's at every endpoint that both time, at those within 50 ps of "
               "sign-off's worst, and at those whose path starts at an input port.\n")
    out.append(table("Slack differences", ["Mode", "Check", "Sign-off worst", "Router worst", "All endpoints",
                                           "Within 50 ps of the worst", "From input ports"], summary))

    text = "\n".join(out)
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
