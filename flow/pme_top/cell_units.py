#!/usr/bin/env python3
"""Count the top's cells by unit, from the synthesized netlist and the placed DEF.

usage: cell_units.py SYNTH.v PLACED.def [REPORT]
"""
import collections
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L', 'rd_out', 'cost', 'cost_valid', 'scan_out'}
BLOCKS = ('fakeram', 'pme_tile')


def unit_of(name):
    if name.startswith('_'):
        return None
    return re.split(r'[.\[]', name)[0]


def nets_of(text):
    text = text.strip()
    if text.startswith('{'):
        text = text[1:-1]
    parts = []
    for part in re.findall(r'\\\S+|[^,\s]+', text):
        parts.append(part.lstrip('\\'))
    return parts


def read_netlist(path):
    source = open(path).read()
    body = source[source.index(');') + 2:]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            ports[name.strip()] = direction
    cells = {}
    pattern = re.compile(r'^  ([A-Za-z]\w*) (\\?\S+) +\((.*?)\n  \);', re.M | re.S)
    for master, name, pins in pattern.findall(body):
        connections = {}
        for pin, nets in re.findall(r'\.(\w+)\((.*?)\)(?:,|\s*$)', pins, re.S):
            connections[pin] = nets_of(nets)
        cells[name.lstrip('\\')] = (master, connections)
    return ports, cells


def units_of_synthesis(ports, cells):
    """Assign every cell to a unit.

    A cell with a unit prefix keeps it. Any other cell goes to the unit of the
    nearest register, clock gate, macro or output port that it feeds, counted
    in cells on the way; at equal depth the unit with more such endpoints wins.
    """
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    driven = {}
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driven.setdefault(name, []).append(net)

    def is_endpoint(name):
        master = cells[name][0]
        return unit_of(name) is not None and (REGISTER.match(master) or master.startswith('ICG')
                                              or master.startswith(BLOCKS))

    output_ports = {port for port, direction in ports.items() if direction == 'output'}
    memo = {}

    def nearest(name):
        if name in memo:
            return memo[name]
        memo[name] = (10 ** 9, collections.Counter())
        best_depth = 10 ** 9
        best = collections.Counter()
        for net in driven.get(name, []):
            if net.split('[')[0] in output_ports:
                depth, found = 0, collections.Counter({'(output ports)': 1})
            else:
                depth, found = 10 ** 9, collections.Counter()
            for load in loads.get(net, []):
                if is_endpoint(load):
                    load_depth, load_found = 0, collections.Counter({unit_of(load): 1})
                else:
                    load_depth, load_found = nearest(load)
                    load_depth += 1
                if load_depth < depth:
                    depth, found = load_depth, collections.Counter(load_found)
                elif load_depth == depth:
                    found.update(load_found)
            if depth < best_depth:
                best_depth, best = depth, found
            elif depth == best_depth:
                best.update(found)
        memo[name] = (best_depth, best)
        return memo[name]

    sys.setrecursionlimit(100000)
    assigned = {}
    for name, (master, connections) in cells.items():
        unit = unit_of(name)
        if unit is None:
            depth, found = nearest(name)
            unit = found.most_common(1)[0][0] if found else '(no load)'
            assigned[name] = (unit, False)
        else:
            assigned[name] = (unit, True)
    return assigned


def read_def(path):
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    return {name.replace('\\', ''): master
            for name, master in re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section, re.M)}


def placement_kind(name, master, synthesized):
    if master.startswith('TAPCELL'):
        return 'endcaps' if name.startswith('PHY_EDGE') else 'taps'
    if name in synthesized:
        return 'resized' if synthesized[name] != master else 'synthesized'
    if master.startswith('TIELO') and '$_' in name:
        return 'scan-input ties'
    if master.startswith('TIE'):
        return 'other ties'
    for prefix, kind in (('input', 'input port buffers'), ('output', 'output port buffers'),
                         ('rebuffer', 'timing buffers (rebuffer)'), ('load_slew', 'slew buffers (load_slew)'),
                         ('max_length', 'wire-length buffers (max_length)'), ('split', 'split buffers'),
                         ('hold', 'hold buffers'), ('wire', 'wire buffers'), ('remap', 'remapped logic (remap)'),
                         ('clone', 'cloned gates')):
        if re.match(prefix + r'\d', name):
            return kind
    return 'other new cells'


def main():
    synth_path, def_path = sys.argv[1:3]
    out = open(sys.argv[3], 'w') if len(sys.argv) > 3 else sys.stdout
    ports, cells = read_netlist(synth_path)
    assigned = units_of_synthesis(ports, cells)

    table = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for name, (master, connections) in cells.items():
        if master.startswith(BLOCKS):
            continue
        unit, named = assigned[name]
        unit = re.sub(r'^u_tile_\d+$', 'u_tile_N', unit)
        row = table[unit]
        row[0] += 1
        row[1] += bool(REGISTER.match(master))
        row[2] += master.startswith('ICG')
        row[3] += named
        row[4] += not named
    print('synthesized cells by unit (macros not counted)', file=out)
    print('%-16s %7s %7s %5s %9s %9s' % ('unit', 'cells', 'flops', 'gates', 'by name', 'by cone'), file=out)
    total = [0] * 5
    for unit, row in sorted(table.items(), key=lambda item: -item[1][0]):
        print('%-16s %7d %7d %5d %9d %9d' % (unit, *row), file=out)
        total = [a + b for a, b in zip(total, row)]
    print('%-16s %7d %7d %5d %9d %9d' % ('total', *total), file=out)

    synthesized = {name: master for name, (master, connections) in cells.items()}
    placed = read_def(def_path)
    kinds = collections.Counter()
    for name, master in placed.items():
        if master.startswith(BLOCKS):
            continue
        kinds[placement_kind(name, master, synthesized)] += 1
    removed = sum(1 for name, master in synthesized.items()
                  if name not in placed and not master.startswith(BLOCKS))
    print('', file=out)
    print('placed cells by origin (macros not counted)', file=out)
    for kind, count in kinds.most_common():
        print('%-34s %7d' % (kind, count), file=out)
    print('%-34s %7d' % ('synthesized cells removed', removed), file=out)
    print('%-34s %7d' % ('placed total', sum(kinds.values())), file=out)


if __name__ == '__main__':
    main()
