#!/usr/bin/env python3
import argparse
import os
import sys

import timing_session


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the hierarchy.")
    timing_session.add_design_arguments(parser)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    args = parser.parse_args()
    modes = [item.split("=", 1) for item in args.mode]
    corners = args.corner or ["SS", "TT", "FF"]

    missing = timing_session.missing_inputs(args, [sdc for _, sdc in modes])
    if missing:
        print(f"flat_timing: FAIL missing input {' '.join(missing)}")
        return 1

    # SESSIONS
    problems = []
    worst = {"setup_ps": (float("inf"), ""), "hold_ps": (float("inf"), "")}
    print(f"{'mode':6} {'corner':6} {'setup ps':>10} {'hold ps':>10} {'setup TNS':>12} {'hold TNS':>12}  parasitics")
    for mode, sdc in modes:
        for corner in corners:
            results, log = timing_session.run(args, mode, sdc, corner)
            where = f"{mode} {corner}"
            try:
                figures = {key: float(results[key]) for key in
                           ("setup_ps", "hold_ps", "setup_tns_ps", "hold_tns_ps")}
            except (KeyError, ValueError):
                print(f"{mode:6} {corner:6} session gave no slack (see {log})")
                problems.append(("session failed", where))
                continue
            print(f"{mode:6} {corner:6} {figures['setup_ps']:10.1f} {figures['hold_ps']:10.1f} "
                  f"{figures['setup_tns_ps']:12.1f} {figures['hold_tns_ps']:12.1f}  {results['parasitics']}")
            if results["parasitics"] != "extracted":
                problems.append((f"parasitics {results['parasitics'].split(':')[0]}", where))
            for key in worst:
                if figures[key] < worst[key][0]:
                    worst[key] = (figures[key], where)

    # VERDICT
    figure = ", ".join(f"worst {key[:-3]} {value:.1f} ps ({where})" for key, (value, where) in worst.items()
                       if where)
    for key, (value, where) in worst.items():
        if where and value < 0:
            problems.append((f"{key[:-3]} fails", where))
    if problems:
        kinds = {}
        for kind, where in problems:
            kinds.setdefault(kind, []).append(where)
        shown = "; ".join(f"{kind} ({', '.join(wheres)})" for kind, wheres in kinds.items())
        print(f"flat_timing: FAIL {shown}; {figure or 'no figures'}")
        return 1
    print(f"flat_timing: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
