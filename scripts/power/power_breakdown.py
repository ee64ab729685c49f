#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOLERANCE = 0.005  # relative, for every sum against report.json

STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
SPARE = re.compile(r"(spare_|u_metal_revision\.)")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SRAM_OUTPUTS = {"rd_out", "rdata_out"}
PHYSICAL = re.compile(r"(?:DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(?:R|L|SL)$")
LEVELS = ("band_slice", "adaptation", "lockhart_nlc")
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "ports and repair (unattributed)"
PARTITION_BUSES = "buses to the partitions"
LINK_PARTITIONS = ("adaptation",)
CONFIGURATION_PINS = ("coef_", "cfg_")
BAND_PINS = ("band_in_",)
CONFIGURATION_BIT = 1
BAND_BIT = 2
OUTSIDE_BIT = 4  # any endpoint but a slice's input pin
FIRST_PIN_BIT = 8  # then one bit for each other slice pin

# UNITS
# A register, clock gate or SRAM belongs to the first unit whose prefix starts
# its name. Other cells follow their cones.
UNITS = {
    "band_slice": [
        ("deskew line (u_deskew)", ("u_deskew.",)),
        ("term generation (u_terms)", ("u_terms.",)),
        ("in-band kernel (u_inband)", ("u_inband.",)),
        ("fold kernel (u_fold)", ("u_fold.",)),
        ("coefficient registers (u_coef)", ("u_coef.",)),
        ("slice registers (band_slice.sv)", None),
    ],
    "adaptation": [
        ("capture (u_capture, u_window)", ("u_capture.", "u_window.")),
        ("correlators (u_correlator)", ("u_correlator.", "u_lane")),
        ("coefficient banks (u_coef_banks)", ("u_coef_banks.",)),
        ("sequencer (u_sequencer)", ("u_sequencer.",)),
        ("configuration (u_config)", ("u_config.",)),
        ("port registers (adaptation.sv)", None),
    ],
    "lockhart_nlc": [
        ("subtraction", ("difference", "fold_below", "corr_out_")),
        ("links", ("link_", "response_", "status_out_", "basis_forward_", "coef_forward_",
                   "adapt_request_", "answer_")),
        ("configuration", ("packet_", "band_registers", "deskew_write", "clip_flag", "clip_count")),
        ("reset", ("u_reset_sync.", "partition_reset_n", "local_reset_n")),
    ],
}
TOP_UNIT_TEXT = {
    "subtraction": "difference, fold_below, corr_out",
    "links": "residual link and basis forwarding into u_adapt, status stream, answer delay",
    "configuration": "packet decode, register writes, band_registers, clip counters",
    "reset": "u_reset_sync, partition_reset_n, local_reset_n",
    PARTITION_BUSES: "top cells on the slices' pins",
}


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def percent_off(value, reference):
    return 0.0 if reference == 0 else round(100.0 * (value - reference) / reference, 3) + 0.0


def wires_unit(partition):
    return f"top cells on {partition.name}'s pins"


# NETLIST
# One flat module as the layout export writes it: ports and wires with plain
# ranges, and pins that take a net, a bit or a concatenation of these.

TOKEN = re.compile(r"\s*(?:(?P<escaped>\\\S+)|(?P<number>\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{}:;,.]))")


class Instance:
    __slots__ = ("name", "cell", "pins", "kind", "unit", "index")

    def __init__(self, name, cell, pins):
        self.name, self.cell, self.pins = name, cell, pins
        self.kind = self.unit = None
        self.index = -1


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}        # port: direction
        self.port_bits = {}    # net of a port bit: direction
        self.buses = {}        # net: its bit nets, most significant first
        self.instances = []
        self.text = path.read_text()
        self.tokens = self._tokens()
        self.next = 0
        self._parse()

    def _fail(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: {what}")

    def _tokens(self):
        tokens, position, end = [], 0, len(self.text.rstrip())
        while position < end:
            match = TOKEN.match(self.text, position)
            if not match:
                self._fail(position, f"cannot parse {self.text[position:position + 40].split(chr(10))[0]!r}")
            kind = match.lastgroup
            value = match[kind]
            tokens.append((kind, value[1:] if kind == "escaped" else value, match.start(kind)))
            position = match.end()
        return tokens

    def peek(self, offset=0):
        index = self.next + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, *values, kind=None):
        token = self.peek()
        if (values and token[1] not in values) or (kind and token[0] not in kind) or token[0] == "end":
            self._fail(token[2], f"expected {' or '.join(values) or '/'.join(kind)}, found {token[1]!r}")
        self.next += 1
        return token

    def name(self):
        return self.take(kind=("name", "escaped"))[1]

    def number(self):
        return int(self.take(kind=("number",))[1])

    def bits(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = self.bits()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.bits()
            self.take("}")
            return bits
        net = self.name()
        if self.peek()[1] != "[":
            return self.buses.get(net, [net])
        self.take("[")
        bit = self.number()
        self.take("]")
        return [f"{net}[{bit}]"]

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            width = range(high, low + step, step)
        while True:
            net = self.name()
            if width is not None:
                self.buses[net] = [f"{net}[{bit}]" for bit in width]
            if direction != "wire":
                self.ports[net] = direction
                for bit in self.buses.get(net, [net]):
                    self.port_bits[bit] = direction
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def _parse(self):
        while self.next < len(self.tokens):
            kind, value, position = self.peek()
            if kind == "name" and value == "module":
                if self.module is not None:
                    self._fail(position, "a second module: the netlist is not flat")
                self.take("module")
                self.module = self.name()
                self.take("(")
                while self.peek()[1] != ")":
                    self.name()
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
            elif kind == "name" and value in ("input", "output", "inout", "wire"):
                self.take(value)
                self.declaration(value)
            elif kind == "name" and value == "endmodule":
                self.take("endmodule")
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped") and self.peek(2)[1] == "(":
                cell = self.name()
                instance = self.name()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.bits()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append(Instance(instance, cell, pins))
            else:
                self._fail(position, f"unexpected {value!r}")
        if self.module is None:
            raise Failure(f"{self.path}: no module")


# SIGN-OFF FOLDER

class Level:
    def __init__(self, name, folder):
        self.name, self.folder = name, Path(folder)
        if not self.folder.is_dir():
            raise Failure(f"missing folder {self.folder}")
        report = json.loads(need(self.folder / "report.json").read_text())
        self.figures = report.get("figures", {})
        for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                       "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                       "macro_power_mw", "workload_ns"):
            if not isinstance(self.figures.get(figure), (int, float)):
                raise Failure(f"{self.folder / 'report.json'} has no figure {figure}")
        self.netlist = Netlist(need(self.folder / "layout" / "final.v"))
        self.rows = self._instances(need(self.folder / "power" / "instances.tsv"))
        self.groups_signoff = self._signoff_groups(need(self.folder / "power" / "clocks.log"))
        self.activity_path = need(self.folder / "activity" / "activity.tcl")

    def _instances(self, path):
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: not the table of instance power")
        rows = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 fields")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: not a number")
            if any(math.isnan(value) for value in values):
                raise Failure(f"{path}:{number}: not a number")
            rows[fields[0]] = (fields[1], *values)
        return rows

    def _signoff_groups(self, path):
        text = path.read_text()
        if "SCRIPT FINISHED" not in text:
            raise Failure(f"{path}: the clock session did not finish")
        return {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}

    def activity(self, keys):
        wanted, found = set(keys), {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        with open(self.activity_path) as handle:
            for line in handle:
                if not line.startswith("set "):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if match:
                    key = re.sub(r"\\(.)", r"\1", match[1])
                    if key in wanted:
                        found[key] = (float(match[2]), float(match[3]))
        return found


def macro_milliwatts(level):
    figures = {}
    for path in (ROOT / "signoff" / f"{level}.toml", ROOT / "signoff" / f"{level}.limits.toml"):
        if path.is_file():
            with open(path, "rb") as handle:
                figures |= tomllib.load(handle).get("power", {}).get("macro_mw", {})
    return figures


# ANALYSIS

class Analysis:
    def __init__(self, level, partitions):
        self.level = level
        self.partitions = partitions  # module name: Level
        netlist = level.netlist
        self.instances = netlist.instances
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self._connect()
        self._check_against_table()
        self._trace_clock()
        self._name_units()
        self._follow_cones()
        self._merge_partition_rows()

    # CONNECTIVITY

    def _outputs(self, instance):
        cell = instance.cell
        if STANDARD_CELL.search(cell):
            return STANDARD_OUTPUTS & instance.pins.keys()
        if cell in self.partitions:
            ports = self.partitions[cell].netlist.ports
            unknown = instance.pins.keys() - ports.keys()
            if unknown:
                raise Failure(f"{instance.name}: {cell} has no port {sorted(unknown)[0]}")
            return {pin for pin in instance.pins if ports[pin] == "output"}
        return {pin for pin in instance.pins if pin in SRAM_OUTPUTS or pin.endswith("_out")}

    def _kind(self, instance):
        cell, pins = instance.cell, instance.pins
        if STANDARD_CELL.search(cell):
            if not pins:
                return "physical"
            if "GCLK" in pins:
                return "gate"
            if "CLK" in pins and ({"Q", "QN"} & pins.keys()):
                return "register"
            return "combinational"
        if cell in self.partitions or cell in LEVELS:
            return "partition"
        if cell.startswith("fake"):
            return "sram"
        raise Failure(f"{self.level.netlist.path}: instance {instance.name} of {cell} is neither a kit cell, an SRAM nor a partition")

    def _connect(self):
        for index, instance in enumerate(self.instances):
            instance.index = index
            instance.kind = self._kind(instance)
            if instance.kind == "partition" and instance.cell not in self.partitions:
                raise Failure(f"{instance.name} places {instance.cell}, whose sign-off folder was not given (--level {instance.cell}=...)")
            outputs = self._outputs(instance)
            # A spare cell or an unused revision tie leaves its output open.
            if instance.kind == "combinational" and not outputs and SPARE.match(instance.name):
                pass
            elif instance.kind != "physical" and not outputs:
                raise Failure(f"{instance.name} ({instance.cell}) has no output pin")
            for pin, nets in instance.pins.items():
                for net in nets:
                    (self.drivers if pin in outputs else self.sinks)[net].append((index, pin))
        for net, direction in self.level.netlist.port_bits.items():
            (self.drivers if direction == "input" else self.sinks)[net].append((-1, net))

    def _check_against_table(self):
        names = {instance.name for instance in self.instances}
        table = self.level.rows
        # Accept rows without power for fillers, decaps and tap cells, because
        # the Verilog export leaves them out.
        self.physical = sorted(name for name, row in table.items()
                               if name not in names and PHYSICAL.match(row[0]) and not any(row[1:]))
        physical = set(self.physical)
        missing = [name for name in table if name not in names and name not in physical]
        if missing:
            raise Failure(f"{len(missing)} instances of {self.level.folder}/power/instances.tsv are not in the netlist, e.g. {missing[0]}")
        unpowered = [name for name in names if name not in table]
        if unpowered:
            raise Failure(f"{len(unpowered)} instances of the netlist have no row in instances.tsv, e.g. {unpowered[0]}")
        for instance in self.instances:
            if table[instance.name][0] != instance.cell:
                raise Failure(f"{instance.name} is {instance.cell} in the netlist and {table[instance.name][0]} in instances.tsv")

    def out_nets(self, instance):
        outputs = self._outputs(instance)
        return [net for pin in outputs for net in instance.pins[pin]]

    def in_nets(self, instance):
        outputs = self._outputs(instance)
        return [net for pin, nets in instance.pins.items() if pin not in outputs for net in nets]

    # CLOCK NETWORK

    @staticmethod
    def clock_pin(instance, pin):
        if instance.kind in ("register", "gate"):
            return pin == "CLK"
        if instance.kind in ("sram", "partition"):
            return "clk" in pin.lower()
        return False

    def _trace_clock(self):
        instances = self.instances
        sink_nets = {net for instance in instances if instance.kind in ("register", "sram", "partition", "gate")
                     for pin, nets in instance.pins.items() if self.clock_pin(instance, pin) for net in nets}
        roots = set()
        for net in sink_nets:
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = self.drivers.get(net, [])
                if len(driver) != 1 or driver[0][0] < 0:
                    roots.add(net)
                    break
                cell = instances[driver[0][0]]
                inputs = ["CLK"] if cell.kind == "gate" else [pin for pin in cell.pins if pin not in self._outputs(cell)]
                if cell.kind not in ("gate", "combinational") or len(inputs) != 1 or len(cell.pins[inputs[0]]) != 1:
                    roots.add(net)
                    break
                net = cell.pins[inputs[0]][0]
        self.clock_roots = sorted(roots)
        self.clock_cells = set()       # buffers, inverters and gates, by index
        self.clock_depth = {}          # net: buffers and inverters from the root
        self.clock_sinks = []          # (instance index, pin, net, depth)
        queue = collections.deque((net, 0) for net in self.clock_roots)
        for net, _ in queue:
            self.clock_depth[net] = 0
        while queue:
            net, depth = queue.popleft()
            for index, pin in self.sinks.get(net, []):
                if index < 0:
                    continue
                instance = instances[index]
                if instance.kind in ("register", "sram", "partition"):
                    self.clock_sinks.append((index, pin, net, depth))
                    continue
                if instance.kind == "gate" and pin != "CLK":
                    continue
                self.clock_cells.add(index)
                step = 0 if instance.kind == "gate" else 1
                for out in self.out_nets(instance):
                    if out not in self.clock_depth:
                        self.clock_depth[out] = depth + step
                        queue.append((out, depth + step))

    # UNITS

    def unit_by_name(self, instance):
        name = instance.name
        if instance.kind == "partition":
            return f"partition {name} ({instance.cell})"
        rules = UNITS[self.level.name]
        for unit, prefixes in rules:
            if prefixes and name.startswith(prefixes):
                return unit
        if instance.kind in ("register", "sram", "gate"):
            if rules[-1][1] is None and not name.startswith("u_"):
                return rules[-1][0]
            raise Failure(f"{self.level.name}: the {instance.kind} {name} belongs to no unit")
        if re.match(r"u_\w+\.", name):
            raise Failure(f"{self.level.name}: the cell {name} belongs to no unit")
        return None

    def _name_units(self):
        self.unit_order = [unit for unit, _ in UNITS[self.level.name]]
        partitions = sorted((instance for instance in self.instances if instance.kind == "partition"), key=lambda instance: instance.name)
        self.unit_order += [wires_unit(instance) for instance in partitions]
        self.partition_units = [self.unit_by_name(instance) for instance in partitions]
        for instance in self.instances:
            if instance.kind in ("register", "sram", "gate", "partition"):
                instance.unit = self.unit_by_name(instance)
            elif instance.kind == "combinational" and re.match(r"u_\w+\.", instance.name):
                instance.unit = self.unit_by_name(instance)

    def _follow_cones(self):
        instances = self.instances
        endpoint_kinds = ("register", "sram", "gate", "partition")
        unit_mask = dict.fromkeys(self.unit_order, 0)
        bit_of = {}
        for instance in instances:
            if instance.kind in endpoint_kinds:
                bit_of[instance.index] = 1 << len(bit_of)
                # Keep the top's cells on a partition's pins apart from the
                # partition's own run, whose power is counted whole.
                unit = wires_unit(instance) if instance.kind == "partition" else instance.unit
                unit_mask.setdefault(unit, 0)
                unit_mask[unit] |= bit_of[instance.index]
        units = list(unit_mask)
        port_base = len(bit_of)
        port_bit = {net: 1 << (port_base + number) for number, net in enumerate(sorted(self.level.netlist.port_bits))}
        walked = [instance.index for instance in instances
                  if instance.kind == "combinational" and instance.index not in self.clock_cells]
        walked_set = set(walked)
        # TOPOLOGICAL ORDER
        feeds = collections.defaultdict(list)
        waiting = dict.fromkeys(walked, 0)
        for index in walked:
            for net in self.out_nets(instances[index]):
                for sink, _ in self.sinks.get(net, []):
                    if sink in walked_set:
                        feeds[index].append(sink)
                        waiting[sink] += 1
        order = [index for index in walked if waiting[index] == 0]
        for index in order:
            for sink in feeds[index]:
                waiting[sink] -= 1
                if waiting[sink] == 0:
                    order.append(sink)
        if len(order) != len(walked):
            looped = [instances[index].name for index in walked if waiting[index]]
            raise Failure(f"{self.level.name}: a combinational loop through {len(looped)} cells, e.g. {looped[0]}")
        self.walk_order = order
        forward = {}
        for index in reversed(order):
            mask = 0
            for net in self.out_nets(instances[index]):
                for sink, pin in self.sinks.get(net, []):
                    if sink < 0:
                        mask |= port_bit[pin]
                    elif sink in walked_set:
                        mask |= forward[sink]
                    elif sink in bit_of and not self.clock_pin(instances[sink], pin):
                        mask |= bit_of[sink]
            forward[index] = mask
        backward = {}
        for index in order:
            mask = 0
            for net in self.in_nets(instances[index]):
                for driver, pin in self.drivers.get(net, []):
                    if driver < 0:
                        mask |= port_bit[pin]
                    elif driver in walked_set:
                        mask |= backward[driver]
                    elif driver in bit_of:
                        mask |= bit_of[driver]
            backward[index] = mask
        self.by_direction = collections.Counter()
        for index in walked:
            instance = instances[index]
            if instance.unit:
                self.by_direction["name"] += 1
                continue
            for direction, masks in (("forward", forward), ("backward", backward)):
                counts = [((masks[index] & unit_mask[unit]).bit_count(), -number, unit)
                          for number, unit in enumerate(units)]
                best = max(counts)
                if best[0]:
                    instance.unit = best[2]
                    self.by_direction[direction] += 1
                    break
            else:
                instance.unit = UNATTRIBUTED
                self.by_direction["none"] += 1
        for index in self.clock_cells:
            instances[index].unit = CLOCK_TREE

    # PARTITION ROWS

    def _pin_classes(self, slices):
        instances = self.instances
        other_pins = {}
        classes = {}
        walked = set(self.walk_order)
        for index in reversed(self.walk_order):
            found = 0
            for net in self.out_nets(instances[index]):
                for sink, pin in self.sinks.get(net, []):
                    if sink in walked:
                        found |= classes[sink]
                    elif sink < 0:
                        found |= OUTSIDE_BIT
                    elif sink in slices:
                        if self.clock_pin(instances[sink], pin):
                            continue
                        if pin.startswith(CONFIGURATION_PINS):
                            found |= CONFIGURATION_BIT
                        elif pin.startswith(BAND_PINS):
                            found |= BAND_BIT
                        else:
                            found |= FIRST_PIN_BIT << other_pins.setdefault(pin, len(other_pins))
                    elif instances[sink].kind in ("register", "sram", "gate", "partition"):
                        if not self.clock_pin(instances[sink], pin):
                            found |= OUTSIDE_BIT
            classes[index] = found
        return classes, {FIRST_PIN_BIT << number: pin for pin, number in other_pins.items()}

    def _merge_partition_rows(self):
        self.partition_rule = None
        partitions = {wires_unit(instance): instance for instance in self.instances if instance.kind == "partition"}
        if not partitions:
            return
        if "links" not in self.unit_order:
            raise Failure(f"{self.level.name} places partitions but has no unit links")
        slices = {instance.index for instance in partitions.values() if instance.cell not in LINK_PARTITIONS}
        classes, other_pins = self._pin_classes(slices)
        linked = []
        on_slices = []
        for instance in self.instances:
            partition = partitions.get(instance.unit)
            if partition is None:
                continue
            (linked if partition.cell in LINK_PARTITIONS else on_slices).append(instance)

        # The scan, reset and output buffers on the slices' pins belong to
        # neither configuration nor subtraction, so the slices' rows stay one.
        misfits = [instance for instance in on_slices if classes[instance.index] not in (CONFIGURATION_BIT, BAND_BIT)]
        if on_slices and not misfits:
            raise Failure(f"{self.level.name}: every top cell on the slices' pins reaches only configuration or band_in pins")
        for instance in linked:
            instance.unit = "links"
        for instance in on_slices:
            instance.unit = PARTITION_BUSES
        self.unit_order = [unit for unit in self.unit_order if unit not in partitions]
        if on_slices:
            self.unit_order.append(PARTITION_BUSES)
        self.partition_rule = {
            "linked": len(linked),
            "link_partitions": sorted(instance.name for instance in partitions.values() if instance.cell in LINK_PARTITIONS),
            "on_slices": len(on_slices),
            "other_pins": sorted({pin for instance in misfits for bit, pin in other_pins.items() if classes[instance.index] & bit}),
            "other": sum(1 for instance in misfits if classes[instance.index] >= FIRST_PIN_BIT),
            "no_slice_pin": sum(1 for instance in misfits if not classes[instance.index] & ~OUTSIDE_BIT),
            "both": sum(1 for instance in misfits
                        if classes[instance.index] & CONFIGURATION_BIT and classes[instance.index] & BAND_BIT),
        }


# TABLES

def mw(value):
    return f"{value:.3f}"


def table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    align = align or ["l"] + ["r"] * (len(header) - 1)

    def line(row):
        cells = [cell.ljust(width) if side == "l" else cell.rjust(width) for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def spell(items):
    items = [str(item) for item in items]
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def partition_notes(rule):
    notes = ["A partition's row is the power_mw of its own run alone."]
    if rule["linked"]:
        notes.append(f"The {rule['linked']} top cells on the pins of {spell(rule['link_partitions'])} are counted in links, "
                     f"which carries the basis forwarding and the residual link into the adaptation partition.")
    if not rule["on_slices"]:
        return notes
    reasons = []
    if rule["other"]:
        reasons.append(f"{rule['other']} reach the {spell(rule['other_pins'])} pin{'s' if len(rule['other_pins']) > 1 else ''}")
    if rule["both"]:
        reasons.append(f"{rule['both']} reach both coefficient or cfg pins and band_in pins")
    if rule["no_slice_pin"]:
        reasons.append(f"{rule['no_slice_pin']} reach no input pin of a slice and follow the slice outputs that drive them")
    notes.append(f"The {rule['on_slices']} top cells on the pins of the slices are kept in one row, buses to the partitions, "
                 f"because they do not split cleanly into configuration (cone reaching only coefficient and cfg pins) and "
                 f"subtraction (cone reaching only band_in pins). Of these cells, {spell(reasons)}.")
    return notes


class Summary:
    def __init__(self):
        self.cells = self.registers = 0
        self.internal = self.switching = self.leakage = self.fixed = 0.0

    def add(self, row, instance=None, fixed=0.0):
        self.cells += 1
        if instance is not None and instance.kind == "register":
            self.registers += 1
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.fixed += fixed

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.fixed


def describe_level(analysis, levels, document):
    level = analysis.level
    figures = level.figures
    rows = level.rows
    instances = analysis.instances
    macro_mw = macro_milliwatts(level.name)
    fixed_of = {}
    for instance in instances:
        if instance.kind == "sram":
            if instance.cell not in macro_mw:
                raise Failure(f"{level.name}: no [power] macro_mw for {instance.cell} in signoff/{level.name}*.toml")
            fixed_of[instance.index] = float(macro_mw[instance.cell])
        elif instance.kind == "partition":
            fixed_of[instance.index] = float(levels[instance.cell].figures["power_mw"])

    # POWER BY GROUP
    groups = {name: Summary() for name in ("clock network", "registers", "combinational logic",
                                           "SRAM Liberty power", "SRAM fixed figure", "partitions as counted")}
    for instance in instances:
        row = rows[instance.name]
        if instance.index in analysis.clock_cells:
            groups["clock network"].add(row, instance)
        elif instance.kind == "register":
            groups["registers"].add(row, instance)
        elif instance.kind == "sram":
            groups["SRAM Liberty power"].add(row, instance)
            groups["SRAM fixed figure"].add((None, 0.0, 0.0, 0.0), None, fixed_of[instance.index])
        elif instance.kind == "partition":
            groups["partitions as counted"].add(row, instance, fixed_of[instance.index])
        elif instance.kind != "physical":
            groups["combinational logic"].add(row, instance)
    physical = [instance.name for instance in instances if instance.kind == "physical"] + analysis.physical
    if not any(instance.kind == "sram" for instance in instances):
        del groups["SRAM Liberty power"], groups["SRAM fixed figure"]
    if not any(instance.kind == "partition" for instance in instances):
        del groups["partitions as counted"]
    total = sum(group.total for group in groups.values())
    power = figures["power_mw"]

    document += heading(level.name, "~")
    document += [f"The sign-off folder is ``{level.folder.name}/`` and its top module is ``{level.netlist.module}``. "
                 f"The level contains {sum(1 for instance in instances if instance.kind != 'physical')} cells with signal "
                 f"pins and {len(physical)} fillers, decaps and tap cells. The latter are not in final.v and have no power "
                 f"in instances.tsv.", ""]
    document += heading("Power by group", "^")
    body = []
    for name, group in groups.items():
        priced = name not in ("SRAM fixed figure", "partitions as counted")
        body.append([name, group.cells, mw(group.internal) if priced else "", mw(group.switching) if priced else "",
                     mw(group.leakage) if priced else "", mw(group.total), f"{100 * group.total / power:.1f} %"])
    body.append(["total", sum(group.cells for name, group in groups.items() if name != "SRAM fixed figure"),
                 mw(sum(group.internal for group in groups.values())), mw(sum(group.switching for group in groups.values())),
                 mw(sum(group.leakage for group in groups.values())), mw(total), f"{100 * total / power:.1f} %"])
    document += table(["group", "cells", "internal", "switching", "leakage", "total mW", "share"], body)

    checks = []
    if not close(total, power):
        raise Failure(f"{level.name}: the groups add up to {total:.4f} mW, report.json's power_mw is {power:.4f} mW")
    checks.append(f"The groups add up to {total:.3f} mW against a power_mw of {power:.3f} mW in report.json "
                  f"({percent_off(total, power):+.3f} %).")
    for part, column in (("internal", 1), ("switching", 2), ("leakage", 3)):
        summed = sum(row[column] for row in rows.values())
        if not close(summed, figures[f"{part}_power_mw"]):
            raise Failure(f"{level.name}: instances.tsv's {part} power is {summed:.4f} mW, report.json's {figures[f'{part}_power_mw']:.4f} mW")
    fixed = groups.get("SRAM fixed figure", Summary()).total + groups.get("partitions as counted", Summary()).total
    checks.append(f"The internal, switching and leakage figures of report.json ({mw(figures['internal_power_mw'])}, "
                  f"{mw(figures['switching_power_mw'])} and {mw(figures['leakage_power_mw'])} mW) are the sums of "
                  f"instances.tsv. They leave out the {mw(fixed)} mW of fixed SRAM and partition figures, which are "
                  f"contained only in power_mw and macro_power_mw.")
    macro = groups.get("SRAM Liberty power", Summary()).total + fixed
    if not close(macro, figures["macro_power_mw"]):
        raise Failure(f"{level.name}: SRAMs and partitions come to {macro:.4f} mW, report.json's macro_power_mw is {figures['macro_power_mw']:.4f} mW")
    if "partitions as counted" in groups:
        parts = collections.Counter(instance.cell for instance in instances if instance.kind == "partition")
        spelled = " plus ".join(f"{count} x {levels[cell].figures['power_mw']:.3f} mW for {cell}"
                                for cell, count in sorted(parts.items(), key=lambda item: -item[1]))
        checks.append(f"The macro_power_mw of {mw(figures['macro_power_mw'])} mW is the partitions, each counted at the "
                      f"power_mw of its own run ({spelled}, {mw(macro)} mW in all). The partition instances have no power "
                      f"of their own in instances.tsv.")
    else:
        checks.append(f"The macro_power_mw of {mw(figures['macro_power_mw'])} mW is the Liberty power of the SRAMs "
                      f"({mw(groups['SRAM Liberty power'].total)} mW) plus their fixed [power] macro_mw figures "
                      f"({mw(groups['SRAM fixed figure'].total)} mW).")

    # GROUPS OF THE SIGN-OFF CHECK
    signoff = collections.Counter()
    for instance in instances:
        group = "macro" if instance.kind in ("sram", "partition") else level.groups_signoff.get(instance.name, "combinational")
        signoff[group] += rows[instance.name][4] + fixed_of.get(instance.index, 0.0)
    mine = {"clock": groups["clock network"].total, "sequential": groups["registers"].total,
            "combinational": groups["combinational logic"].total}
    for part in ("clock", "sequential", "combinational", "macro"):
        if not close(signoff[part], figures[f"{part}_power_mw"]):
            raise Failure(f"{level.name}: the sign-off's {part} group from power/clocks.log comes to {signoff[part]:.4f} mW, "
                          f"report.json's {part}_power_mw is {figures[f'{part}_power_mw']:.4f} mW")
    words = {"clock": "clock network", "sequential": "registers", "combinational": "combinational logic"}
    for part in mine:
        if not close(mine[part], figures[f"{part}_power_mw"]):
            raise Failure(f"{level.name}: the {words[part]} comes to {mine[part]:.4f} mW, report.json's "
                          f"{part}_power_mw is {figures[f'{part}_power_mw']:.4f} mW")
    checks.append(f"The {spell(words.values())} ({spell([mw(value) for value in mine.values()])} mW) match "
                  f"{spell([f'{part}_power_mw' for part in mine])} in report.json.")
    checks.append("Here the clock network is every buffer, inverter and clock gate that the clock reaches from its port, "
                  "up to the clock pins of registers, SRAMs and partitions, and the registers are the flip-flops. "
                  "The sign-off check puts a cell in clock_power_mw if one of its output pins carries a clock and in "
                  "sequential_power_mw if the timer lists it as a register, and it adds the fixed figures to "
                  "macro_power_mw (see power/clocks.log and power/power.tcl).")
    document += [f"- {check}" for check in checks] + [""]

    # POWER BY UNIT
    units = collections.OrderedDict((unit, Summary()) for unit in analysis.unit_order + [CLOCK_TREE, UNATTRIBUTED]
                                    + analysis.partition_units)
    for instance in instances:
        if instance.kind != "physical":
            if instance.unit is None and SPARE.match(instance.name):
                instance.unit = UNATTRIBUTED
            units[instance.unit].add(rows[instance.name], instance, fixed_of.get(instance.index, 0.0))
    unit_total = sum(unit.total for unit in units.values())
    if not close(unit_total, power):
        raise Failure(f"{level.name}: the units add up to {unit_total:.4f} mW, report.json's power_mw is {power:.4f} mW")
    document += heading("Power by unit", "^")
    body = []
    own = Summary()
    for name, unit in units.items():
        if name == UNATTRIBUTED and unit.cells == 0:
            continue
        label = f"{name}: {TOP_UNIT_TEXT[name]}" if name in TOP_UNIT_TEXT else name
        if name in analysis.partition_units and own is not None:
            body.append([f"subtotal of {level.name} own cells", own.cells, own.registers, mw(own.internal), mw(own.switching),
                         mw(own.leakage), "", mw(own.total), f"{100 * own.total / power:.1f} %"])
            own = None
        if own is not None:
            own.cells += unit.cells
            own.registers += unit.registers
            own.internal += unit.internal
            own.switching += unit.switching
            own.leakage += unit.leakage
            own.fixed += unit.fixed
        body.append([label, unit.cells, unit.registers, mw(unit.internal), mw(unit.switching), mw(unit.leakage),
                     mw(unit.fixed) if unit.fixed else "", mw(unit.total), f"{100 * unit.total / power:.1f} %"])
    body.append(["total", sum(unit.cells for unit in units.values()), sum(unit.registers for unit in units.values()),
                 mw(sum(unit.internal for unit in units.values())), mw(sum(unit.switching for unit in units.values())),
                 mw(sum(unit.leakage for unit in units.values())), mw(sum(unit.fixed for unit in units.values())),
                 mw(unit_total), f"{100 * unit_total / power:.1f} %"])
    document += table(["unit", "cells", "registers", "internal", "switching", "leakage", "fixed", "total mW", "share"], body)
    ways = analysis.by_direction
    notes = [f"Registers, clock gates and SRAMs are assigned to a unit by name, and so are cells with a hierarchical "
             f"name ({ways['name']}). The other combinational and repair cells follow their cone forward to the register, "
             f"SRAM, clock gate and partition inputs that it reaches and take the unit of most of them ({ways['forward']}). "
             f"Cells whose cone reaches none of these are assigned backward in the same way ({ways['backward']})"
             + (f", and {ways['none']} reach no unit in either direction." if ways["none"] else "."),
             "The clock tree row contains every clock buffer, inverter and clock gate. The fixed column is the [power] "
             "macro_mw figure of an SRAM or the power_mw of a partition's own run."]
    if analysis.partition_units:
        notes += partition_notes(analysis.partition_rule)
    unattributed = units[UNATTRIBUTED]
    if unattributed.cells:
        notes.append(f"The unattributed row holds {unattributed.cells} cells ({mw(unattributed.total)} mW, "
                     f"{100 * unattributed.total / power:.2f} % of the level).")
    document += [f"- {note}" for note in notes] + [""]

    # CLOCK GATES
    gates = [instance for instance in instances if instance.kind == "gate"]
    below = {}
    for gate in gates:
        registers = srams = buffers = 0
        queue = collections.deque(gate.pins["GCLK"])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for index, pin in analysis.sinks.get(net, []):
                if index < 0:
                    continue
                sink = instances[index]
                if sink.kind == "register" and pin == "CLK":
                    registers += 1
                elif sink.kind == "sram" and analysis.clock_pin(sink, pin):
                    srams += 1
                elif index in analysis.clock_cells and (sink.kind != "gate" or pin == "CLK"):
                    buffers += sink.kind != "gate"
                    for out in analysis.out_nets(sink):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        below[gate.index] = (registers, srams, buffers)
    if gates:
        activity = level.activity([f"{gate.name}.{pin}" for gate in gates for pin in ("ENA", "SE")])
        missing = [f"{gate.name}.{pin}" for gate in gates for pin in ("ENA", "SE") if f"{gate.name}.{pin}" not in activity]
        if missing:
            raise Failure(f"{level.activity_path} gives no activity for {missing[0]}")
        document += heading("Clock gates", "^")
        body = []
        for gate in sorted(gates, key=lambda gate: gate.name):
            registers, srams, buffers = below[gate.index]
            body.append([gate.name.removesuffix(".u_icg"), registers, srams, buffers,
                         f"{100 * activity[f'{gate.name}.ENA'][1]:.2f} %", f"{100 * activity[f'{gate.name}.SE'][1]:.2f} %"])
        document += table(["gate (.u_icg)", "registers", "SRAM clock pins", "buffers", "ENA open", "SE high"], body)
        gated = sum(values[0] for values in below.values())
        all_registers = sum(1 for instance in instances if instance.kind == "register")
        document += [f"- ENA open and SE high give the share of the {figures['workload_ns']:g} ns workload during which "
                     f"the pin is 1 (activity/activity.tcl).",
                     f"- {gated} of the {all_registers} registers are behind a clock gate.", ""]

    # CLOCK TREE
    tree = [instances[index] for index in analysis.clock_cells if instances[index].kind != "gate"]
    kinds = collections.Counter(re.sub(r"x\w*_ASAP7.*$", "", instance.cell) for instance in tree)
    register_depths = [depth for index, pin, net, depth in analysis.clock_sinks if instances[index].kind == "register"]
    other_depths = [depth for index, pin, net, depth in analysis.clock_sinks if instances[index].kind != "register"]
    leaves = collections.Counter(net for index, pin, net, depth in analysis.clock_sinks if instances[index].kind == "register")
    sizes = sorted(leaves.values())
    buffers = Summary()
    for instance in tree:
        buffers.add(rows[instance.name], instance)
    gate_power = Summary()
    for gate in gates:
        gate_power.add(rows[gate.name], gate)
    document += heading("Clock tree", "^")
    body = [["clock roots", ", ".join(analysis.clock_roots)],
            ["buffers and inverters", f"{len(tree)} (" + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()) + ")"],
            ["clock gates", str(len(gates))]]
    if not register_depths or not other_depths:
        raise Failure(f"{level.name}: the clock reaches no register or no SRAM or partition clock pin")
    body += [["buffers from port to register", f"{min(register_depths)} to {max(register_depths)}"],
             ["buffers from port to SRAM or partition clock pin", f"{min(other_depths)} to {max(other_depths)}"],
             ["leaf nets (registers per leaf driver)",
              f"{len(sizes)}: min {sizes[0]}, mean {sum(sizes) / len(sizes):.1f}, max {sizes[-1]}"],
             ["power in buffers and inverters", f"{mw(buffers.total)} mW (internal {mw(buffers.internal)}, "
              f"switching {mw(buffers.switching)}, leakage {mw(buffers.leakage)})"],
             ["power in clock gates", f"{mw(gate_power.total)} mW"]]
    document += table(["item", "value"], body, ["l", "l"])
    document += ["- The clock power in the clock pins of registers and SRAMs is counted in the groups of those cells.", ""]

    leakage_tt = {"cells": sum(rows[instance.name][3] for instance in instances if instance.kind not in ("sram", "partition")),
                  "sram": sum(rows[instance.name][3] for instance in instances if instance.kind == "sram")}
    parts = collections.Counter(instance.cell for instance in instances if instance.kind == "partition")
    return leakage_tt, parts


def read_leakage_ss(paths):
    found = {}
    for path in paths:
        lines = need(path).read_text().splitlines()
        if not lines or lines[0].split("\t") != ["level", "cell_leakage_mw", "sram_leakage_mw"]:
            raise Failure(f"{path}: not a leakage table")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}:{number}: expected 3 fields")
            if fields[0] in found:
                raise Failure(f"{path}:{number}: a second row for {fields[0]}")
            try:
                found[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise Failure(f"{path}:{number}: not a number")
    return found


def describe_leakage(name, leakage, leakage_ss, document):
    header = ["level", "TT cells", "TT SRAM", "TT total", "SS cells", "SS SRAM", "SS total"]

    def row(label, typical, slow, times=1):
        return [label, mw(times * typical["cells"]), mw(times * typical["sram"]), mw(times * (typical["cells"] + typical["sram"])),
                mw(times * slow[0]), mw(times * slow[1]), mw(times * (slow[0] + slow[1]))]

    typical, parts = leakage[name]
    slow = leakage_ss[name]
    document += heading("Leakage", "^")
    if not parts:
        document += table(header, [row(name, typical, slow)])
        return
    body = [row(f"{name} own cells", typical, slow)]
    total_typical = dict(typical)
    total_slow = list(slow)
    for cell, count in sorted(parts.items(), key=lambda item: -item[1]):
        if cell not in leakage:
            raise Failure(f"the leakage of {cell} is not known")
        part_typical = leakage[cell][0]
        part_slow = leakage_ss[cell]
        body.append(row(f"{count} x {cell}", part_typical, part_slow, count))
        total_typical = {key: total_typical[key] + count * part_typical[key] for key in total_typical}
        total_slow = [total_slow[0] + count * part_slow[0], total_slow[1] + count * part_slow[1]]
    body.append(row(f"{name} with partitions", total_typical, total_slow))
    document += table(header, body)
    document += ["- Each partition is counted with the figures of its own run.", ""]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of each level from its sign-off power check, as reStructuredText.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SIGNOFF_FOLDER")
    parser.add_argument("--leakage-ss", action="append", required=True, metavar="FILE")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = {}
    for given in args.level:
        name, _, folder = given.partition("=")
        if name not in LEVELS or not folder:
            raise Failure(f"--level {given}: NAME is one of {', '.join(LEVELS)}, then =SIGNOFF_FOLDER")
        if name in levels:
            raise Failure(f"--level {name} is given twice")
        levels[name] = Level(name, folder)
    leakage_ss = read_leakage_ss(args.leakage_ss)
    missing = [name for name in levels if name not in leakage_ss]
    if missing:
        raise Failure(f"the leakage tables have no row for {missing[0]}")

    # RUN DESCRIPTION
    folders = [f"{levels[name].folder.name}/" for name in LEVELS if name in levels]
    plural = "s" if len(folders) > 1 else ""
    document = [f".. Generated by scripts/power/power_breakdown.py from the sign-off folder{plural} {spell(folders)} "
                f"of the run named below. Do not edit.", ""]
    document += [f"The figures come from the sign-off power check of the run {args.run}, on the final netlist with its "
                 f"TT parasitics and the activity of the workload. Power is given in mW at the TT corner, and the TT "
                 f"leakage is the leakage column of power/instances.tsv. The SS leakage is computed from the same layout "
                 f"with the SS Liberty files of the kit and the pin states of the workload (scripts/power/leakage_ss.tcl). "
                 f"The SRAM Liberty files are typical only, so the SRAM leakage at SS is the typical figure and only an "
                 f"estimate.", ""]

    # LEVELS
    leakage = {}
    for name in LEVELS:
        if name not in levels:
            continue
        placed = {cell: levels[cell] for cell in levels if cell != name}
        analysis = Analysis(levels[name], placed)
        leakage[name] = describe_level(analysis, levels, document)
        describe_leakage(name, leakage, leakage_ss, document)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(document).rstrip("\n") + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
