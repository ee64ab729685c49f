#!/usr/bin/env python3
"""Functional patch of the routed top from a new synthesis.

Every register, partition input and output port of the new netlist is
compared with the start database by simulation signatures. Where an
endpoint differs, or a register is new, its fan-in cone is copied from the
new netlist, down to nets whose function already exists in the start
database. The patch is written as database commands for the layout tool.
"""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

WORDS = 4096            # vector bits of each kind
KINDS = 3               # uniform, mostly low, mostly high
WIDTH = WORDS * KINDS
MASK = (1 << WIDTH) - 1


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            body = block(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced Liberty block')


def parse_cell(body):
    cell = {'pins': {}, 'kind': 'logic', 'state': None}
    if 'clock_gating_integrated_cell' in body:
        cell['kind'] = 'gate'
    for match in re.finditer(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body):
        group = block(body, match.end() - 1)
        if match.group(1) == 'latch':
            cell['kind'] = 'latch'
            continue
        cell['kind'] = 'flop'
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', group).group(1)
        cell['state'] = (match.group(2), match.group(3), next_state)
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        group = block(body, match.end() - 1)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
        cell['pins'][match.group(1)] = {
            'direction': direction.group(1) if direction else 'input',
            'function': function.group(1) if function else None,
        }
    return cell


# BOOLEAN FUNCTIONS
def tokens(expression):
    return re.findall(r"[A-Za-z_][\w]*|[01]|[!()'*&+|^]", expression)


def evaluate(expression, values):
    items = tokens(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = items[position[0]]
        position[0] += 1
        return item

    def primary():
        item = take()
        if item == '!':
            value = MASK ^ primary()
        elif item == '(':
            value = disjunction()
            take()
        elif item == '0':
            value = 0
        elif item == '1':
            value = MASK
        else:
            value = values[item]
        while peek() == "'":
            take()
            value ^= MASK
        return value

    def conjunction():
        value = primary()
        while True:
            item = peek()
            if item in ('*', '&'):
                take()
                value &= primary()
            elif item == '^':
                take()
                value ^= primary()
            elif item is not None and item not in ('+', '|', ')'):
                value &= primary()
            else:
                return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value |= conjunction()
        return value

    result = disjunction()
    if position[0] != len(items):
        raise ValueError('unparsed function: ' + expression)
    return result


def random_vector(key):
    words = []
    for kind in range(KINDS * 3):
        seed = hashlib.sha256(f'{key}/{kind}'.encode()).digest()
        words.append(int.from_bytes(hashlib.shake_256(seed).digest(WORDS // 8), 'little'))
    uniform = words[0]
    low = words[1] & words[2] & words[3]
    high = words[4] | words[5] | words[6]
    return uniform | (low << WORDS) | (high << (2 * WORDS))


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.net_driver = {}
        self.net_loads = collections.defaultdict(list)
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'B':
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if direction == 'INPUT':
                        self.net_driver[net] = ('port', name)
                    else:
                        self.net_loads[net].append(('port', name))
                elif fields[0] == 'I':
                    name, master, x, y, status, kind = fields[1:7]
                    current = {'name': name, 'master': master, 'x': int(x), 'y': int(y),
                               'status': status, 'type': kind, 'pins': {}}
                    self.insts[name] = current
                elif fields[0] == 'P':
                    pin, direction, net = fields[1:4]
                    current['pins'][pin] = (direction, net)
                    if net == '-':
                        continue
                    if direction == 'OUTPUT':
                        self.net_driver[net] = ('pin', current['name'], pin)
                    else:
                        self.net_loads[net].append(('pin', current['name'], pin))


class Simulator:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.values = {}

    def kind(self, inst):
        cell = self.cells.get(inst['master'])
        if cell is None:
            return 'block'
        return cell['kind']

    def register_output(self, inst, pin):
        cell = self.cells[inst['master']]
        first, second, next_state = cell['state']
        values = {}
        for name, info in cell['pins'].items():
            if info['direction'] != 'input':
                continue
            if name == 'D':
                values[name] = random_vector('register:' + clean(inst['name']))
            elif name == 'SE':
                values[name] = 0
            else:
                values[name] = random_vector(f'free:{inst["name"]}/{name}')
        state = evaluate(next_state, values)
        values[first] = state
        values[second] = MASK ^ state
        return evaluate(cell['pins'][pin]['function'], values)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.net_driver.get(current)
            if driver is None:
                self.values[current] = random_vector('undriven:' + current)
                stack.pop()
                continue
            if driver[0] == 'port':
                port = driver[1]
                if port in self.constants:
                    self.values[current] = MASK if self.constants[port] else 0
                else:
                    self.values[current] = random_vector('port:' + port)
                stack.pop()
                continue
            inst = self.netlist.insts[driver[1]]
            pin = driver[2]
            kind = self.kind(inst)
            if kind == 'flop':
                self.values[current] = self.register_output(inst, pin)
                stack.pop()
                continue
            if kind != 'logic':
                self.values[current] = random_vector(f'{kind}:{clean(inst["name"])}/{pin}')
                stack.pop()
                continue
            cell = self.cells[inst['master']]
            inputs = {}
            missing = []
            for name, info in cell['pins'].items():
                if info['direction'] != 'input':
                    continue
                connection = inst['pins'].get(name, ('INPUT', '-'))[1]
                if connection == '-':
                    inputs[name] = random_vector(f'open:{inst["name"]}/{name}')
                elif connection in self.values:
                    inputs[name] = self.values[connection]
                else:
                    missing.append(connection)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError('combinational loop near ' + current)
                continue
            function = cell['pins'][pin]['function']
            if function is None:
                raise RuntimeError(f'{inst["master"]}/{pin} has no function')
            self.values[current] = evaluate(function, inputs)
            stack.pop()
        return self.values[net]


def clean(name):
    return name.replace('\\', '')


# ENDPOINTS
def endpoints(netlist, cells):
    """Register data pins, clock gate enables, block inputs and output ports."""
    found = {}
    for name, inst in netlist.insts.items():
        cell = cells.get(inst['master'])
        if cell is None:
            if inst['type'] != 'BLOCK':
                continue
            for pin, (direction, net) in inst['pins'].items():
                if direction == 'INPUT' and net != '-':
                    found[f'block:{clean(name)}/{pin}'] = (name, pin, net)
            continue
        if cell['kind'] == 'flop':
            found['register:' + clean(name)] = (name, 'D', inst['pins']['D'][1])
        elif cell['kind'] == 'gate':
            for pin, info in cell['pins'].items():
                if info['direction'] == 'input' and pin not in ('CLK', 'SE'):
                    found[f'gate:{clean(name)}/{pin}'] = (name, pin, inst['pins'][pin][1])
    for port, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT':
            found['port:' + port] = (None, port, net)
    return found


# PATCH
class Patch:
    def __init__(self, start, new, cells, start_values, new_values, prefix):
        self.start = start
        self.new = new
        self.cells = cells
        self.start_values = start_values
        self.new_values = new_values
        self.prefix = prefix
        self.by_signature = collections.defaultdict(list)
        for net in start.net_driver:
            if net in start_values.values:
                self.by_signature[start_values.values[net]].append(net)
        self.realized = {}
        self.cells_added = []
        self.nets_added = []
        self.connections = []
        self.reconnections = []
        self.reused = {}
        self.registers_added = []

    def start_candidate(self, signature):
        candidates = [net for net in self.by_signature.get(signature, [])
                      if self.start_values.values.get(net) == signature]
        if not candidates:
            return None

        def rank(net):
            driver = self.start.net_driver[net]
            name = driver[1] if driver[0] == 'pin' else ''
            repaired = re.match(r'(hold|rebuffer|split|wire|clone|buffer|input|output|port)', clean(name)) is not None
            return (repaired, len(self.start.net_loads.get(net, [])), net)

        return min(candidates, key=rank)

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        signature = self.new_values.net(net)
        existing = self.start_candidate(signature)
        driver = self.new.net_driver.get(net)
        if existing is not None and not self.new_register_output(driver):
            self.realized[net] = existing
            self.reused[net] = existing
            return existing
        if driver is None or driver[0] == 'port':
            raise RuntimeError(f'net {net} of the new netlist has no counterpart in the start database')
        inst = self.new.insts[driver[1]]
        kind = self.cells.get(inst['master'], {}).get('kind', 'block')
        if kind == 'flop':
            created = self.add_register(inst)
        elif kind == 'logic':
            created = self.add_logic(inst)
        else:
            raise RuntimeError(f'net {net} is driven by {inst["master"]} {inst["name"]}, which the patch cannot copy')
        return created[driver[2]]

    def new_register_output(self, driver):
        if driver is None or driver[0] != 'pin':
            return False
        inst = self.new.insts[driver[1]]
        if self.cells.get(inst['master'], {}).get('kind') != 'flop':
            return False
        return inst['name'] not in self.start.insts

    def new_net(self, original):
        name = f'{self.prefix}net_{len(self.nets_added)}'
        self.nets_added.append(name)
        self.realized[original] = name
        return name

    def add_logic(self, inst):
        outputs = {}
        name = f'{self.prefix}{clean(inst["name"]).strip("_")}'
        for pin, (direction, net) in inst['pins'].items():
            if direction == 'OUTPUT' and net != '-':
                outputs[pin] = self.new_net(net)
        self.cells_added.append((name, inst['master']))
        for pin, (direction, net) in sorted(inst['pins'].items()):
            if direction == 'OUTPUT':
                if pin in outputs:
                    self.connections.append((name, pin, outputs[pin]))
                continue
            if net == '-':
                continue
            self.connections.append((name, pin, self.realize(net)))
        return outputs

    def add_register(self, inst):
        outputs = {}
        for pin, (direction, net) in inst['pins'].items():
            if direction == 'OUTPUT' and net != '-':
                outputs[pin] = self.new_net(net)
        self.cells_added.append((inst['name'], inst['master']))
        self.registers_added.append(inst['name'])
        for pin, (direction, net) in sorted(inst['pins'].items()):
            if direction == 'OUTPUT':
                if pin in outputs:
                    self.connections.append((inst['name'], pin, outputs[pin]))
            elif pin != 'CLK':
                self.connections.append((inst['name'], pin, self.realize(net)))
        return outputs


def dead_cells(start, cells, patch):
    """Start logic whose every output lost its loads to the patch's reconnections."""
    used = {net for _, _, net in patch.connections} | {net for _, _, _, net in patch.reconnections}
    gone = {(inst, pin) for inst, pin, _, _ in patch.reconnections}
    dead = set()
    pending = [old for _, _, old, _ in patch.reconnections]
    while pending:
        net = pending.pop()
        driver = start.net_driver.get(net)
        if driver is None or driver[0] != 'pin' or driver[1] in dead:
            continue
        inst = start.insts[driver[1]]
        if cells.get(inst['master'], {}).get('kind') != 'logic':
            continue
        outputs = [other for pin, (direction, other) in inst['pins'].items() if direction == 'OUTPUT' and other != '-']
        loaded = False
        for output in outputs:
            if output in used:
                loaded = True
            for load in start.net_loads.get(output, []):
                if load[0] == 'port' or ((load[1], load[2]) not in gone and load[1] not in dead):
                    loaded = True
        if loaded:
            continue
        dead.add(inst['name'])
        for pin, (direction, other) in inst['pins'].items():
            if direction != 'OUTPUT' and other != '-':
                pending.append(other)
    return dead


def tcl_quote(text):
    return '{' + text + '}'


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='dump of the start database')
    parser.add_argument('--new', required=True, help='dump of the new synthesis')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--constant', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--json', required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split('=')
        constants[port] = int(value)
    start = Netlist(args.start)
    new = Netlist(args.new)
    start_values = Simulator(start, cells, constants)
    new_values = Simulator(new, cells, constants)

    start_points = endpoints(start, cells)
    new_points = endpoints(new, cells)
    # Every start net gets its signature, so that the patch can find it.
    for net in start.net_driver:
        driver = start.net_driver[net]
        if driver[0] == 'pin':
            kind = cells.get(start.insts[driver[1]]['master'], {}).get('kind', 'block')
            if kind == 'gate':
                continue
        start_values.net(net)

    removed = sorted(key for key in start_points if key not in new_points and not key.startswith('gate:'))
    removed = [key for key in removed if not key.startswith('port:scan_out')]
    if removed:
        print('eco_patch: endpoints of the start database missing from the new netlist: ' + ' '.join(removed[:20]))
        return 1

    patch = Patch(start, new, cells, start_values, new_values, args.prefix)
    changed = []
    added = []
    unchanged = 0
    for key in sorted(new_points):
        inst, pin, net = new_points[key]
        if key.startswith('port:scan_out'):
            continue
        if key not in start_points:
            if not key.startswith('register:'):
                print(f'eco_patch: new endpoint {key} is not a register')
                return 1
            added.append(key)
            if inst not in patch.registers_added:
                patch.add_register(new.insts[inst])
            continue
        start_inst, start_pin, start_net = start_points[key]
        if new_values.net(net) == start_values.net(start_net):
            unchanged += 1
            continue
        if key.startswith('port:') or key.startswith('block:') or key.startswith('gate:'):
            print(f'eco_patch: endpoint {key} changes function; the patch handles registers only')
            return 1
        changed.append(key)
        target = patch.realize(net)
        patch.reconnections.append((start_inst, start_pin, start_net, target))

    dead = dead_cells(start, cells, patch)
    with open(args.tcl, 'w') as out:
        out.write('set eco_block [ord::get_db_block]\n')
        out.write('set eco_lib [[ord::get_db] getLibs]\n')
        for name in patch.nets_added:
            out.write(f'odb::dbNet_create $eco_block {tcl_quote(name)}\n')
        for name, master in patch.cells_added:
            out.write(f'::eco_add_cell {tcl_quote(name)} {master}\n')
        for inst, pin, net in patch.connections:
            out.write(f'::eco_connect {tcl_quote(inst)} {pin} {tcl_quote(net)}\n')
        for inst, pin, old, net in patch.reconnections:
            out.write(f'::eco_reconnect {tcl_quote(inst)} {pin} {tcl_quote(old)} {tcl_quote(net)}\n')
        for name in sorted(dead):
            out.write(f'::eco_remove_cell {tcl_quote(name)}\n')
        out.write('set eco_registers_added {' + ' '.join(tcl_quote(name) for name in patch.registers_added) + '}\n')

    masters = collections.Counter(master for _, master in patch.cells_added)
    summary = {
        'endpoints_unchanged': unchanged,
        'registers_changed': [key.split(':', 1)[1] for key in changed],
        'registers_added': [clean(name) for name in patch.registers_added],
        'cells_added': len(patch.cells_added),
        'logic_cells_added': len(patch.cells_added) - len(patch.registers_added),
        'nets_added': len(patch.nets_added),
        'start_nets_reused': len(set(patch.reused.values())),
        'dead_cells_removed': sorted(clean(name) for name in dead),
        'masters': dict(sorted(masters.items())),
    }
    with open(args.json, 'w') as out:
        json.dump(summary, out, indent=1)
    with open(args.report, 'w') as out:
        out.write(f'endpoints unchanged {unchanged}\n')
        out.write(f'registers changed {len(changed)}\n')
        for key in changed:
            out.write(f'  {key}\n')
        out.write(f'registers added {len(patch.registers_added)}\n')
        for name in patch.registers_added:
            out.write(f'  {clean(name)}\n')
        out.write(f'logic cells added {summary["logic_cells_added"]}\n')
        for master, count in sorted(masters.items()):
            out.write(f'  {master} {count}\n')
        out.write(f'start nets reused {summary["start_nets_reused"]}\n')
        out.write(f'dead start cells removed {len(dead)}\n')
        for name in sorted(dead):
            out.write(f'  {clean(name)}\n')
    print(f'eco_patch: {len(dead)} start cells left without loads are removed')
    print(f'eco_patch: {unchanged} endpoints unchanged, {len(changed)} registers changed, '
          f'{len(patch.registers_added)} added, {summary["logic_cells_added"]} logic cells added, '
          f'{summary["start_nets_reused"]} start nets reused')
    return 0


if __name__ == '__main__':
    sys.exit(main())
