#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cells that pass the scan data on: buffers and delay cells, and inverters.
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

# Every flip-flop and latch of the kit. The clock gates (ICG*) hold a latch
# of their own but are not registers.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
REPORTED = 8


def registers(number):
    return f"{number} register" if number == 1 else f"{number} registers"

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}:,.=;#])
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unparsed text {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        result.append((kind, value))
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # (name, direction, (msb, lsb) or None)
        self.widths = {}              # every declared bus: (msb, lsb)
        self.assigns = []             # (left bits, right bits)
        self.instances = []           # (type, name, {pin: bits})
        self.source = None


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        index = 0

        def peek(offset=0):
            return stream[index + offset] if index + offset < len(stream) else (None, None)

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                raise NetlistError(f"{path}: unexpected end of file")
            token = stream[index]
            if expected is not None and token[1] != expected:
                raise NetlistError(f"{path}: expected {expected!r}, found {token[1]!r}")
            index += 1
            return token[1]

        def statement_end():
            while take() != ";":
                pass

        def expression(module):
            # A connection as a list of bit names, most significant first.
            if peek()[1] == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression(module))
                    if take() == "}":
                        return bits
            kind, value = peek()
            if kind == "number":
                take()
                width_text, _, digits = value.partition("'")
                base = digits.lstrip("sS")[0].lower()
                digits = digits.lstrip("sS")[1:].replace("_", "")
                if base == "b":
                    pattern = digits
                elif base == "h" and not re.search(r"[xXzZ]", digits):
                    pattern = bin(int(digits, 16))[2:]
                elif base == "d":
                    pattern = bin(int(digits))[2:]
                else:
                    raise NetlistError(f"{path}: constant {value} not handled")
                width = int(width_text) if width_text else len(pattern)
                pattern = pattern.rjust(width, "0")[-width:]
                return [f"1'b{bit}" for bit in pattern]
            if kind != "word":
                raise NetlistError(f"{path}: unexpected {value!r} in a connection")
            name = take()
            if peek()[1] == "[":
                take("[")
                high = int(take())
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while index < len(stream):
            word = take()
            if word != "module":
                raise NetlistError(f"{path}: expected a module, found {word!r}")
            module = Module(take())
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].source} "
                                   f"and in {path}")
            module.source = path
            if peek()[1] == "(":
                while take() != ")":
                    pass
            take(";")
            order = []
            while True:
                word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    bus = None
                    if peek()[1] == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        bus = (high, low)
                    while True:
                        name = take()
                        if bus:
                            module.widths[name] = bus
                        if word != "wire":
                            order.append((name, word, bus))
                        if take() == ";":
                            break
                elif word == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns.append((left, right))
                elif peek()[0] == "word" or peek()[1] == "#":
                    cell = word
                    if peek()[1] == "#":
                        raise NetlistError(f"{path}: parameters on {cell} not handled")
                    name = take()
                    take("(")
                    pins = {}
                    while peek()[1] != ")":
                        take(".")
                        pin = take()
                        take("(")
                        bits = [] if peek()[1] == ")" else expression(module)
                        take(")")
                        pins[pin] = bits
                        if peek()[1] == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
                else:
                    raise NetlistError(f"{path}: unexpected {word!r} in {module.name}")
            module.ports = order
            modules[module.name] = module
    return modules


class Nets:
    """Union of net names across assigns and the flattened hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def port_bits(name, bus):
    if not bus:
        return [name]
    high, low = bus
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def levels_of(modules):
    # The level of a netlist is its top module, the one that no other module
    # of the same file instantiates.
    placed = {(modules[cell].source, cell)
              for module in modules.values()
              for cell, name, pins in module.instances
              if cell in modules and modules[cell].source == module.source}
    return [name for name, module in modules.items() if (module.source, name) not in placed]


def flatten(modules, top):
    nets = Nets()
    cells = []
    levels = [top] + [name for name in levels_of(modules) if name != top]
    instances = defaultdict(int)

    def local(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def walk(module, prefix, depth, level, level_prefix):
        if module.name in levels:
            level, level_prefix = module.name, prefix
            instances[level] += 1
        if depth > 20:
            raise NetlistError("hierarchy deeper than 20 levels")
        for left, right in module.assigns:
            for target, source in zip(left, right):
                nets.join(local(prefix, source), local(prefix, target))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_prefix = f"{prefix}{name}/"
                for port, direction, bus in child.ports:
                    inner = [child_prefix + bit for bit in port_bits(port, bus)]
                    outer = pins.get(port, [])
                    if not outer:
                        continue
                    if len(outer) != len(inner):
                        raise NetlistError(f"{prefix}{name}: port {port} has {len(inner)} bits, "
                                           f"connection has {len(outer)}")
                    for inside, outside in zip(inner, outer):
                        nets.join(local(prefix, outside), inside)
                walk(child, child_prefix, depth + 1, level, level_prefix)
            else:
                cells.append((cell, prefix + name,
                              {pin: [local(prefix, bit) for bit in bits] for pin, bits in pins.items()},
                              level, (prefix + name)[len(level_prefix):]))

    walk(modules[top], "", 0, top, "")
    return nets, cells, {level: instances[level] for level in levels}


def trace(modules, top):
    nets, cells, levels = flatten(modules, top)
    module = modules[top]

    # Scan loads and repeaters by net.
    loads = defaultdict(list)
    for cell, name, pins, level, local_name in cells:
        if SCAN_FLOP.match(cell):
            for pin in ("SI", "QN"):
                if len(pins.get(pin, [])) != 1:
                    raise NetlistError(f"scan flop {name} has no {pin} connection")
            loads[nets.find(pins["SI"][0])].append(("flop", name, nets.find(pins["QN"][0])))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
                inverts = 1 if INVERTER.match(cell) else 0
                loads[nets.find(pins["A"][0])].append(("repeater", inverts, nets.find(pins["Y"][0])))

    ports = {name: bus for name, direction, bus in module.ports}
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            raise NetlistError(f"{top} has no port {name}")
    scan_in = port_bits("scan_in", ports["scan_in"])[::-1]
    scan_out = port_bits("scan_out", ports["scan_out"])[::-1]
    if len(scan_in) != len(scan_out):
        raise NetlistError("scan_in and scan_out differ in width")
    outputs = {nets.find(bit): index for index, bit in enumerate(scan_out)}

    # Every scan end reachable from a net through repeaters, with the
    # inversions on the way.
    def next_stops(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inversions, None))
            for kind, value, output in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", value, inversions, output))
                else:
                    pending.append((output, inversions + value))
        return found

    chains = []
    problems = []
    used = set()
    limit = len(cells) + 1
    for index, bit in enumerate(scan_in):
        net = nets.find(bit)
        length = 0
        inversions = 0
        first = last = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = last or f"scan_in[{index}]"
                what = "ends" if not stops else f"forks into {len(stops)} scan loads"
                problems.append(f"chain {index} {what} after {where} ({length} flops)")
                break
            kind, value, passed, output = stops[0]
            inversions += passed
            if kind == "port":
                if value != index:
                    problems.append(f"chain {index} leaves on scan_out[{value}]")
                else:
                    chains.append({"chain": index, "length": length, "inversions": inversions,
                                   "inverted": inversions % 2 == 1, "first": first, "last": last})
                break
            if value in used:
                problems.append(f"chain {index} reaches {value} a second time")
                break
            used.add(value)
            first = first or value
            last = value
            length += 1
            inversions += 1   # the scan flop's QN
            net = output
            if length > limit:
                problems.append(f"chain {index} does not end")
                break

    problems += functional_premises(nets, cells, modules, scan_in)

    flops = sum(1 for cell in cells if SCAN_FLOP.match(cell[0]))
    return module, chains, problems, flops, len(scan_in), cells, used, levels


# FUNCTIONAL MODE PREMISES
# The functional constraints take the setup paths from the scan_in ports as
# false. That holds only if each port reaches nothing but SI pins through
# repeaters, and if scan_en reaches every scan flop's SE pin through
# repeaters alone with an even number of inversions, so that scan_en at 0
# makes every scan flop load D. A partition kept as a black box takes the
# port on its own scan_in pin and is proved on its own netlist.
def functional_premises(nets, cells, modules, scan_in):
    problems = []
    pins_on = defaultdict(list)
    for cell, name, pins, level, local_name in cells:
        for pin, bits in pins.items():
            for bit in bits:
                pins_on[nets.find(bit)].append((cell, name, pin, pins))

    def repeater(cell, pins):
        return (BUFFER.match(cell) or INVERTER.match(cell)) and len(pins.get("Y", [])) == 1

    for index, bit in enumerate(scan_in):
        pending = [nets.find(bit)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin, pins in pins_on.get(net, []):
                if repeater(cell, pins) and pin == "A":
                    pending.append(nets.find(pins["Y"][0]))
                elif repeater(cell, pins) and pin == "Y":
                    continue
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    continue
                elif cell not in modules and not re.match(r"^[A-Z]", cell) and pin.startswith("scan_in"):
                    continue
                else:
                    problems.append(f"scan_in[{index}] reaches {name}/{pin} ({cell}), not a scan flop's SI pin")

    enables = {}
    pending = [(nets.find("scan_en"), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, pins in pins_on.get(net, []):
            if repeater(cell, pins) and pin == "A":
                pending.append((nets.find(pins["Y"][0]), inversions + (1 if INVERTER.match(cell) else 0)))
            elif SCAN_FLOP.match(cell) and pin == "SE":
                enables[name] = inversions
    for cell, name, pins, level, local_name in cells:
        if not SCAN_FLOP.match(cell):
            continue
        if name not in enables:
            problems.append(f"the SE pin of {name} is not driven from scan_en through repeaters")
        elif enables[name] % 2:
            problems.append(f"scan_en reaches the SE pin of {name} inverted")
    return problems


# UNCHAINED REGISTERS
# A line of the list reads LEVEL PATTERN REASON, with * in the pattern for
# any run of characters. The pattern is matched against the register's name
# inside its level, so one line covers every placement of a partition.
def read_unchained(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise NetlistError(f"{path}:{number}: expected a level, a pattern and a reason")
        level, pattern, reason = fields
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        entries.append({"line": number, "level": level, "pattern": pattern, "reason": reason,
                        "expression": expression, "matches": 0})
    return entries


def count(cells, used, levels, entries, list_name):
    summary = {level: {"instances": placed, "registers": 0, "on_chains": 0, "listed": 0,
                       "unlisted": 0, "first_unlisted": [], "unlisted_names": {}, "unlisted_cells": {}}
               for level, placed in levels.items()}
    for cell, name, pins, level, local_name in cells:
        if not REGISTER.match(cell):
            continue
        figures = summary[level]
        figures["registers"] += 1
        if name in used:
            figures["on_chains"] += 1
            continue
        entry = next((entry for entry in entries
                      if entry["level"] == level and entry["expression"].fullmatch(local_name)), None)
        if entry:
            entry["matches"] += 1
            figures["listed"] += 1
        else:
            figures["unlisted"] += 1
            if len(figures["first_unlisted"]) < REPORTED:
                figures["first_unlisted"].append(name)

            # Bus bits and the synthesis suffix ($_SDFF_PP0_) are folded, so
            # that the report gives one count for each register name.
            stem = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "", local_name))
            figures["unlisted_names"][stem] = figures["unlisted_names"].get(stem, 0) + 1
            figures["unlisted_cells"][cell] = figures["unlisted_cells"].get(cell, 0) + 1

    problems = []
    for level, figures in summary.items():
        if figures["instances"] == 0:
            problems.append(f"{level} is not placed under the top")
        if figures["unlisted"]:
            problems.append(f"{level} has {registers(figures['unlisted'])} on no chain and not in {list_name}, "
                            f"first {', '.join(figures['first_unlisted'])}")
    for entry in entries:
        if entry["level"] in summary and entry["matches"] == 0:
            problems.append(f"{list_name}:{entry['line']}: {entry['level']} {entry['pattern']} "
                            f"matches no register off the chains")
    return summary, problems


# A layout that must keep the scan connections of another, such as a metal
# ECO, is held to the chains that were traced on that one.
def compare_chains(path, chains, flops):
    try:
        other = json.loads(Path(path).read_text())
        their_chains = {chain["chain"]: chain for chain in other["chains"]}
        their_flops = other["scan_flops"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"cannot read the chains to compare with from {path}: {error}"]
    problems = []
    if flops != their_flops:
        problems.append(f"{flops} scan flops against {their_flops} in {path}")
    ours = {chain["chain"]: chain for chain in chains}
    for number in sorted(set(ours) | set(their_chains)):
        if number not in ours or number not in their_chains:
            problems.append(f"chain {number} is only in {path if number in their_chains else 'this netlist'}")
            continue
        differ = [key for key in ("length", "inversions", "inverted", "first", "last")
                  if ours[number][key] != their_chains[number].get(key)]
        if differ:
            problems.append(f"chain {number} differs from {path} in {', '.join(differ)}")
    return problems


def write_include(path, module, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        "",
    ]
    connections = []
    for name, direction, bus in module.ports:
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        if name in ("clk", "scan_en"):
            connections.append(f"    .{name}({name})")
            continue
        lines.append(f"logic {width}{name};")
        if direction == "input" and name != "scan_in":
            lines.append(f"assign {name} = '0;")
        connections.append(f"    .{name}({name})")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="the bench's chain table")
    parser.add_argument("--unchained", required=True, help="registers allowed off the chains, with reasons")
    parser.add_argument("--same-as", help="chain report of a layout whose chains these must equal")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        module, chains, problems, flops, width, cells, used, levels = trace(modules, args.top)
    except (NetlistError, OSError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        sys.exit(1)

    list_name = Path(args.unchained).name
    try:
        entries = read_unchained(args.unchained)
    except (NetlistError, OSError) as error:
        print(f"SCAN COUNT FAIL: {error}")
        sys.exit(1)
    summary, count_problems = count(cells, used, levels, entries, list_name)

    if width != args.chains:
        problems.append(f"{args.top} has {width} scan ports, {args.chains} expected")
    for chain in chains:
        if chain["length"] == 0:
            problems.append(f"chain {chain['chain']} holds no flop")
    if args.same_as:
        problems += compare_chains(args.same_as, chains, flops)

    unchained = [{key: entry[key] for key in ("line", "level", "pattern", "reason", "matches")}
                 for entry in entries if entry["level"] in summary]
    with open(args.report, "w") as out:
        json.dump({"top": args.top, "scan_flops": flops, "chains": chains, "levels": summary,
                   "unchained": unchained, "problems": problems + count_problems}, out, indent=1)

    for chain in chains:
        print(f"chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions, "
              f"{'inverted' if chain['inverted'] else 'true'}")
    for problem in problems:
        print(f"SCAN TRACE FAIL: {problem}")
    if not problems:
        same = f", equal to those of {args.same_as}" if args.same_as else ""
        print(f"SCAN TRACE PASS: {len(chains)} chains, {flops} scan flops{same}")

    for level, figures in summary.items():
        placed = f" in {figures['instances']} instances" if figures["instances"] != 1 else ""
        print(f"SCAN COUNT {level}: {registers(figures['registers'])}{placed}, {figures['on_chains']} on chains, "
              f"{figures['listed']} listed, {figures['unlisted']} unlisted")
    for entry in unchained:
        print(f"SCAN COUNT listed {entry['level']} {entry['pattern']}: {registers(entry['matches'])}, {entry['reason']}")
    for problem in count_problems:
        print(f"SCAN COUNT FAIL: {problem}")
    for level, figures in summary.items():
        if figures["unlisted"]:
            names = ", ".join(f"{name} {number}" for name, number in figures["unlisted_names"].items())
            types = ", ".join(f"{cell} {number}" for cell, number in figures["unlisted_cells"].items())
            print(f"SCAN COUNT unlisted in {level}: {names} (cells {types})")
    if not count_problems:
        total = sum(figures["registers"] for figures in summary.values())
        listed = sum(figures["listed"] for figures in summary.values())
        print(f"SCAN COUNT PASS: {registers(total)}, {total - listed} on chains, {listed} listed")

    if problems or count_problems:
        sys.exit(1)
    write_include(args.include, module, chains)


if __name__ == "__main__":
    main()
