#!/usr/bin/env python3
import re
import sys

GATE = re.compile(
    r"clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*clk\s*\)\s*,\s*\.enable\s*\(([^()]*)\)\s*,\s*"
    r"\.test_enable\s*\(([^()]*)\)\s*,\s*\.gated_clk\s*\(\s*(\w+)\s*\)\s*\);")


# Each clock_gate instance becomes <gated_clk>_enable = enable || test_enable, and the one
# register block on its gated clock loads on clk with that enable, which is what the gate's
# latch passes to the rising edge. Both copies of a proof get the same model.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_to_enable.py IN.sv OUT.sv")
    text = open(sys.argv[1]).read()
    gated = []

    def replace(match):
        enable, test_enable, clock = match.group(2).strip(), match.group(3).strip(), match.group(4)
        gated.append(clock)
        return f"logic {clock}_enable;\n  assign {clock}_enable = ({enable}) || ({test_enable});"

    text = GATE.sub(replace, text)
    if not gated:
        sys.exit(f"{sys.argv[1]}: no clock gate found")
    for clock in gated:
        text, count = re.subn(r"always_ff\s*@\(\s*posedge\s+%s\s*\)\s*begin" % clock,
                              f"always_ff @(posedge clk) if ({clock}_enable) begin", text)
        if count != 1:
            sys.exit(f"{sys.argv[1]}: gated clock {clock} drives {count} register blocks, not 1")
    if re.search(r"\bclock_gate\b", text):
        sys.exit(f"{sys.argv[1]}: a clock gate is left")
    if re.search(r"posedge\s+(?!clk\b)\w+", text):
        sys.exit(f"{sys.argv[1]}: a register block on another clock is left")
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"{sys.argv[1]}: {len(gated)} clock gates taken as enables")


if __name__ == "__main__":
    main()
