#!/usr/bin/env python3
"""Chain list after a metal change: a spare flop whose QN now feeds a member's SI joins the
chain just ahead of that member."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the release's chain list")
    parser.add_argument("--connections", required=True, help="the change's connection list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drivers, scan_inputs = {}, []
    for number, line in enumerate(open(args.connections), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "tap":
            continue
        if fields[0] != "pin" or len(fields) != 4:
            print(f"eco_chain_list: FAIL {args.connections}:{number}: cannot read '{line.strip()}'")
            return 1
        _, instance, pin, net = fields
        if pin == "QN" and instance.startswith("spare_"):
            drivers[net] = instance
        elif pin == "SI":
            scan_inputs.append((instance, net))

    inserts = {}
    for member, net in scan_inputs:
        if net not in drivers:
            print(f"eco_chain_list: FAIL {member}/SI moves to {net}, which no spare flop of the list drives")
            return 1
        inserts[member] = drivers[net]

    lines = open(args.chains).read().splitlines()
    out, header_index, done = [], None, set()
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "chain":
            header_index = len(out)
        elif fields and fields[0] == "kept":
            header_index = None
        elif header_index is not None and line.startswith("  ") and fields[0] in inserts:
            out.append(f"  {inserts[fields[0]]}")
            header = out[header_index].split()
            header[5] = str(int(header[5]) + 1)
            out[header_index] = " ".join(header)
            done.add(fields[0])
        out.append(line)
    missing = sorted(set(inserts) - done)
    if missing:
        print(f"eco_chain_list: FAIL no chain holds {', '.join(missing)}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for member, spare in sorted(inserts.items()):
        print(f"eco_chain_list: {spare} joins the chain ahead of {member}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
