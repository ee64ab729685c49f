#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Spare types in the order of the flow's cluster, with their masters. The kit
# has no 2:1 mux, so an AND-OR of two pairs stands for it.
SPARE_MASTERS = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "nand4": "NAND4xp75_ASAP7_75t_R",
    "nor4": "NOR4xp75_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",
}
SPARE = re.compile(r"spare_([a-z0-9]+)_(\d+)_(\d+)")
SPARE_TIE = re.compile(r"spare_tie_(\d+)")
REVISION_CELL = re.compile(r"u_metal_revision[./]g_bit\[(\d+)\][./]u_(low|high)")
REVISION_PAIR_MAX_UM = 2.0

# Subclasses of CORE that carry no logic: fill and decap cells are SPACER in
# the kit, taps WELLTAP.
LOGIC_SUBCLASSES = ("", "TIEHIGH", "TIELOW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROTATED = ("E", "W", "FE", "FW")
GRID_UM = 10.0


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = ""
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


class Component:
    def __init__(self, name, master, status, location, orient):
        self.name = name
        self.plain = plain(name)
        self.master = master
        self.status = status
        self.location = location
        self.orient = orient
        self.centre = None


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}


# LEF
def read_lef(path, macros):
    if not path.is_file():
        raise InputError(f"LEF {path} is missing")
    macro = None
    pin = None
    properties = False
    found = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if properties or key == "PROPERTYDEFINITIONS":
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if key == "MACRO":
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
                macro = Macro(words[1])
            continue
        if pin is not None:
            if key == "END" and words[1:2] == [pin]:
                pin = None
            elif key == "DIRECTION" and len(words) >= 2:
                macro.pins[pin] = (words[1], macro.pins[pin][1])
            elif key == "USE" and len(words) >= 2:
                macro.pins[pin] = (macro.pins[pin][0], words[1])
            continue
        if key == "PIN" and len(words) >= 2:
            pin = words[1]
            macro.pins[pin] = (None, "SIGNAL")
        elif key == "CLASS" and len(words) >= 2:
            macro.kind = words[1]
            macro.subclass = words[2] if len(words) > 2 and words[2] != ";" else ""
        elif key == "SIZE":
            try:
                if words[2] != "BY":
                    raise ValueError
                macro.size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}") from None
        elif key == "END" and words[1:2] == [macro.name]:
            if macro.size is None or macro.kind is None:
                raise InputError(f"{path}:{number}: macro {macro.name} has no SIZE or CLASS")
            macros[macro.name] = macro
            macro = None
            found += 1
    if macro is not None:
        raise InputError(f"{path}: macro {macro.name} has no END")
    if not found:
        raise InputError(f"LEF {path} holds no macro")


# DEF
# Statements of one section, each with the number of its first line. The
# generator returns the index of the section's END line.
def statements(lines, start, section, path):
    tokens = []
    first = None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not tokens and words[:2] == ["END", section]:
            return number
        for word in words:
            if word.endswith(";") and word != ";":
                tokens += [word[:-1], ";"]
            else:
                tokens.append(word)
        if tokens and first is None:
            first = number + 1
        while ";" in tokens:
            end = tokens.index(";")
            yield first, tokens[:end]
            tokens = tokens[end + 1:]
            first = number + 1 if tokens else None
    raise InputError(f"{path}: {section} has no END {section}")


def bad_line(path, number, what):
    return InputError(f"{path}:{number}: cannot read {what}")


def read_component(path, number, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise bad_line(path, number, "a component: " + " ".join(tokens[:8]))
    status = location = orient = None
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise bad_line(path, number, f"component {tokens[1]} at {tokens[position]!r}")
        keyword = tokens[position + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = tokens[position + 2:position + 7]
            try:
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    raise ValueError
                location = (int(place[1]), int(place[2]))
            except ValueError:
                raise bad_line(path, number, f"the place of component {tokens[1]}") from None
            status = keyword
            orient = place[4]
            position += 7
        else:
            position += 2
            while position < len(tokens) and tokens[position] != "+":
                position += 1
    return Component(tokens[1], tokens[2], status, location, orient)


def read_net(path, number, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise bad_line(path, number, "a net: " + " ".join(tokens[:8]))
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] != "(":
            raise bad_line(path, number, f"net {tokens[1]} at {tokens[position]!r}")
        try:
            end = tokens.index(")", position)
        except ValueError:
            raise bad_line(path, number, f"net {tokens[1]}: unclosed connection") from None
        if end - position < 3:
            raise bad_line(path, number, f"net {tokens[1]}: short connection")
        connections.append((tokens[position + 1], tokens[position + 2]))
        position = end + 1
    return tokens[1], connections


def read_def(path):
    if not path.is_file():
        raise InputError(f"DEF {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    layout = Layout()
    seen = set()
    number = 0
    while number < len(lines):
        words = lines[number].split()
        key = words[0] if words else ""
        if key == "DESIGN" and len(words) >= 2:
            layout.design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            try:
                layout.dbu = int(words[3])
            except (IndexError, ValueError):
                raise bad_line(path, number + 1, lines[number].strip()) from None
        elif key in ("COMPONENTS", "NETS"):
            try:
                declared = int(words[1])
            except (IndexError, ValueError):
                raise bad_line(path, number + 1, lines[number].strip()) from None
            parsed = 0
            section = statements(lines, number + 1, key, path)
            while True:
                try:
                    line, tokens = next(section)
                except StopIteration as stop:
                    number = stop.value
                    break
                parsed += 1
                if key == "COMPONENTS":
                    component = read_component(path, line, tokens)
                    layout.components[component.name] = component
                else:
                    name, connections = read_net(path, line, tokens)
                    layout.nets[name] = connections
                    for connection in connections:
                        layout.pin_net[connection] = name
            if parsed != declared:
                raise InputError(f"{path}: {key} declares {declared} entries and holds {parsed}")
            seen.add(key)
        number += 1
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise InputError(f"DEF {path} has no {section} section")
    if not layout.dbu:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS line")
    return layout


# NEAREST CELL
# Points are binned on a square grid, and rings of bins are searched outward
# until no nearer point can be left in the next ring.
class Grid:
    def __init__(self, points):
        self.bins = defaultdict(list)
        for point in points:
            self.bins[self.key(point[0], point[1])].append(point)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    @staticmethod
    def key(x, y):
        return int(x // GRID_UM), int(y // GRID_UM)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y):
        column, row = self.key(x, y)
        first_column, last_column, first_row, last_row = self.bounds
        widest = max(abs(column - first_column), abs(column - last_column),
                     abs(row - first_row), abs(row - last_row))
        best = None
        for radius in range(widest + 1):
            if best is not None and (radius - 1) * GRID_UM > best[0]:
                break
            for key in self.ring(column, row, radius):
                for point in self.bins.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point)
        return best


# CHECK
class Check:
    def __init__(self, layout, macros, reach):
        self.layout = layout
        self.macros = macros
        self.reach = reach
        self.failures = []
        self.lines = []
        self.worst = None

    def fail(self, text):
        self.failures.append(text)

    def place(self):
        dbu = self.layout.dbu
        unknown = sorted({component.master for component in self.layout.components.values()
                          if component.master not in self.macros})
        if unknown:
            raise InputError(f"no LEF macro for {len(unknown)} masters of the DEF: {' '.join(unknown[:5])}")
        unplaced = [component.plain for component in self.layout.components.values() if component.location is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} components are not placed, {unplaced[0]} first")
        for component in self.layout.components.values():
            width, height = self.macros[component.master].size
            if component.orient in ROTATED:
                width, height = height, width
            component.centre = (component.location[0] / dbu + width / 2,
                                component.location[1] / dbu + height / 2)

    def loads(self, component, pin):
        net = self.layout.pin_net.get((component.name, pin))
        if net is None:
            return net, 0
        count = 0
        for instance, other_pin in self.layout.nets[net]:
            if (instance, other_pin) == (component.name, pin):
                continue
            if instance == "PIN":
                count += 1
                continue
            other = self.layout.components.get(instance)
            if other is None:
                raise InputError(f"net {net} connects to {instance}, which is no component")
            if other_pin not in self.macros[other.master].pins:
                raise InputError(f"net {plain(net)} connects to pin {other_pin} of {other.plain}, "
                                 f"which {other.master} does not have")
            if self.macros[other.master].pins[other_pin][0] != "OUTPUT":
                count += 1
        return net, count

    def drives(self, component):
        return any(self.loads(component, pin)[1] for pin in self.macros[component.master].signal_pins("OUTPUT"))

    def sort_cells(self):
        self.logic = []
        self.spares = {kind: [] for kind in SPARE_MASTERS}
        self.ties = {}
        self.revision = defaultdict(dict)
        for component in self.layout.components.values():
            name = component.plain
            macro = self.macros[component.master]
            spare = SPARE.fullmatch(name)
            tie = SPARE_TIE.fullmatch(name)
            revision = REVISION_CELL.fullmatch(name)
            if revision:
                self.revision[int(revision.group(1))][revision.group(2)] = component
            if tie:
                self.ties[name] = component
                if macro.kind != "CORE" or macro.subclass != "TIELOW":
                    self.fail(f"{name} is {component.master}, not a tie-low cell")
            elif spare and spare.group(1) in SPARE_MASTERS:
                component.cluster = int(spare.group(2))
                self.spares[spare.group(1)].append(component)
                if component.master != SPARE_MASTERS[spare.group(1)]:
                    self.fail(f"{name} is {component.master}, not {SPARE_MASTERS[spare.group(1)]}")
            elif name.startswith("spare_"):
                self.fail(f"{name} is named as a spare but is no spare_<type>_<cluster>_<index> or spare_tie_<cluster>")
            elif macro.kind == "CORE" and macro.subclass in LOGIC_SUBCLASSES and component.status != "COVER":
                self.logic.append(component)
        if not self.logic:
            raise InputError("the DEF holds no logic cells")
        if not any(self.spares.values()):
            raise InputError("the DEF holds no spare cells")

    # A spare is in use once its output drives a load, and then its inputs
    # belong to the fix, so only a free spare must be tied.
    def check_spares(self):
        tie_nets = set()
        for tie in self.ties.values():
            for pin in self.macros[tie.master].signal_pins("OUTPUT"):
                net = self.layout.pin_net.get((tie.name, pin))
                if net is not None:
                    tie_nets.add(net)
        self.free = {}
        for kind, spares in self.spares.items():
            self.free[kind] = []
            for spare in spares:
                if self.drives(spare):
                    continue
                self.free[kind].append(spare)
                for pin in self.macros[spare.master].signal_pins("INPUT"):
                    net = self.layout.pin_net.get((spare.name, pin))
                    if net is None:
                        self.fail(f"{spare.plain} input {pin} is unconnected")
                    elif net not in tie_nets:
                        self.fail(f"{spare.plain} input {pin} is on net {plain(net)}, not on a spare tie net")

    def check_reach(self):
        self.rows = []
        self.results = []
        for kind, master in SPARE_MASTERS.items():
            free = self.free[kind]
            row = [kind, master, str(len(self.spares[kind])), str(len(self.spares[kind]) - len(free))]
            if not free:
                self.rows.append(row + ["-", "-"])
                self.results.append(("FAIL", kind, "no free spare of this type"))
                continue
            grid = Grid([spare.centre for spare in free])
            worst = None
            for cell in self.logic:
                distance, _ = grid.nearest(*cell.centre)
                if worst is None or distance > worst[0]:
                    worst = (distance, cell)
            distance, cell = worst
            where = f"{cell.plain} ({cell.centre[0]:.2f}, {cell.centre[1]:.2f})"
            self.rows.append(row + [f"{distance:.2f}", where])
            if distance > self.reach:
                self.results.append(("FAIL", kind, f"{distance:.2f} um from {where} to the nearest free spare, "
                                                   f"over {self.reach:g} um"))
            else:
                self.results.append(("PASS", kind, f"{distance:.2f} um, within {self.reach:g} um"))
            if self.worst is None or distance > self.worst[0]:
                self.worst = (distance, kind)

    def cluster_notes(self):
        clusters = defaultdict(list)
        for spares in self.spares.values():
            for spare in spares:
                clusters[spare.cluster].append(spare.centre)
        for name, tie in self.ties.items():
            clusters[int(SPARE_TIE.fullmatch(name).group(1))].append(tie.centre)
        self.clusters = len(clusters)
        logic = Grid([cell.centre for cell in self.logic])
        spans = []
        distances = []
        for cluster, centres in clusters.items():
            xs = [centre[0] for centre in centres]
            ys = [centre[1] for centre in centres]
            spans.append((max(xs) - min(xs) + max(ys) - min(ys), cluster))
            middle = (sum(xs) / len(xs), sum(ys) / len(ys))
            distances.append((logic.nearest(*middle)[0], cluster))
        span, cluster = max(spans)
        self.lines.append(f"note widest cluster: {cluster}, {span:.2f} um from corner to corner")
        distance, cluster = max(distances)
        self.lines.append(f"note cluster farthest from logic: {cluster}, {distance:.2f} um from its middle "
                          "to the nearest logic cell")

    # Each revision bit is a tie-low and tie-high pair, exactly one of which
    # drives the revision logic.
    def check_revision(self, bits):
        self.revision_rows = []
        value = 0
        valid = True
        for bit in sorted(set(self.revision) | set(range(bits))):
            pair = self.revision.get(bit, {})
            if bit >= bits:
                self.fail(f"revision bit {bit} is found, but the field has {bits} bits")
                valid = False
                continue
            missing = [side for side in ("low", "high") if side not in pair]
            if missing:
                self.fail(f"revision bit {bit} has no u_{' and no u_'.join(missing)} cell")
                self.revision_rows.append([str(bit), "-", "-", "-"])
                valid = False
                continue
            low, high = pair["low"], pair["high"]
            apart = abs(low.centre[0] - high.centre[0]) + abs(low.centre[1] - high.centre[1])
            drivers = [cell for cell in (low, high) if self.drives(cell)]
            if apart > REVISION_PAIR_MAX_UM:
                self.fail(f"revision bit {bit}: its tie cells are {apart:.2f} um apart, "
                          f"over {REVISION_PAIR_MAX_UM:g} um")
            if len(drivers) != 1:
                self.fail(f"revision bit {bit}: {'both' if drivers else 'neither'} of its tie cells "
                          f"{'drive' if drivers else 'drives'} the revision logic")
                self.revision_rows.append([str(bit), "-", "both" if drivers else "neither", f"{apart:.2f}"])
                valid = False
                continue
            bit_value = 1 if drivers[0] is high else 0
            value |= bit_value << bit
            self.revision_rows.append([str(bit), str(bit_value), drivers[0].plain, f"{apart:.2f}"])
        self.revision_value = f"{value} (0b{value:0{bits}b})" if valid else "unknown"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def run(arguments):
    macros = {}
    for path in arguments.lef:
        read_lef(Path(path), macros)
    layout = read_def(Path(arguments.def_file))
    check = Check(layout, macros, arguments.reach_um)
    check.place()
    check.sort_cells()
    check.check_spares()
    check.check_reach()
    check.cluster_notes()
    if arguments.revision_bits:
        check.check_revision(arguments.revision_bits)

    lines = [f"design {layout.design} from {arguments.def_file}",
             f"level {arguments.level}, Manhattan distances between cell centres, reach {arguments.reach_um:g} um",
             ""]
    lines += table([["type", "master", "spares", "in use", "distance um", "farthest logic cell (um)"]] + check.rows)
    lines.append("")
    if arguments.revision_bits:
        lines += table([["revision bit", "value", "driving cell", "pair distance um"]] + check.revision_rows)
        lines += [f"revision {check.revision_value}", ""]
    total = sum(len(spares) for spares in check.spares.values())
    used = total - sum(len(free) for free in check.free.values())
    largest = f"{check.worst[0]:.2f} um ({check.worst[1]})" if check.worst else "none"
    clusters = f"{check.clusters} cluster" + ("" if check.clusters == 1 else "s")
    lines.append(f"spares {total} in {clusters}, {used} in use, {len(check.logic)} logic cells, "
                 f"largest distance {largest}, reach {arguments.reach_um:g} um")
    lines += check.lines
    lines += [f"{verdict} {kind}: {text}" for verdict, kind, text in check.results]
    lines += [f"FAIL: {text}" for text in check.failures]
    failed = len(check.failures) + sum(verdict == "FAIL" for verdict, _, _ in check.results)
    lines.append(f"SPARES FAIL ({failed})" if failed else "SPARES PASS")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest distance from a logic cell to a free spare of each type")
    parser.add_argument("--revision-bits", type=int, default=0, help="metal revision pairs that the level holds")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        lines, failed = run(arguments)
    except InputError as error:
        lines = [f"design ? from {arguments.def_file}", f"FAIL: cannot check the spares: {error}", "SPARES FAIL (1)"]
        failed = 1
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
