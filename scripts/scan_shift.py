#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from verilog_netlist import NetlistError, port_bit, read_netlists, remap_pins

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^DLL")
AND_OR = re.compile(r"^AO22x")
LEGS = (("A1", "A2"), ("B1", "B2"))
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")


class ChainError(Exception):
    pass


# NETLIST VIEW
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise ChainError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.aliases = {}
        self.driven = {}
        self.roots = {}
        self.muxes = {}

    def alias(self, module, net):
        table = self.aliases.get(module.name)
        if table is None:
            table = {}
            for left, right in module.assigns:
                table.setdefault(right, []).append(left)
                table.setdefault(left, []).append(right)
            self.aliases[module.name] = table
        group, todo = {net}, [net]
        while todo:
            for other in table.get(todo.pop(), []):
                if other not in group:
                    group.add(other)
                    todo.append(other)
        return group

    def connections(self, module, net):
        table = self.loads.get(module.name)
        if table is None:
            table = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bit in pins.items():
                    table.setdefault(bit, []).append((instance, cell, pin))
            self.loads[module.name] = table
        result = []
        for bit in self.alias(module, net):
            result.extend(table.get(bit, []))
        return result

    def scan_output(self, module, net):
        outputs = set(module.bits("scan_out"))
        for bit in self.alias(module, net):
            if bit in outputs:
                return bit
        return None

    def next_stages(self, path, net):
        """Scan inputs, lockup latches, spare scan muxes and scan outputs reached from a net
        through buffers and inverters, each with the input pins reached."""
        found = {}
        todo = [(path, net, 0, 0)]
        seen = set()
        while todo:
            path, net, parity, depth = todo.pop()
            if (path, net) in seen or depth > 64:
                continue
            seen.add((path, net))
            module = self.module_at(path)
            for instance, cell, pin in self.connections(module, net):
                if cell in self.modules:
                    submodule = self.modules[cell]
                    bit = port_bit(submodule, pin)
                    if submodule.directions.get(bit.split("[")[0]) == "input":
                        todo.append((path + (instance,), bit, parity, depth + 1))
                    continue
                pins = module.instances[instance][1]
                if pin == "SI":
                    found[path + (instance,)] = ("flop", path, instance, parity, (pin,))
                elif pin == "D" and LATCH.match(cell) and "Q" in pins:
                    found[path + (instance,)] = ("lockup", path, instance, parity, (pin,))
                elif (AND_OR.match(cell) and any(pin in leg for leg in LEGS)
                      and self.spare_load(module, pins.get("Y"))):
                    reached = found.get(path + (instance,), (None,) * 4 + ((),))[4]
                    found[path + (instance,)] = ("mux", path, instance, parity, reached + (pin,))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                    todo.append((path, pins["Y"], parity ^ bool(INVERTER.match(cell)), depth + 1))
            port = self.scan_output(module, net)
            if port is not None:
                if path:
                    parent = self.module_at(path[:-1])
                    pins = remap_pins(parent, path[-1], module)
                    if port in pins:
                        todo.append((path[:-1], pins[port], parity, depth + 1))
                else:
                    found[("port", port)] = ("port", path, port, parity, ())
        return list(found.values())

    # SPARE SCAN MUX
    def spare_load(self, module, net):
        """The spare flop without scan input whose D a net reaches, if any."""
        if net is None:
            return None
        for instance, cell, pin in self.connections(module, net):
            if cell in self.modules or pin != "D" or not instance.startswith("spare_"):
                continue
            pins = module.instances[instance][1]
            if "CLK" in pins and "SI" not in pins and ("Q" in pins or "QN" in pins):
                return instance
        return None

    def net_key(self, path, net):
        """A net named where it stands highest in the hierarchy, so that two names of one
        net compare equal."""
        while True:
            module = self.module_at(path)
            group = self.alias(module, net)
            if path:
                pins = remap_pins(self.module_at(path[:-1]), path[-1], module)
                port = next((bit for bit in sorted(group) if bit in pins), None)
                if port is not None:
                    path, net = path[:-1], pins[port]
                    continue
            return path, min(group)

    def inverter_of(self, module, net):
        """The inverter that drives a net and the net at its input, if an inverter does."""
        for instance, cell, pin in self.connections(module, net):
            if pin == "Y" and cell not in self.modules and INVERTER.match(cell):
                return instance, module.instances[instance][1].get("A")
        return None

    def scan_enable(self, stage):
        if stage is None:
            return None
        pins = self.module_at(stage[:-1]).instances[stage[-1]][1]
        return self.net_key(stage[:-1], pins["SE"]) if "SE" in pins else None

    def gated_pins(self, path, mux, reached, enables):
        """The pins of a mux, among those reached, whose partner in the leg is one of the
        scan enables."""
        pins = self.module_at(path).instances[mux][1]
        result = []
        for pin in reached:
            leg = next(leg for leg in LEGS if pin in leg)
            partner = leg[1 - leg.index(pin)]
            if partner in pins and self.net_key(path, pins[partner]) in enables:
                result.append(pin)
        return result

    def check_mux(self, hop, path, mux, reached, before, after):
        """The spare flop that a spare scan mux feeds. Exactly this is accepted: an AO22
        whose output drives only the spare flop's D, one leg the hop's scan enable and the
        scan data, the other an inverter of that scan enable and the functional term."""
        module = self.module_at(path)
        pins = module.instances[mux][1]
        label = lambda key: ".".join(key[0] + (key[1],))
        missing = [pin for leg in LEGS for pin in leg + ("Y",) if pin not in pins]
        if missing:
            raise ChainError(f"{hop}: spare mux {mux} has nothing on {', '.join(missing)}")

        # OUTPUT
        spare = self.spare_load(module, pins["Y"])
        others = [f"{instance}.{pin}" for instance, _, pin in self.connections(module, pins["Y"])
                  if instance != mux and (instance, pin) != (spare, "D")]
        others += [bit for bit in sorted(self.alias(module, pins["Y"])) if bit.split("[")[0] in module.directions]
        if others:
            raise ChainError(f"{hop}: spare mux {mux} drives {others[0]} besides {spare}.D")

        # SCAN ENABLE OF THE HOP
        enables = {key for key in (self.scan_enable(before), self.scan_enable(after)) if key}
        if not enables:
            raise ChainError(f"{hop}: neither member has a scan enable to hold spare mux {mux} to")
        names = " or ".join(sorted(label(key) for key in enables))

        # LEGS
        # The scan data may reach the functional leg as well, through the member's own
        # logic; the pin that the scan enable gates is then the scan data's.
        gated = self.gated_pins(path, mux, reached, enables)
        if len(reached) > 1 and len(gated) != 1:
            raise ChainError(f"{hop}: the scan data reaches spare mux {mux} on {' and '.join(sorted(reached))}")
        data = gated[0] if len(reached) > 1 else reached[0]
        leg = next(leg for leg in LEGS if data in leg)
        partner = leg[1 - leg.index(data)]
        function = next(other for other in LEGS if other is not leg)
        gate = self.net_key(path, pins[partner])
        if gate not in enables:
            inverter = self.inverter_of(module, pins[partner])
            if (inverter and inverter[1] and self.net_key(path, inverter[1]) in enables
                    and any(self.net_key(path, pins[pin]) in enables for pin in function)):
                raise ChainError(f"{hop}: spare mux {mux} has its legs swapped, the scan data on {data} "
                                 f"is gated by the inverted scan enable on {partner}")
            raise ChainError(f"{hop}: spare mux {mux} gates the scan data on {data} with {label(gate)}, "
                             f"not the hop's scan enable {names}")
        inverters = [(pin, self.inverter_of(module, pins[pin])) for pin in function]
        inverters = [(pin, found) for pin, found in inverters if found]
        if not inverters:
            raise ChainError(f"{hop}: spare mux {mux} has no inverted scan enable on {' or '.join(function)}")
        if not any(source and self.net_key(path, source) == gate for _, (_, source) in inverters):
            pin, (inverter, source) = inverters[0]
            taken = label(self.net_key(path, source)) if source else "nothing"
            raise ChainError(f"{hop}: inverter {inverter} on {mux}.{pin} takes {taken}, "
                             f"not the scan enable {label(gate)}")
        return spare, label(gate)

    def drivers(self, module):
        """Nets driven by a buffer, an inverter, a clock gate or a submodule's output."""
        table = self.driven.get(module.name)
        if table is None:
            table = {}
            for instance, (cell, pins) in module.instances.items():
                if cell in self.modules:
                    submodule = self.modules[cell]
                    for port, bit in remap_pins(module, instance, submodule).items():
                        if submodule.directions.get(port.split("[")[0]) == "output":
                            table[bit] = ("block", instance, port)
                elif CLOCK_GATE.match(cell) and "GCLK" in pins:
                    table[pins["GCLK"]] = ("gate", instance, "CLK")
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                    table[pins["Y"]] = ("inverter" if INVERTER.match(cell) else "buffer", instance, "A")
            self.driven[module.name] = table
        return table

    def clock_root(self, path, net):
        """The top-level clock port behind a net, through buffers, clock gates and blocks."""
        key = (path, net)
        if key not in self.roots:
            self.roots[key] = self.walk_clock(path, net)
        return self.roots[key]

    def walk_clock(self, path, net):
        inverted = False
        for _ in range(256):
            module = self.module_at(path)
            group = self.alias(module, net)
            port = next((bit for bit in group
                         if module.directions.get(bit.split("[")[0]) == "input"), None)
            if port is not None:
                if not path:
                    return f"inverted {port}" if inverted else port
                pins = remap_pins(self.module_at(path[:-1]), path[-1], module)
                if port not in pins:
                    return None
                path, net = path[:-1], pins[port]
                continue
            table = self.drivers(module)
            driver = next((table[bit] for bit in group if bit in table), None)
            if driver is None:
                return None
            kind, instance, pin = driver
            if kind == "block":
                path, net = path + (instance,), pin
                continue
            inverted ^= kind == "inverter"
            net = module.instances[instance][1].get(pin)
            if net is None:
                return None
        return None

    def flop_clock(self, flop):
        pins = self.module_at(flop[:-1]).instances[flop[-1]][1]
        return self.clock_root(flop[:-1], pins["CLK"]) if "CLK" in pins else None

    def registers(self, path=()):
        """Every register in the hierarchy, unconnected spare flops too, as (flop path,
        whether it has a scan input)."""
        for instance, (cell, pins) in self.module_at(path).instances.items():
            if cell in self.modules:
                yield from self.registers(path + (instance,))
            elif "CLK" in pins and ("Q" in pins or "QN" in pins or ("D" in pins and instance.startswith("spare_"))):
                yield path + (instance,), "SI" in pins

    def drives(self, flop):
        """Whether an output of a flop reaches another pin or a port of its module."""
        module = self.module_at(flop[:-1])
        pins = module.instances[flop[-1]][1]
        for pin in ("Q", "QN"):
            if pin not in pins:
                continue
            if any(instance != flop[-1] for instance, _, _ in self.connections(module, pins[pin])):
                return True
            if any(bit.split("[")[0] in module.directions for bit in self.alias(module, pins[pin])):
                return True
        return False

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def trace(self, chain):
        """Stages of one chain in shift order, flops and lockup latches, and the chain's
        inversion parity."""
        net, path = f"scan_in[{chain}]", ()
        stages, parity, seen = [], 0, set()
        while True:
            found = self.next_stages(path, net)
            last = ".".join(stages[-1][1]) if stages else f"scan_in[{chain}]"
            if not found:
                raise ChainError(f"chain {chain} is broken after {last}: no scan input or scan_out follows")

            # A member's output may also reach the functional leg of a spare mux, which
            # is no second scan path, so a mux is kept beside other stages only where the
            # member's own scan enable gates the pin reached.
            if len(found) > 1 and stages:
                enable = self.scan_enable(stages[-1][1])
                found = [entry for entry in found if entry[0] != "mux" or enable is None
                         or self.gated_pins(entry[1], entry[2], entry[4], {enable})]
            if len(found) > 1:
                names = ", ".join(".".join(s[1] + (s[2],)) for s in found[:4])
                raise ChainError(f"chain {chain} forks after {last} into {names}")
            kind, path, name, step, reached = found[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {name}")
                return stages, parity

            # A spare flop joins the chain through its mux, which is checked against both
            # members of the hop, so the member after the spare is looked up first.
            if kind == "mux":
                module = self.module_at(path)
                spare = self.spare_load(module, module.instances[name][1]["Y"])
                outputs = module.instances[spare][1]
                following = self.next_stages(path, outputs.get("QN", outputs.get("Q")))
                if len(following) == 1:
                    after = following[0][1] + (following[0][2],)
                    hop = f"chain {chain} hop {last} -> {'.'.join(after)}"
                    before = stages[-1][1] if stages else None
                    _, enable = self.check_mux(hop, path, name, reached, before,
                                               after if following[0][0] != "port" else None)
                    self.muxes[path + (spare,)] = (chain, ".".join(path + (name,)), last, ".".join(after), enable)
                kind, name = "flop", spare
            stage = path + (name,)
            if stage in seen:
                raise ChainError(f"chain {chain} loops at {'.'.join(stage)}")
            seen.add(stage)
            stages.append((kind, stage))
            pins = self.module_at(path).instances[name][1]
            if kind == "lockup":
                net = pins["Q"]
            elif "QN" in pins:
                net, parity = pins["QN"], parity ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise ChainError(f"scan flop {'.'.join(stage)} drives nothing")


# RECORD
def read_chain_list(path):
    """The flow's chain list: a header 'chain K CLOCK scan_in[K] scan_out[K] FLOPS', then a
    line for each top-level flop, 'NAME lockup' for a lockup latch and 'INSTANCE scan_in[K]
    scan_out[K] FLOPS' for a pass through a block."""
    records = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if not line[0].isspace():
                current = None
                if fields[0] == "chain":
                    if len(fields) != 6:
                        raise ChainError(f"{path}:{number}: a chain header has six fields")
                    current = {"clock": fields[2], "length": int(fields[5]), "items": []}
                    records[int(fields[1])] = current
                continue
            if current is None:
                continue
            name = fields[0].replace("\\", "")
            if len(fields) == 1:
                current["items"].append(("flop", name))
            elif len(fields) == 2 and fields[1] == "lockup":
                current["items"].append(("lockup", name))
            elif len(fields) == 4:
                current["items"].append(("block", name, int(fields[3])))
            else:
                raise ChainError(f"{path}:{number}: '{line.strip()}' is no flop, lockup or block")
    return records


def composition(stages):
    """A traced chain as its top-level flops and lockups and its runs through blocks."""
    items = []
    for kind, stage in stages:
        if len(stage) == 1:
            items.append((kind, stage[0]))
        elif kind != "flop":
            continue
        elif items and items[-1][0] == "block" and items[-1][1] == stage[0]:
            items[-1] = ("block", stage[0], items[-1][2] + 1)
        else:
            items.append(("block", stage[0], 1))
    return items


def check_record(chain, stages, clock, records):
    if chain not in records:
        return f"chain {chain} has no record"
    record = records[chain]
    if record["clock"] != clock:
        return f"chain {chain} is recorded on {record['clock']}, not {clock}"
    listed = sum(1 if item[0] == "flop" else item[2] if item[0] == "block" else 0 for item in record["items"])
    if listed != record["length"]:
        return f"the record of chain {chain} lists {listed} flops under a length of {record['length']}"
    flops = sum(1 for kind, _ in stages if kind == "flop")
    if flops != record["length"]:
        return f"chain {chain} holds {flops} flops, its record {record['length']}"
    traced = composition(stages)
    for index, (found, expected) in enumerate(zip(traced, record["items"])):
        if found != expected:
            return (f"chain {chain} differs from its record at item {index}: "
                    f"{' '.join(map(str, found))} traced, {' '.join(map(str, expected))} recorded")
    if len(traced) != len(record["items"]):
        return f"chain {chain} has {len(traced)} items, its record {len(record['items'])}"
    return None


# BENCH
def write_bench(design, folder, chains, cycles, clocks, held):
    top = design.modules[design.top]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        bus = f"[{width - 1}:0] " if port in top.ranges else ""
        if direction == "input":
            lines.append(f"  reg {bus}{port};")
        else:
            lines.append(f"  wire {bus}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {design.top} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        f'    $readmemb("{folder}/stimulus.mem", stimulus);',
    ]
    for port in top.ports:
        if top.directions.get(port) != "input" or port == "scan_in":
            continue
        value = 0 if port in clocks else held.get(port, 0)
        lines.append(f"    {port} = {value};")
    lines += [
        "    scan_in = 0;",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      #2.5;",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        f"      if (cycle < {cycles}) scan_in = stimulus[cycle];",
        "      #2.5;",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += ["    end", "    $finish;", "  end", "", "endmodule"]
    with open(f"{folder}/scan_shift_tb.sv", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measured_length(stimulus, observed, chain, cycles):
    """Latency and polarity at which the pattern does appear, if any."""
    for length in range(1, cycles):
        for polarity in (0, 1):
            if all(observed[j][chain] == str(stimulus[j - length][chain] ^ polarity)
                   for j in range(length, cycles + 1)):
                return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--chain-clock", action="append", default=[],
                        help="CHAIN=CLOCK for a chain that is not on the first clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE while shifting")
    parser.add_argument("--chain-list", help="the flow's chain list, which every chain must match")
    parser.add_argument("--balance-pct", type=float,
                        help="largest departure of a chain's length from the mean of its clock's chains")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unchained-spare", action="append", default=[],
                        help="a used spare flop that a metal change leaves out of the chains")
    args = parser.parse_args()
    stale = os.path.join(args.out, "lengths.txt")
    if os.path.exists(stale):
        os.remove(stale)
    clocks = args.clock or ["clk"]
    held = {"scan_en": 1, "scan_mode": 1}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    chain_clocks = [clocks[0]] * args.chains
    for item in args.chain_clock:
        chain, clock = item.split("=")
        chain_clocks[int(chain)] = clock

    # TRACE
    try:
        modules = read_netlists(args.netlist)
        design = Design(modules, args.top)
        top = modules[args.top]
        for port in ["scan_in", "scan_out", "scan_en", "scan_mode"] + clocks:
            if port not in top.directions:
                raise ChainError(f"{args.top} has no port {port}")
        if len(top.bits("scan_in")) != args.chains or len(top.bits("scan_out")) != args.chains:
            raise ChainError(f"{args.top} has {len(top.bits('scan_in'))} scan inputs, not {args.chains}")
        traced = [design.trace(chain) for chain in range(args.chains)]
    except (NetlistError, ChainError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    lengths = [sum(1 for kind, _ in stages if kind == "flop") for stages, _ in traced]
    lockups = [sum(1 for kind, _ in stages if kind == "lockup") for stages, _ in traced]
    parities = [parity for _, parity in traced]
    if min(lengths) == 0:
        print(f"scan_shift: FAIL chain {lengths.index(0)} holds no flop")
        return 1
    for chain, (length, parity) in enumerate(zip(lengths, parities)):
        print(f"chain {chain}: {length} flops and {lockups[chain]} lockup latches on {chain_clocks[chain]}, "
              f"{'inverting' if parity else 'non-inverting'}")
    for spare, (chain, mux, before, after, enable) in design.muxes.items():
        print(f"chain {chain}: spare flop {'.'.join(spare)} between {before} and {after}, "
              f"through scan mux {mux} on {enable}")

    # RECORD
    # The flow's list must say what the netlist holds: each chain's clock, length and order,
    # its lockup latches and its passes through blocks.
    if args.chain_list:
        try:
            records = read_chain_list(args.chain_list)
        except (OSError, ValueError, ChainError) as error:
            print(f"scan_shift: FAIL chain list: {error}")
            return 1
        faults = [fault for fault in (check_record(chain, stages, chain_clocks[chain], records)
                                      for chain, (stages, _) in enumerate(traced)) if fault]
        faults += [f"chain {chain} is recorded but not traced" for chain in sorted(records) if chain >= args.chains]
        if faults:
            for fault in faults[1:]:
                print(f"  {fault}")
            print(f"scan_shift: FAIL {faults[0]}")
            return 1
        print(f"every chain matches its record in {args.chain_list}")

    # BALANCE
    if args.balance_pct is not None:
        for clock in sorted(set(chain_clocks)):
            group = [length for length, owner in zip(lengths, chain_clocks) if owner == clock]
            if len(group) < 2:
                continue
            mean = sum(group) / len(group)
            worst = max(abs(length - mean) for length in group) * 100.0 / mean
            print(f"{len(group)} chains on {clock}: {min(group):,} to {max(group):,} flops, mean {mean:,.1f}, "
                  f"at most {worst:.2f}% from it")
            if worst > args.balance_pct:
                print(f"scan_shift: FAIL a chain on {clock} is {worst:.2f}% from the mean, more than {args.balance_pct:g}%")
                return 1

    # COVERAGE
    # A scan flop that no chain reaches would leave the traced chains intact and shift
    # nothing, so every one must be found on a chain. A spare flop whose output drives
    # nothing is left out, but one that a metal change has put to use must be on a chain.
    chained = {stage for stages, _ in traced for kind, stage in stages if kind == "flop"}
    latches = {stage for stages, _ in traced for kind, stage in stages if kind == "lockup"}
    registers = list(design.registers())
    spares = {flop for flop, _ in registers if flop[-1].startswith("spare_") and flop not in chained}
    used = [flop for flop, _ in registers if flop in spares and design.drives(flop)]
    # A metal change may leave a used spare out of the chains, with its coverage stated,
    # and names it here.
    listed = [flop for flop in used if ".".join(flop) in args.unchained_spare]
    used = [flop for flop in used if flop not in listed]
    loose = [flop for flop, scan in registers if scan and flop not in chained and flop not in spares]
    plain = [flop for flop, scan in registers
             if not scan and flop not in latches and flop not in spares and flop not in chained]
    print(f"{len(chained) - len(design.muxes)} scan flops and {len(latches)} lockup latches on the chains, "
          f"{len(plain)} registers without scan")
    if spares:
        print(f"unused spare flops: {len(spares) - len(used) - len(listed)}")
    if listed:
        print(f"used spare flops left out of the chains, as named: {', '.join('.'.join(flop) for flop in listed)}")
    if design.muxes:
        print(f"spare flops on the chains through a scan mux: {', '.join('.'.join(flop) for flop in design.muxes)}")
    named = [flop for flop in design.muxes if ".".join(flop) in args.unchained_spare]
    if named:
        print(f"scan_shift: FAIL spare flop {'.'.join(named[0])} is named as left out of the chains but is on "
              f"chain {design.muxes[named[0]][0]}")
        return 1
    if loose:
        print(f"scan_shift: FAIL {len(loose)} scan flops are on no chain, first {'.'.join(loose[0])}")
        return 1
    if used:
        for flop in used[1:]:
            print(f"  spare flop {'.'.join(flop)} is used but in no chain")
        print(f"scan_shift: FAIL spare flop {'.'.join(used[0])} is used but in no chain")
        return 1

    # CLOCK DOMAINS
    # Both clocks run together in the bench, so a chain that changes domain would still
    # shift there. Every flop's clock is traced back to a port instead.
    for chain, (stages, _) in enumerate(traced):
        for _, stage in stages:
            clock = design.flop_clock(stage)
            if clock != chain_clocks[chain]:
                print(f"scan_shift: FAIL chain {chain} leaves {chain_clocks[chain]} at {'.'.join(stage)}, "
                      f"which is clocked by {clock or 'no traced port'}")
                return 1

    # STIMULUS
    os.makedirs(args.out, exist_ok=True)
    folder = os.path.abspath(args.out)
    cycles = max(lengths) + args.margin
    draw = random.Random(args.seed)
    stimulus = [[draw.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(f"{folder}/stimulus.mem", "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_bench(design, folder, args.chains, cycles, clocks, held)

    # The kit ships RVT models alone, so the other thresholds are mapped onto them in a copy.
    copies = []
    for index, path in enumerate(args.netlist):
        copy = f"{folder}/netlist_{index}.v"
        with open(path) as source, open(copy, "w") as target:
            target.write(THRESHOLD.sub("_ASAP7_75t_R", source.read()))
        copies.append(copy)
    with open(f"{folder}/files.f", "w") as handle:
        for path in args.models + copies + [f"{folder}/scan_shift_tb.sv"]:
            handle.write(os.path.abspath(path) + "\n")

    # SIMULATION
    command = [part.format(files=f"{folder}/files.f", top="scan_shift_tb")
               for part in shlex.split(args.simulator)]
    with open(f"{folder}/sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    observed = {}
    with open(f"{folder}/sim.log") as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1].lower()
    if status != 0 or len(observed) != cycles + 1:
        print(f"scan_shift: FAIL simulation ended with status {status} after {len(observed)} of "
              f"{cycles + 1} samples (see {folder}/sim.log)")
        return 1

    # COMPARE
    failed = []
    for chain in range(args.chains):
        length, parity = lengths[chain], parities[chain]
        wrong = [j for j in range(length, cycles + 1)
                 if observed[j][chain] != str(stimulus[j - length][chain] ^ parity)]
        if not wrong:
            continue
        found = measured_length(stimulus, observed, chain, cycles)
        seen = (f"the pattern appears after {found[0]} cycles{' inverted' if found[1] else ''}"
                if found else f"'{observed[wrong[0]][chain]}' at cycle {wrong[0]}")
        print(f"chain {chain}: {len(wrong)} of {cycles + 1 - length} bits wrong, {seen}")
        failed.append(chain)
    figure = (f"{min(lengths):,} to {max(lengths):,} flops a chain, {sum(lengths):,} in all, {sum(lockups)} lockup "
              f"latches; {max(lengths):,} shift cycles a pattern, the longest chain; {cycles:,} cycles simulated "
              f"with a margin of {args.margin}")
    if design.muxes:
        figure += f"; {len(design.muxes)} spare {'flop' if len(design.muxes) == 1 else 'flops'} through a scan mux"
    if spares:
        figure += f"; {len(spares) - len(listed)} unused spare flops"
    if failed:
        label, verb = ("chain", "shifts") if len(failed) == 1 else ("chains", "shift")
        print(f"scan_shift: FAIL {label} {', '.join(map(str, failed))} of {args.chains} {verb} wrongly ({figure})")
        return 1
    # Each chain's length, for the release targets; written only when every chain shifts.
    with open(f"{folder}/lengths.txt", "w") as handle:
        for chain in range(args.chains):
            handle.write(f"chain {chain} {chain_clocks[chain]} {lengths[chain]} {lockups[chain]}\n")
    print(f"scan_shift: PASS {args.chains} chains shift ({figure})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
