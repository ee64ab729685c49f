#!/usr/bin/env python3
import argparse
import math
import re
import sys

PREFIX = 'eco_net_slack:'
HEADER = re.compile(r'# side (start|eco), check (setup|hold), corner (ss|ff)$')
CORNERS = {'setup': 'ss', 'hold': 'ff'}


class Failure(Exception):
    pass


def read_nets(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise Failure(f'cannot read the net list {path}: {error.strerror}')
    if not names:
        raise Failure(f'empty net list {path}')
    if len(set(names)) != len(names):
        raise Failure(f'net list {path} names a net twice')
    return names


def read_table(path, side, check, names):
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')
    if lines and lines[-1] == '':
        lines.pop()
    header = HEADER.match(lines[0]) if lines else None
    if header is None:
        raise Failure(f'{path} line 1: unparsed header')
    if header.groups() != (side, check, CORNERS[check]):
        raise Failure(f'{path} holds {lines[0][2:]}, not the {side} {check}')
    if len(lines) < 2 or lines[1] != 'net\tslack_ps':
        raise Failure(f'{path} line 2: unparsed column names')

    slacks = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split('\t')
        if len(fields) != 2 or not fields[0]:
            raise Failure(f'{path} line {number}: unparsed: {line!r}')
        name, text = fields
        if text == 'untimed':
            value = None
        else:
            try:
                value = float(text)
            except ValueError:
                raise Failure(f'{path} line {number}: unparsed slack: {line!r}')
            if not math.isfinite(value):
                raise Failure(f'{path} line {number}: unparsed slack: {line!r}')
        if name in slacks:
            raise Failure(f'{path} line {number}: {name} a second time')
        slacks[name] = value

    listed = set(names)
    extra = sorted(set(slacks) - listed)
    if extra:
        raise Failure(f'{path} has {len(extra)} nets that are not in the list, first {extra[0]}')
    absent = [name for name in names if name not in slacks]
    if absent:
        raise Failure(f'{path} has no line for {len(absent)} listed nets, first {absent[0]}')
    return slacks


def change(start, eco):
    if start is None or eco is None:
        return None
    return eco - start


def number(value):
    return 'untimed' if value is None else f'{value:.2f}'


def main():
    parser = argparse.ArgumentParser(description='Slack of the rerouted start nets, start against ECO.')
    parser.add_argument('--nets', required=True)
    parser.add_argument('--start-setup', required=True)
    parser.add_argument('--eco-setup', required=True)
    parser.add_argument('--start-hold', required=True)
    parser.add_argument('--eco-hold', required=True)
    parser.add_argument('--setup-margin', type=float, required=True, help='ps at SS')
    parser.add_argument('--hold-floor', type=float, required=True, help='ps at FF')
    parser.add_argument('--report', help='table and summary, also printed')
    arguments = parser.parse_args()

    try:
        names = read_nets(arguments.nets)
        tables = {}
        for side in ('start', 'eco'):
            for check in ('setup', 'hold'):
                path = getattr(arguments, f'{side}_{check}')
                tables[side, check] = read_table(path, side, check, names)
    except Failure as error:
        print(f'{PREFIX} FAIL {error}')
        return 1

    # TABLE
    # The net with the largest loss in either check comes first, and nets
    # that neither check times come last.
    rows = []
    for name in names:
        setup = (tables['start', 'setup'][name], tables['eco', 'setup'][name])
        hold = (tables['start', 'hold'][name], tables['eco', 'hold'][name])
        changes = [value for value in (change(*setup), change(*hold)) if value is not None]
        rows.append((min(changes) if changes else math.inf, name, setup, hold))
    rows.sort(key=lambda row: (row[0], row[1]))

    width = max(len('net'), *(len(name) for name in names))
    titles = ('start setup', 'ECO setup', 'change', 'start hold', 'ECO hold', 'change')
    table = ['  '.join([f'{"net":<{width}}'] + [f'{title:>11}' for title in titles])]
    for _, name, setup, hold in rows:
        cells = [*setup, change(*setup), *hold, change(*hold)]
        table.append('  '.join([f'{name:<{width}}'] + [f'{number(cell):>11}' for cell in cells]))

    # SUMMARY
    margins = {'setup': arguments.setup_margin, 'hold': arguments.hold_floor}
    untimed = [name for name in names if any(tables[key][name] is None for key in tables)]
    summary = [f'nets compared: {len(names)}',
               f'untimed: {len(untimed)}' + (f' (first {untimed[0]})' if untimed else '')]
    failing = []
    for check, corner in CORNERS.items():
        worst = None
        for name in names:
            start, eco = tables['start', check][name], tables['eco', check][name]
            delta = change(start, eco)
            if delta is not None and (worst is None or delta < worst[0]):
                worst = (delta, name, start, eco)
            if start is not None and eco is not None and eco < start and eco < margins[check]:
                failing.append((name, f'{name} {check} at {corner.upper()} {eco:.2f} ps, below the start\'s '
                                      f'{start:.2f} ps and the {margins[check]:g} ps margin'))
        if worst is None:
            summary.append(f'worst {check} loss: no net timed on both sides')
        elif worst[0] < 0:
            delta, name, start, eco = worst
            summary.append(f'worst {check} loss: {-delta:.2f} ps on {name} ({start:.2f} to {eco:.2f} ps at {corner.upper()})')
        else:
            summary.append(f'worst {check} loss: none (least gain {worst[0]:.2f} ps on {worst[1]})')
    failed_nets = sorted({name for name, _ in failing})
    summary.append(f'nets under the rule: {len(failed_nets)}')
    summary.extend(f'{PREFIX} FAIL {message}' for _, message in failing)
    if failed_nets:
        summary.append(f'{PREFIX} FAIL {len(failed_nets)} rerouted start nets lost slack below the margin')
    else:
        summary.append(f'{PREFIX} PASS {len(names)} rerouted start nets, none lost slack below the margin '
                       f'(setup {margins["setup"]:g} ps at SS, hold {margins["hold"]:g} ps at FF)')

    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(table + [''] + summary) + '\n')
    else:
        print('\n'.join(table + ['']))
    print('\n'.join(summary))
    return 1 if failed_nets else 0


if __name__ == '__main__':
    sys.exit(main())
