#!/usr/bin/env python3
"""Liberty copies that hold only the spare masters, for synthesis of the
metal ECO. Each master's area is set to its share of a spare group, one over
its count there, so that synthesis spends the scarce types last."""

import argparse
import gzip
import os
import re
import sys

CELL = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
AREA = re.compile(r'(\barea\s*:\s*)[0-9.eE+-]+')


def cell_groups(text, wanted):
    """Name and text of each cell group of the wanted masters."""
    for match in CELL.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield name, text[match.start():index + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('masters', help='spare_masters.txt: a master and its count in a group, a line each')
    parser.add_argument('out', help='folder for the Liberty copies')
    parser.add_argument('libraries', nargs='+', help='Liberty files of one corner, plain or .gz')
    arguments = parser.parse_args()

    counts = {}
    for line in open(arguments.masters):
        if line.strip():
            master, count = line.split()
            counts[master] = int(count)

    os.makedirs(arguments.out, exist_ok=True)
    found = set()
    for path in arguments.libraries:
        with (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)) as handle:
            text = handle.read()
        groups = []
        for name, group in cell_groups(text, counts):
            area = f'{1.0 / counts[name]:.4f}'
            group, replaced = AREA.subn(lambda match: match.group(1) + area, group, count=1)
            if not replaced:
                sys.exit(f'spare_lib: {name} in {path} has no area')
            groups.append(group)
            found.add(name)
        if groups:
            header = text[:CELL.search(text).start()]
            name = os.path.basename(path).removesuffix('.gz')
            with open(os.path.join(arguments.out, name), 'w') as result:
                result.write(header + ''.join(groups) + '\n}\n')

    missing = sorted(set(counts) - found)
    if missing:
        sys.exit(f'spare_lib: no Liberty view of {" ".join(missing)}')
    print(f'spare_lib: {len(found)} spare masters in {arguments.out}')


if __name__ == '__main__':
    main()
