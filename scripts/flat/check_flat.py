#!/usr/bin/env python3
"""Judge the flat timing or clock summaries of every corner and mode."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TIMING_KEYS = ["setup_wns_ps", "setup_tns_ps", "setup_failing_ends",
               "hold_wns_ps", "hold_tns_ps", "hold_failing_ends", "unannotated_drivers",
               "partially_annotated_drivers", "boundary_setup_wns_ps", "boundary_hold_wns_ps",
               "sram_instances", "sram_derated_instances"]
CAP_UNITS = {"PF": 1000.0, "FF": 1.0}
CLOCK_KEYS = ["sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps",
              "sram_clock_pins_design", "sram_clock_pins"]
DERATE_TOLERANCE = 0.0005


class SummaryError(Exception):
    pass


def read_summary(path, keys):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    figures = {}
    partitions = {}
    sinks = {}
    srams = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "run" and len(words) == 2:
                figures["run"] = words[1]
            elif words[0] == "partition_ps" and len(words) == 3:
                partitions[words[1]] = float(words[2])
            elif words[0] in ("earliest_sink", "latest_sink") and len(words) == 3:
                sinks[words[0]] = (words[1], float(words[2]))
            elif words[0] == "sram_derate" and len(words) == 5:
                srams[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "sram_clock_pin" and len(words) == 4:
                srams[words[1]] = (words[2], float(words[3]))
            elif words[0] in keys and len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise SummaryError(f"{path}:{number}: cannot parse '{line}'")
    missing = [key for key in ["run"] + keys if key not in figures]
    if missing:
        raise SummaryError(f"{path} has no {', '.join(missing)}")
    return figures, partitions, sinks, srams


def read_accounted(path):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise SummaryError(f"{path}:{number}: no reason in '{line}'")
        try:
            entries.append((re.compile(words[0]), words[1].strip()))
        except re.error as error:
            raise SummaryError(f"{path}:{number}: bad pattern '{words[0]}': {error}")
    if not entries:
        raise SummaryError(f"{path} lists no driver")
    return entries


def read_annotation(path, figures):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    drivers = {"unannotated": [], "partial": []}
    boundary = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            if words[0] in drivers:
                drivers[words[0]].append((words[1], words[2], int(words[3]), words[4]))
            elif words[0] == "boundary":
                boundary.append((words[1], words[2], words[3], float(words[4])))
            else:
                raise ValueError
        except ValueError:
            raise SummaryError(f"{path}:{number}: cannot parse '{line}'")
    for kind, key in (("unannotated", "unannotated_drivers"), ("partial", "partially_annotated_drivers")):
        if len(drivers[kind]) != figures[key]:
            raise SummaryError(f"{path} lists {len(drivers[kind])} {kind} drivers, the summary counts "
                               f"{figures[key]:.0f}")
    if not boundary:
        raise SummaryError(f"{path} has no partition pin nets")
    return drivers, boundary


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance in fF of every D_NET, the D_NET of every port and of every instance pin."""
    if not path.is_file():
        raise SummaryError(f"SPEF {path} is missing")
    names = {}
    totals = {}
    ports = {}
    pins = {}
    scale = None
    delimiter = ":"
    section = None
    net = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                section = words[0]
            if words[0] == "*C_UNIT" and len(words) == 3 and words[2] in CAP_UNITS:
                scale = float(words[1]) * CAP_UNITS[words[2]]
            elif words[0] == "*DELIMITER" and len(words) == 2:
                delimiter = words[1]
            elif words[0] == "*D_NET":
                if scale is None:
                    raise SummaryError(f"SPEF {path} has no *C_UNIT ahead of its nets")
                net = unescape(names.get(words[1], words[1]))
                totals[net] = float(words[2]) * scale
            elif words[0] == "*P" and section == "*D_NET":
                ports[unescape(names.get(words[1], words[1]))] = net
            elif words[0] == "*I" and section == "*D_NET":
                instance, _, pin = words[1].rpartition(delimiter)
                pins[unescape(names.get(instance, instance)) + "/" + unescape(pin)] = net
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
    if not totals:
        raise SummaryError(f"SPEF {path} has no D_NET")
    return totals, ports, pins


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
NETLIST_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = ("input", "output", "inout", "wire")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.connections = defaultdict(list)


def bit_range(tokens, position):
    """A [msb:lsb] at position: the bit indices from msb to lsb and the position after it."""
    if position < len(tokens) and tokens[position] == "[":
        msb, colon, lsb, close = tokens[position + 1:position + 5]
        if colon != ":" or close != "]":
            raise ValueError
        step = -1 if int(msb) >= int(lsb) else 1
        return list(range(int(msb), int(lsb) + step, step)), position + 5
    return None, position


def expression_bits(module, tokens, position):
    """The net bits, msb first, of a connection expression, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = expression_bits(module, tokens, position)
            bits += part
            if tokens[position] == "}":
                return bits, position + 1
            if tokens[position] != ",":
                raise ValueError
            position += 1
    if token[0].isdigit():
        return [None] * (int(token.split("'")[0]) if "'" in token else 1), position + 1
    name = plain(token)
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == "]":
            return [(name, int(tokens[position + 2]))], position + 4
        indices, position = bit_range(tokens, position + 1)
        return [(name, index) for index in indices], position
    indices = module.ranges.get(name)
    return ([(name, index) for index in indices] if indices else [(name, None)]), position + 1


def read_statement(module, tokens):
    if tokens[0] in DECLARATIONS:
        indices, position = bit_range(tokens, 1)
        names = [plain(name) for name in tokens[position::2]]
        if any(separator != "," for separator in tokens[position + 1::2]):
            raise ValueError
        for name in names:
            if indices:
                module.ranges[name] = indices
            if tokens[0] != "wire":
                module.ports[name] = tokens[0]
    elif tokens[0] == "assign":
        equals = tokens.index("=")
        left, _ = expression_bits(module, tokens, 1)
        right, _ = expression_bits(module, tokens, equals + 1)
        for bit in left + right:
            if bit is not None:
                module.connections[bit].append(("assign", None, None))
    else:
        master = tokens[0]
        name = plain(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError
            pin = tokens[position + 1]
            bits = []
            position += 3
            if tokens[position] != ")":
                bits, position = expression_bits(module, tokens, position)
            if tokens[position] != ")":
                raise ValueError
            position += 1
            if tokens[position] == ",":
                position += 1
            pins[pin] = bits
            for offset, bit in enumerate(bits):
                if bit is not None:
                    module.connections[bit].append((name, pin, len(bits) - 1 - offset))
        module.instances[name] = (master, pins)


def read_netlists(paths):
    """Every module of the structural netlists, with its ports, instances and the pins on each net bit."""
    modules = {}
    for path in paths:
        if not path.is_file():
            raise SummaryError(f"netlist {path} is missing")
        tokens = NETLIST_TOKEN.findall(NETLIST_COMMENT.sub(" ", path.read_text()))
        module = None
        statement = []
        for token in tokens:
            if token == "endmodule":
                if module is None or statement:
                    raise SummaryError(f"netlist {path}: endmodule out of place")
                modules[module.name] = module
                module = None
            elif token != ";":
                statement.append(token)
            elif module is None:
                if statement[0] != "module":
                    raise SummaryError(f"netlist {path}: '{' '.join(statement[:3])}' outside a module")
                module = Module(plain(statement[1]))
                statement = []
            else:
                try:
                    read_statement(module, statement)
                except (ValueError, IndexError):
                    raise SummaryError(f"netlist {path}: cannot parse '{' '.join(statement[:12])}' "
                                       f"in module {module.name}")
                statement = []
        if module is not None:
            raise SummaryError(f"netlist {path} ends inside module {module.name}")
    return modules


def netlist_loads(modules, top, name):
    """The pins and ports that the driver pin's net reaches in the netlists, across partition pins."""
    path, _, pin = unescape(name).rpartition("/")
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    pin, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
    if top not in modules:
        raise SummaryError(f"the netlists hold no module {top}")

    # Module of every level down to the driver's cell
    levels = [(modules[top], None)]
    for instance in path.split("/") if path else []:
        module = levels[-1][0]
        if module is None or instance not in module.instances:
            raise SummaryError(f"driver {name}: no instance {instance} in the netlists")
        levels.append((modules.get(module.instances[instance][0]), instance))
    if len(levels) < 2 or levels[-1][0] is not None:
        raise SummaryError(f"driver {name} is not a cell pin in the netlists")
    level = len(levels) - 2
    module, instance = levels[level][0], levels[-1][1]
    bits = module.instances[instance][1].get(pin, [])
    if bit >= max(len(bits), 1) or (not match and len(bits) > 1):
        raise SummaryError(f"driver {name}: pin {pin} has {len(bits)} bits in the netlist")

    # Every other pin on the net, then up through each partition port
    loads = []
    driver = (instance, pin, bit)
    net = bits[len(bits) - 1 - bit] if bits else None
    while net is not None:
        prefix = [step for _, step in levels[1:level + 1]]
        loads += ["/".join(prefix + [part for part in connection[:2] if part])
                  for connection in module.connections[net] if connection != driver]
        if net[0] not in module.ports:
            break
        if level == 0:
            loads.append(f"port {net[0]}")
            break
        indices = module.ranges.get(net[0])
        offset = indices[::-1].index(net[1]) if indices else 0
        parent, child = levels[level - 1][0], levels[level][1]
        connected = parent.instances[child][1].get(net[0], [])
        driver = (child, net[0], offset)
        net = connected[len(connected) - 1 - offset] if offset < len(connected) else None
        module, level = parent, level - 1
    return loads


def audit_boundary(run, boundary, spefs, top, tolerance):
    """Hold each partition pin net against the D_NETs that reach its pins.

    The top's D_NET is found by its connection to the partition pin and the
    partition's by its port, so a name that the timer fails to match shows as
    missing capacitance."""
    if top not in spefs:
        raise SummaryError(f"no SPEF for the top {top}")
    nets = defaultdict(list)
    wire = {}
    for pin, module, net, capacitance in boundary:
        if module not in spefs:
            raise SummaryError(f"{run}: no SPEF for {module} of {pin}")
        key = pin if net == "-" else net
        nets[key].append((pin, module))
        wire[key] = capacitance
    failures = []
    worst = 0.0
    top_totals, _, top_pins = spefs[top]
    for key, pins in sorted(nets.items()):
        top_nets = {top_pins[pin] for pin, _ in pins if pin in top_pins}
        expected = sum(top_totals[net] for net in top_nets)
        for pin, module in pins:
            totals, ports, _ = spefs[module]
            port = pin.split("/", 1)[1]
            if port not in ports:
                failures.append(f"{run}: no D_NET for port {port} of {pin} in the {module} SPEF")
                continue
            expected += totals[ports[port]]
        difference = wire[key] - expected
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            failures.append(f"{run}: net {key} of {', '.join(pin for pin, _ in pins)} has {wire[key]:.3f} fF "
                            f"of wire, its D_NETs {expected:.3f} fF")
    return len(nets), worst, failures


def judge_derates(run, figures, srams, arguments, failures):
    """Count the SRAMs whose measured factors are the SRAM derate, and hold the counts to the design's."""
    early, late = arguments.sram_derate
    derated = 0
    for name, (master, measured_early, measured_late) in sorted(srams.items()):
        if abs(measured_early - early) <= DERATE_TOLERANCE and abs(measured_late - late) <= DERATE_TOLERANCE:
            derated += 1
        else:
            failures.append(f"{run}: SRAM {name} ({master}) timed with early {measured_early:.4f} "
                            f"and late {measured_late:.4f}, not {early:.2f} and {late:.2f}")
    counted = figures["sram_instances"]
    if len(srams) != counted:
        failures.append(f"{run}: {len(srams)} SRAMs measured, the session counts {counted:.0f}")
    if counted != arguments.sram_instances:
        failures.append(f"{run}: {counted:.0f} SRAM instances in the flat design, expected {arguments.sram_instances}")
    if figures["sram_derated_instances"] != derated:
        failures.append(f"{run}: the session counts {figures['sram_derated_instances']:.0f} SRAMs derated, "
                        f"its measurements give {derated}")
    if derated < arguments.sram_instances:
        failures.append(f"{run}: {derated} of {arguments.sram_instances} SRAM instances timed with the SRAM derate")
    return derated


def judge_timing(folder, runs, arguments):
    lines = ["| run | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing "
             "| partition pins setup / hold | unannotated | partial | SRAMs derated |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    failures = []
    accounted = read_accounted(arguments.accounted)
    if len(arguments.spefs) % 2:
        raise SummaryError("--spefs must hold module and file pairs")
    spefs = {module: read_spef(Path(spef)) for module, spef in zip(arguments.spefs[::2], arguments.spefs[1::2])}
    modules = read_netlists(arguments.netlists)
    counts = defaultdict(lambda: defaultdict(int))
    audits = []
    for run in runs:
        figures, _, _, srams = read_summary(folder / f"summary_{run}.txt", TIMING_KEYS)
        drivers, boundary = read_annotation(folder / f"annotation_{run}.txt", figures)
        derated = judge_derates(run, figures, srams, arguments, failures)
        lines.append("| {} | {:+.1f} ps | {:.1f} ps | {:.0f} | {:+.1f} ps | {:.1f} ps | {:.0f} "
                     "| {:+.1f} / {:+.1f} ps | {:.0f} | {:.0f} | {} of {:.0f} |".format(
                         run, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing_ends"],
                         figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing_ends"],
                         figures["boundary_setup_wns_ps"], figures["boundary_hold_wns_ps"],
                         figures["unannotated_drivers"], figures["partially_annotated_drivers"],
                         derated, figures["sram_instances"]))
        for check in ("setup", "hold"):
            if figures[f"{check}_wns_ps"] < 0:
                failures.append(f"{run}: {check} misses by {figures[f'{check}_wns_ps']:.1f} ps "
                                f"at {figures[f'{check}_failing_ends']:.0f} ends")

        # A listed driver is excused only if its net has no load in the
        # timer and none in the netlists. The spare cells' pattern goes by
        # name alone, and a spare that a metal fix took into use matches it
        # as well.
        free = 0
        for name, cell, loads, net in drivers["unannotated"]:
            entry = next((entry for entry in accounted if entry[0].fullmatch(name)), None)
            if entry is None:
                failures.append(f"{run}: unannotated driver {name} ({cell}, {loads} loads on {net}) "
                                f"is not in {arguments.accounted.name}")
                continue
            reached = netlist_loads(modules, arguments.top, name)
            if loads:
                failures.append(f"{run}: unannotated driver {name} ({cell}) has {loads} loads on {net}")
            if reached:
                failures.append(f"{run}: unannotated driver {name} ({cell}) is in use, its net {net} reaches "
                                f"{', '.join(reached[:4])}{' and more' if len(reached) > 4 else ''} in the netlists")
            if not loads and not reached:
                counts[entry[0].pattern][run] += 1
                free += 1
        for name, cell, loads, net in drivers["partial"]:
            failures.append(f"{run}: driver {name} ({cell}, {loads} loads on {net}) is annotated in part")

        nets, worst, mismatches = audit_boundary(run, boundary, spefs, arguments.top, arguments.boundary_tolerance)
        failures += mismatches
        audits.append(f"{run}: {free} of {len(drivers['unannotated'])} unannotated drivers accounted and "
                      f"without load in the netlists")
        audits.append(f"{run}: {nets} partition pin nets, worst difference to the SPEFs {worst:.4f} fF")

    lines += ["", "| accounted driver | " + " | ".join(runs) + " | reason |",
              "|---|" + "---|" * (len(runs) + 1)]
    for pattern, reason in accounted:
        lines.append("| ``{}`` | ".format(pattern.pattern.replace("|", "\\|")) + " | ".join(str(counts[pattern.pattern][run]) for run in runs)
                     + f" | {reason} |")
    lines += [""] + audits
    return lines, failures


def read_sinks(path, count):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 2:
                raise ValueError
            sinks[words[0]] = float(words[1])
        except ValueError:
            raise SummaryError(f"{path}:{number}: cannot parse '{line}'")
    if len(sinks) != count:
        raise SummaryError(f"{path} lists {len(sinks)} sinks, the summary counts {count:.0f}")
    return sinks


def judge_sram_pins(run, figures, srams, sinks, arguments, failures):
    """Hold the SRAM clock pins found to the design's count, and find each among the sinks."""
    design = figures["sram_clock_pins_design"]
    found = figures["sram_clock_pins"]
    if design != arguments.sram_clock_pins:
        failures.append(f"{run}: the SRAM masters give {design:.0f} clock pins, the flat design holds "
                        f"{arguments.sram_clock_pins}")
    if found != design:
        failures.append(f"{run}: {found:.0f} SRAM clock pins found, the SRAM masters give {design:.0f}")
    if len(srams) != found:
        failures.append(f"{run}: {len(srams)} SRAM clock pins listed, the session counts {found:.0f}")
    for name, (master, value) in sorted(srams.items()):
        if name not in sinks:
            failures.append(f"{run}: SRAM clock pin {name} ({master}) is not among the sinks")
        elif abs(sinks[name] - value) > 0.05:
            failures.append(f"{run}: SRAM clock pin {name} at {value:.1f} ps, among the sinks at {sinks[name]:.1f} ps")


def judge_clock(folder, runs, arguments):
    lines = ["| corner | sinks | insertion min / mean / max | skew | partition clk pins | SRAM clock pins |",
             "|---|---|---|---|---|---|"]
    failures = []
    sram_values = defaultdict(dict)
    for run in runs:
        figures, partitions, sinks, srams = read_summary(folder / f"summary_clock_{run}.txt", CLOCK_KEYS)
        if len(partitions) != arguments.partitions:
            raise SummaryError(f"clock {run}: {len(partitions)} partition pins, expected {arguments.partitions}")
        listed = read_sinks(folder / f"sinks_{run}.txt", figures["sinks"])
        for key, value in (("insertion_min_ps", min(listed.values())), ("insertion_max_ps", max(listed.values()))):
            if abs(figures[key] - value) > 0.05:
                failures.append(f"{run}: {key} {figures[key]:.1f}, the sinks listing gives {value:.1f}")
        judge_sram_pins(run, figures, srams, listed, arguments, failures)
        for name, (master, value) in srams.items():
            sram_values[(name, master)][run] = value
        pins = ", ".join(f"{name} {value:.1f}" for name, value in sorted(partitions.items()))
        lines.append("| {} | {:.0f} | {:.1f} / {:.1f} / {:.1f} ps | {:.1f} ps | {} | {:.0f} of {:.0f} |".format(
            run, figures["sinks"], figures["insertion_min_ps"], figures["insertion_mean_ps"],
            figures["insertion_max_ps"], figures["skew_ps"], pins, figures["sram_clock_pins"],
            figures["sram_clock_pins_design"]))
        if figures["insertion_max_ps"] > arguments.insertion_max:
            failures.append(f"{run}: insertion {figures['insertion_max_ps']:.1f} ps over {arguments.insertion_max} "
                            f"at {sinks.get('latest_sink', ('?', 0))[0]}")
        if figures["skew_ps"] > arguments.skew_max:
            failures.append(f"{run}: skew {figures['skew_ps']:.1f} ps over {arguments.skew_max}, from "
                            f"{sinks.get('earliest_sink', ('?', 0))[0]} to {sinks.get('latest_sink', ('?', 0))[0]}")
        if run == arguments.partition_corner:
            for name, value in sorted(partitions.items()):
                if abs(value - arguments.partition_target) > arguments.partition_window:
                    failures.append(f"{run}: {name}/clk at {value:.1f} ps, outside "
                                    f"{arguments.partition_target} +-{arguments.partition_window}")

    lines += ["", "| SRAM clock pin | master | " + " | ".join(f"{run} ps" for run in runs) + " |",
              "|---|---|" + "---|" * len(runs)]
    for (name, master), values in sorted(sram_values.items()):
        lines.append(f"| ``{name}`` | {master} | "
                     + " | ".join(f"{values[run]:.1f}" if run in values else "-" for run in runs) + " |")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=["timing", "clock"], required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="CORNER_MODE for timing, CORNER for clock")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--partitions", type=int, default=5)
    parser.add_argument("--partition-corner", default="ss")
    parser.add_argument("--partition-target", type=float, default=290.0)
    parser.add_argument("--partition-window", type=float, default=15.0)
    parser.add_argument("--insertion-max", type=float, default=600.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    parser.add_argument("--accounted", type=Path, help="drivers that may stay unannotated, for timing")
    parser.add_argument("--spefs", nargs="+", default=[], help="MODULE SPEF pairs, for timing")
    parser.add_argument("--netlists", nargs="+", type=Path, default=[],
                        help="final netlists of the top and the partitions, for timing")
    parser.add_argument("--top", default="lockhart_nlc")
    parser.add_argument("--boundary-tolerance", type=float, default=0.002, help="fF")
    parser.add_argument("--sram-instances", type=int, help="SRAM instances of the flat design, for timing")
    parser.add_argument("--sram-derate", nargs=2, type=float, metavar=("EARLY", "LATE"), help="for timing")
    parser.add_argument("--sram-clock-pins", type=int, help="SRAM clock pins of the flat design, for clock")
    arguments = parser.parse_args()
    if arguments.kind == "timing" and (arguments.accounted is None or not arguments.spefs or not arguments.netlists
                                       or arguments.sram_instances is None or arguments.sram_derate is None):
        parser.error("timing needs --accounted, --spefs, --netlists, --sram-instances and --sram-derate")
    if arguments.kind == "clock" and arguments.sram_clock_pins is None:
        parser.error("clock needs --sram-clock-pins")
    try:
        if arguments.kind == "timing":
            lines, failures = judge_timing(arguments.folder, arguments.runs, arguments)
        else:
            lines, failures = judge_clock(arguments.folder, arguments.runs, arguments)
    except SummaryError as error:
        print(f"check_flat: FAIL {error}")
        return 1
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} flat {arguments.kind}")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
