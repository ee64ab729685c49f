#!/usr/bin/env python3
"""Cells added, removed, resized and moved, and nets rerouted, between two DEFs."""

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r'(FILLER|DECAP|TAPCELL)')
FIGURES = ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted')


def section(text, name):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END {name}', text, re.S | re.M)
    if match is None:
        raise ValueError(f'no {name} section')
    return match.group(1)


def statements(body):
    for item in re.split(r'^\s*-\s+', body, flags=re.M)[1:]:
        yield item.rsplit(';', 1)[0]


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for item in statements(section(text, 'COMPONENTS')):
        words = item.split()
        name, master = words[0], words[1]
        if PHYSICAL.match(master):
            continue
        place = re.search(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', item)
        cells[name] = (master, place.groups()[1:] if place else None)
    wires = {}
    for item in statements(section(text, 'NETS')):
        name = item.split()[0]
        routing = re.search(r'\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b(.*)', item, re.S)
        if routing:
            wires[name] = ' '.join(routing.group(0).split())
    return cells, wires


def compare(start, final):
    old_cells, old_wires = read(start)
    new_cells, new_wires = read(final)
    common = old_cells.keys() & new_cells.keys()
    return {
        'cells_added': len(new_cells.keys() - old_cells.keys()),
        'cells_removed': len(old_cells.keys() - new_cells.keys()),
        'cells_resized': sum(old_cells[name][0] != new_cells[name][0] for name in common),
        'cells_moved': sum(old_cells[name][1] != new_cells[name][1] for name in common),
        'nets_rerouted': sum(old_wires.get(net) != new_wires.get(net) for net in old_wires.keys() | new_wires.keys()),
    }


def signoff_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in FIGURES and isinstance(value, (int, float)):
                    found.setdefault(key, value)
                else:
                    walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report.get('figures', report))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--out', help='JSON of the figures')
    parser.add_argument('--signoff', help="sign-off report whose frozen figures must agree")
    args = parser.parse_args()

    figures = compare(args.start, args.final)
    for name in FIGURES:
        print(f'{name} {figures[name]}')
    if args.out:
        with open(args.out, 'w') as handle:
            json.dump(figures, handle, indent=1)
    if args.signoff:
        theirs = signoff_figures(args.signoff)
        missing = [name for name in FIGURES if name not in theirs]
        if missing:
            print(f'eco-figures: FAIL: the sign-off report has no {", ".join(missing)}')
            return 1
        differ = [f'{name} {figures[name]} against {theirs[name]}' for name in FIGURES if figures[name] != theirs[name]]
        if differ:
            print('eco-figures: FAIL: ' + '; '.join(differ))
            return 1
        print('eco-figures: PASS: the ECO log and sign-off agree on all five figures')
    return 0


if __name__ == '__main__':
    sys.exit(main())
