#!/usr/bin/env python3
"""Writes the register map of the interface note as CSV for the hand-off."""

import argparse
import csv
import re
import sys


def tables(lines):
    """Rows of every list-table in the Register map section."""
    inside = False
    found = []
    rows = None
    for number, line in enumerate(lines):
        underline = number + 1 < len(lines) and re.match(r'^-{3,}$', lines[number + 1])
        if underline:
            inside = line.strip() == 'Register map'
            rows = None
            continue
        if not inside:
            continue
        if line.startswith('.. list-table::'):
            rows = []
            found.append(rows)
            continue
        if rows is None:
            continue
        start = re.match(r'^   \* - (.*)$', line)
        more = re.match(r'^     - (.*)$', line)
        going_on = re.match(r'^       (\S.*)$', line)
        if start:
            rows.append([start.group(1)])
        elif more and rows:
            rows[-1].append(more.group(1))
        elif going_on and rows:
            rows[-1][-1] += ' ' + going_on.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--interface', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    with open(args.interface) as handle:
        lines = handle.read().splitlines()
    blocks = [rows for rows in tables(lines) if rows and rows[0][:2] == ['Address', 'Name']]
    if len(blocks) != 2:
        print(f'registers: FAIL {len(blocks)} register tables in the Register map section, not 2')
        return 1
    header = blocks[0][0]
    entries = []
    for place, rows in zip(('top', 'adaptation'), blocks):
        if rows[0] != header:
            print('registers: FAIL the two register tables have different columns')
            return 1
        for row in rows[1:]:
            if len(row) != len(header):
                print(f'registers: FAIL row {row[:2]} has {len(row)} fields')
                return 1
            entries.append([place] + [re.sub(r'``', '', field) for field in row])
    if not any(entry[2].startswith('CLIP_COUNT') for entry in entries):
        print('registers: FAIL no CLIP_COUNT in the register map')
        return 1
    with open(args.out, 'w', newline='') as handle:
        handle.write('# Register map of Lockhart-NLC, written by make handoff from the interface note; do not edit.\n')
        writer = csv.writer(handle)
        writer.writerow(['block'] + [name.lower() for name in header])
        writer.writerows(entries)
    print(f'registers: {len(entries)} registers written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
