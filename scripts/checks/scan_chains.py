#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# Cells that pass the scan data on: buffers and delay cells, and inverters.
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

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


def flatten(modules, top):
    nets = Nets()
    cells = []

    def local(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def walk(module, prefix, depth):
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
                walk(child, child_prefix, depth + 1)
            else:
                cells.append((cell, prefix + name,
                              {pin: [local(prefix, bit) for bit in bits] for pin, bits in pins.items()}))

    walk(modules[top], "", 0)
    return nets, cells


def trace(modules, top):
    nets, cells = flatten(modules, top)
    module = modules[top]

    # Scan loads and repeaters by net.
    loads = defaultdict(list)
    for cell, name, pins in cells:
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
    for name in ("scan_in", "scan_out"):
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

    flops = sum(1 for cell, name, pins in cells if SCAN_FLOP.match(cell))
    if flops != len(used):
        problems.append(f"{flops - len(used)} of {flops} scan flops are on no chain")
    return module, chains, problems, flops, len(scan_in)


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
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        module, chains, problems, flops, width = trace(modules, args.top)
    except (NetlistError, OSError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        sys.exit(1)

    if width != args.chains:
        problems.append(f"{args.top} has {width} scan ports, {args.chains} expected")
    for chain in chains:
        if chain["length"] == 0:
            problems.append(f"chain {chain['chain']} holds no flop")

    with open(args.report, "w") as out:
        json.dump({"top": args.top, "scan_flops": flops, "chains": chains, "problems": problems}, out, indent=1)
    for chain in chains:
        print(f"chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions, "
              f"{'inverted' if chain['inverted'] else 'true'}")
    if problems:
        for problem in problems:
            print(f"SCAN TRACE FAIL: {problem}")
        sys.exit(1)
    write_include(args.include, module, chains)
    print(f"SCAN TRACE PASS: {len(chains)} chains, {flops} scan flops")


if __name__ == "__main__":
    main()
