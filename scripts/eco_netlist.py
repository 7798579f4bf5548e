#!/usr/bin/env python3
"""Turn a synthesized block netlist into a Tcl list of cells and nets for the ECO stage.

The block is one flat module of kit cells. Each cell becomes a line

    eco_cell NAME MASTER {PIN NET PIN NET ...}

and each port a line

    eco_port PORT DIRECTION NET

where NET is the block's own net name. Registers keep their names, with the given
prefix; other cells are renamed PREFIX_cell_N. Constants become tie cells.
"""

import argparse
import re
import sys

IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def bits(declaration):
    match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration.strip())
    if not match:
        return [clean(declaration)]
    high, low, name = int(match.group(1)), int(match.group(2)), clean(match.group(3))
    step = -1 if high >= low else 1
    return [f'{name}[{index}]' for index in range(high, low + step, step)]


def parse(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        raise SystemExit('eco_netlist: no module found')
    body = module.group(3)
    ports = []
    aliases = {}
    cells = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ('input', 'output'):
            for name in bits(statement[len(keyword):]):
                ports.append((name, keyword))
            continue
        if keyword == 'wire':
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
            if not match:
                raise SystemExit(f'eco_netlist: unread assignment: {statement}')
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r'(\S+)\s+(' + IDENT + r')\s*\((.*)\)$', statement, re.S)
        if not match:
            raise SystemExit(f'eco_netlist: unread statement: {statement[:80]}')
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = []
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^)]*?)\s*\)', pins):
            if net:
                connections.append((pin, clean(net)))
        cells.append((name, master, connections))
    return ports, aliases, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--prefix', required=True, help='name prefix of the block in the top')
    parser.add_argument('--tie-high', default='TIEHIx1_ASAP7_75t_R')
    parser.add_argument('--tie-low', default='TIELOx1_ASAP7_75t_R')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ports, aliases, cells = parse(open(args.netlist).read())
    port_names = {name for name, _ in ports}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def escaped(name):
        return name.replace('[', '\\[').replace(']', '\\]')

    lines = []
    ties = {}
    count = 0
    for name, master, connections in cells:
        if '$_' in name or name.endswith('_reg') or 'u_icg' in name:
            cell = args.prefix + name
        else:
            count += 1
            cell = f'{args.prefix}eco_cell_{count}'
        pins = []
        for pin, net in connections:
            net = resolve(net)
            if re.fullmatch(r"1'b[01]", net):
                level = net[-1]
                if level not in ties:
                    ties[level] = f'{args.prefix}eco_tie_{level}'
                net = ties[level]
            pins += [pin, escaped(net)]
        cell = escaped(cell)
        lines.append(f'eco_cell {{{cell}}} {master} {{' + ' '.join('{' + item + '}' for item in pins) + '}')
    for level, net in sorted(ties.items()):
        master = args.tie_high if level == '1' else args.tie_low
        pin = 'H' if level == '1' else 'L'
        lines.append(f'eco_cell {{{net}_cell}} {master} {{{pin} {{{net}}}}}')
    for name, direction in ports:
        net = resolve(name)
        if re.fullmatch(r"1'b[01]", net):
            raise SystemExit(f'eco_netlist: port {name} is a constant')
        lines.append(f'eco_port {{{name}}} {direction} {{{escaped(net)}}}')
    unknown = [net for net in aliases if net not in port_names and resolve(net) == net]
    if unknown:
        raise SystemExit(f'eco_netlist: unresolved assignments {unknown[:5]}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'eco_netlist: {len(cells)} cells, {len(ties)} ties, {len(ports)} port bits -> {args.out}')


if __name__ == '__main__':
    sys.exit(main())
