#!/usr/bin/env python3
"""Set the measured port and clock figures of Lockhart-NLC beside their budgets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


def number_or_none(word):
    return None if word == "-" else float(word)


# PARTITION SESSIONS

def read_ports(path):
    if not path.is_file():
        raise InputError(f"{path} is missing, so its timing session failed or did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} stops before its end line")
    header = {}
    memories = []
    figures = []
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "run" and len(words) == 4:
                header["run"] = words[1:]
            elif words[0] in ("period_ps", "mean_clock_ps") and len(words) == 2:
                header[words[0]] = float(words[1])
            elif words[0] in ("clock_sinks", "sram_clock_pins") and len(words) == 2:
                header[words[0]] = int(words[1])
            elif words[0] == "memory" and len(words) == 3:
                memories.append((words[1], words[2]))
            elif words[0] in ("input", "output") and len(words) == 5 and words[2] in ("max", "min"):
                figures.append((words[0], words[1], words[2], number_or_none(words[3]), words[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    missing = [key for key in ("run", "period_ps", "mean_clock_ps", "clock_sinks", "sram_clock_pins")
               if key not in header]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    if not figures:
        raise InputError(f"{path} lists no port")
    return header, memories, figures


# BUDGETS OF THE SIGN-OFF SETTINGS
# Every [[timing.port]] entry whose name matches the port and which applies
# in the mode counts. A named entry can only tighten "*", so the largest
# maximum and the smallest minimum bind.

def read_budgets(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        settings = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    entries = settings.get("timing", {}).get("port", [])
    if not entries:
        raise InputError(f"{path} has no [[timing.port]] entry")
    for entry in entries:
        if not isinstance(entry.get("name"), str):
            raise InputError(f"{path}: a [[timing.port]] entry has no name")
        for key in ("input_ns", "output_ns"):
            if key in entry and (len(entry[key]) != 2 or not all(isinstance(v, (int, float)) for v in entry[key])):
                raise InputError(f"{path}: {key} of '{entry.get('name')}' is not a minimum and a maximum")
    return entries


def port_budget(entries, port, direction, mode):
    key = f"{direction}_ns"
    found = [entry[key] for entry in entries
             if key in entry and fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode])]
    if not found:
        return None
    return (min(pair[0] for pair in found) * 1000.0, max(pair[1] for pair in found) * 1000.0)


def port_group(name):
    words = re.sub(r"\[.*\]$", "", name).split("_")
    return "_".join(words[:2])


def judge_ports(arguments, failures):
    rows = {"input": [], "output": [], "sessions": []}
    memories = {}
    design_pins = {}
    for level, settings in arguments.levels:
        entries = read_budgets(Path(settings))
        for corner in arguments.corners:
            for mode in arguments.modes:
                run = f"{level}-{corner}-{mode}"
                header, found, figures = read_ports(arguments.sessions / f"ports_{run}.txt")
                if header["run"] != [level, corner, mode]:
                    raise InputError(f"ports_{run}.txt holds the run {' '.join(header['run'])}")
                if len(found) != header["sram_clock_pins"]:
                    failures.append(f"{run}: {len(found)} SRAM clock pins listed, the SRAM masters of {level} "
                                    f"give {header['sram_clock_pins']}")
                if memories.setdefault(level, found) != found:
                    raise InputError(f"ports_{run}.txt lists other memories than the first run of {level}")
                if design_pins.setdefault(level, header["sram_clock_pins"]) != header["sram_clock_pins"]:
                    raise InputError(f"ports_{run}.txt counts other SRAM clock pins than the first run of {level}")
                period = header["period_ps"]
                rows["sessions"].append([level, corner, mode, f"{period:.0f}", str(header["clock_sinks"]),
                                         f"{header['mean_clock_ps']:.1f}",
                                         f"{len(found)} of {header['sram_clock_pins']}"])

                groups = defaultdict(lambda: defaultdict(list))
                for direction, port, check, figure, other in figures:
                    budget = port_budget(entries, port, direction, mode)
                    if budget is None:
                        raise InputError(f"{port} of {level} has no {direction} budget in {settings} for {mode}")
                    groups[(direction, port_group(port), budget)][check].append((figure, port, other))

                for (direction, group, (least, most)), checks in sorted(groups.items()):
                    ports = sorted({port for _, port, _ in checks["max"] + checks["min"]})
                    name = group if ports == [group] else group + "*"
                    timed = {check: [item for item in checks[check] if item[0] is not None] for check in ("max", "min")}
                    if not timed["max"]:
                        failures.append(f"{run}: no port of {name} has a timed setup path")
                    if not timed["min"]:
                        failures.append(f"{run}: no port of {name} has a timed hold path")
                    allowed = period - most
                    worst_max = max(timed["max"], default=None)
                    if direction == "input":
                        worst_min = max(timed["min"], default=None)
                        min_ok = worst_min is None or worst_min[0] <= least
                    else:
                        worst_min = min(timed["min"], default=None)
                        min_ok = worst_min is None or worst_min[0] >= least
                    max_ok = worst_max is None or worst_max[0] <= allowed
                    if not max_ok:
                        what = "needs" if direction == "input" else "arrives at"
                        failures.append(f"{run}: {direction} {worst_max[1]} {what} {worst_max[0]:.1f} ps, "
                                        f"budget {allowed:.0f} ps ({name} {most:.0f} ps)")
                    if not min_ok:
                        what = "meets hold only from" if direction == "input" else "leaves at"
                        failures.append(f"{run}: {direction} {worst_min[1]} {what} {worst_min[0]:+.1f} ps, "
                                        f"budget {least:+.0f} ps ({name})")
                    rows[direction].append([
                        level, f"``{name}``", mode, corner,
                        f"{len(timed['max'])}/{len(ports)}",
                        f"{most:.0f}", f"{allowed:.0f}", figure_text(worst_max), end_text(worst_max),
                        f"{least:+.0f}", figure_text(worst_min, sign=True), end_text(worst_min),
                        "ok" if max_ok and min_ok and timed["max"] and timed["min"] else "FAIL"])
    return rows, memories, design_pins


def figure_text(item, sign=False):
    if item is None:
        return "-"
    return f"{item[0]:+.1f}" if sign else f"{item[0]:.1f}"


def end_text(item):
    return "-" if item is None else f"{item[1]} ({item[2]})"


# FLAT CLOCK RUN

def read_clock_summary(path):
    if not path.is_file():
        raise InputError(f"{path} is missing, so the flat clock session failed or did not run")
    figures = {}
    partitions = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "partition_ps" and len(words) == 3:
                partitions[words[1]] = float(words[2])
            elif words[0] in ("sinks", "sram_clock_pins_design") and len(words) == 2:
                figures[words[0]] = int(words[1])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if "sinks" not in figures:
        raise InputError(f"{path} has no sink count")
    if "sram_clock_pins_design" not in figures:
        raise InputError(f"{path} has no SRAM clock pin count")
    if not partitions:
        raise InputError(f"{path} has no partition clock pin")
    return figures["sinks"], figures["sram_clock_pins_design"], partitions


def read_sinks(path, count):
    if not path.is_file():
        raise InputError(f"{path} is missing, so the flat clock session failed or did not run")
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 2:
                raise ValueError
            sinks[words[0]] = float(words[1])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if len(sinks) != count:
        raise InputError(f"{path} lists {len(sinks)} sinks, the summary counts {count}")
    return sinks


def read_instances(path, levels):
    if not path.is_file():
        raise InputError(f"top netlist {path} is missing")
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, levels)) + r")\s+\\?(\S+)\s*\(")
    instances = {}
    with path.open() as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                instances[match.group(2)] = match.group(1)
    if not instances:
        raise InputError(f"{path} holds no instance of {', '.join(levels)}")
    return instances


def window(values):
    return min(values), sum(values) / len(values), max(values)


def spread_text(values):
    return "{:.1f} / {:.1f} / {:.1f}".format(*window(values)) if values else "-"


def judge_clock(arguments, memories, design_pins, failures):
    instances = read_instances(arguments.top_netlist, [level for level, _ in arguments.levels])
    pins = {}
    sinks = {}
    flat_design_pins = {}
    for corner in arguments.corners:
        count, flat_design_pins[corner], pins[corner] = read_clock_summary(
            arguments.flat / f"summary_clock_{corner}.txt")
        if set(pins[corner]) != set(instances):
            raise InputError(f"summary_clock_{corner}.txt gives clk pins of {', '.join(sorted(pins[corner]))}, "
                             f"the top holds {', '.join(sorted(instances))}")
        sinks[corner] = read_sinks(arguments.flat / f"sinks_{corner}.txt", count)
    judged = arguments.clock_corner
    pin_target, pin_window = arguments.partition_pin
    tree_target, tree_window = arguments.partition_tree
    top_target, top_window = arguments.top_registers
    sink_target, sink_window = pin_target + tree_target, pin_window + tree_window

    def inside(value, target, limit):
        return abs(value - target) <= limit

    tables = {"pins": [], "memories": [], "trees": [], "top": []}
    for instance in sorted(instances):
        values = [pins[corner][instance] for corner in arguments.corners]
        ok = inside(pins[judged][instance], pin_target, pin_window)
        if not ok:
            failures.append(f"clock: {instance}/clk at {pins[judged][instance]:.1f} ps at {judged}, "
                            f"budget {pin_target:.0f} +-{pin_window:.0f} ps")
        tables["pins"].append([f"``{instance}/clk``", instances[instance], f"{pin_target:.0f} +-{pin_window:.0f}"]
                              + [f"{value:.1f}" for value in values] + ["ok" if ok else "FAIL"])

    # The design's count of SRAM clock pins is the sum over the partition
    # instances of their SRAM masters' clock pins, and each of these pins
    # must be a sink of the flat clock run at every corner.
    design = 0
    for instance, level in instances.items():
        if level not in design_pins:
            raise InputError(f"no port session of {level} for the SRAMs of {instance}")
        design += design_pins[level]
    if design != arguments.sram_clock_pins:
        failures.append(f"clock: the SRAM masters give {design} clock pins, the flat design holds "
                        f"{arguments.sram_clock_pins}")
    for corner in arguments.corners:
        if flat_design_pins[corner] != design:
            failures.append(f"clock: summary_clock_{corner}.txt counts {flat_design_pins[corner]} SRAM clock pins, "
                            f"the port sessions {design}")
    found = {corner: 0 for corner in arguments.corners}
    for instance in sorted(instances):
        level = instances[instance]
        for pin, cell in memories[level]:
            name = f"{instance}/{pin}"
            missing = [corner for corner in arguments.corners if name not in sinks[corner]]
            for corner in arguments.corners:
                found[corner] += corner not in missing
            for corner in missing:
                failures.append(f"clock: SRAM clock pin {name} is not in sinks_{corner}.txt")
            if missing:
                tables["memories"].append([f"``{name}``", cell] + ["-"] * (2 * len(arguments.corners) + 2) + ["FAIL"])
                continue
            from_top = [sinks[corner][name] for corner in arguments.corners]
            from_pin = [sinks[corner][name] - pins[corner][instance] for corner in arguments.corners]
            top_ok = inside(sinks[judged][name], sink_target, sink_window)
            pin_ok = inside(sinks[judged][name] - pins[judged][instance], tree_target, tree_window)
            if not top_ok:
                failures.append(f"clock: {name} at {sinks[judged][name]:.1f} ps from clk at {judged}, "
                                f"budget {sink_target:.0f} +-{sink_window:.0f} ps")
            if not pin_ok:
                failures.append(f"clock: {name} at {sinks[judged][name] - pins[judged][instance]:.1f} ps from "
                                f"{instance}/clk at {judged}, budget {tree_target:.0f} +-{tree_window:.0f} ps")
            tables["memories"].append(
                [f"``{name}``", cell, f"{sink_target:.0f} +-{sink_window:.0f}"] + [f"{value:.1f}" for value in from_top]
                + [f"{tree_target:.0f} +-{tree_window:.0f}"] + [f"{value:.1f}" for value in from_pin]
                + ["ok" if top_ok and pin_ok else "FAIL"])
    for corner in arguments.corners:
        if found[corner] != design:
            failures.append(f"clock: {found[corner]} SRAM clock pins found in sinks_{corner}.txt, "
                            f"the SRAM masters give {design}")

    for instance in sorted(instances):
        spreads = []
        for corner in arguments.corners:
            prefix = instance + "/"
            spreads.append([value - pins[corner][instance] for name, value in sinks[corner].items()
                            if name.startswith(prefix)])
        judged_values = spreads[arguments.corners.index(judged)]
        if not judged_values:
            raise InputError(f"sinks_{judged}.txt has no sink in {instance}")
        outside = [value for value in judged_values if not inside(value, tree_target, tree_window)]
        if outside:
            failures.append(f"clock: {len(outside)} sinks of {instance} outside {tree_target:.0f} "
                            f"+-{tree_window:.0f} ps from its clk pin at {judged}, "
                            f"{min(judged_values):.1f} to {max(judged_values):.1f} ps")
        tables["trees"].append([f"``{instance}``", str(len(judged_values)), f"{tree_target:.0f} +-{tree_window:.0f}"]
                               + [spread_text(values) for values in spreads] + ["FAIL" if outside else "ok"])

    prefixes = tuple(instance + "/" for instance in instances)
    spreads = [[value for name, value in sinks[corner].items() if not name.startswith(prefixes)]
               for corner in arguments.corners]
    judged_values = spreads[arguments.corners.index(judged)]
    if not judged_values:
        raise InputError(f"sinks_{judged}.txt has no register of the top")
    outside = [value for value in judged_values if not inside(value, top_target, top_window)]
    if outside:
        failures.append(f"clock: {len(outside)} registers of the top outside {top_target:.0f} +-{top_window:.0f} ps "
                        f"at {judged}, {min(judged_values):.1f} to {max(judged_values):.1f} ps")
    tables["top"].append([str(len(judged_values)), f"{top_target:.0f} +-{top_window:.0f}"]
                         + [spread_text(values) for values in spreads] + ["FAIL" if outside else "ok"])
    return tables


# PARTITION INPUTS IN THE FLAT DESIGN

def read_flat_inputs(path, corner, mode):
    if not path.is_file():
        raise InputError(f"{path} is missing, so its flat session failed or did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} stops before its end line")
    run = None
    partitions = {}
    pins = defaultdict(dict)
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "run" and len(words) == 4:
                run = words[1:]
            elif words[0] == "partition" and len(words) == 5:
                partitions[words[1]] = (words[2], int(words[3]), float(words[4]))
            elif words[0] == "clock_pin" and len(words) == 3:
                pass
            elif words[0] == "input" and len(words) == 7:
                pins[words[1]][words[2]] = (number_or_none(words[3]), words[4], number_or_none(words[5]), words[6])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if run is None or run[1:] != [corner, mode]:
        raise InputError(f"{path} holds no {mode} run at {corner}")
    strays = sorted(set(pins) - set(partitions))
    if strays:
        raise InputError(f"{path} lists pins of {', '.join(strays)} without their partition line")
    return partitions, pins


def margin_text(value):
    return "-" if value is None else f"{value:+.1f}"


def judge_flat_inputs(arguments, failures):
    late_corner, early_corner = arguments.input_corners
    found = {(mode, corner): read_flat_inputs(arguments.sessions / f"inputs_{corner}-{mode}.txt", corner, mode)
             for mode in arguments.input_modes for corner in (late_corner, early_corner)}
    instances = read_instances(arguments.top_netlist, [level for level, _ in arguments.levels])
    budgets = {level: read_budgets(Path(settings)) for level, settings in arguments.levels}
    for (mode, corner), (partitions, pins) in found.items():
        name = f"inputs_{corner}-{mode}.txt"
        if set(partitions) != set(instances):
            raise InputError(f"{name} lists the partitions {', '.join(sorted(partitions))}, "
                             f"the top holds {', '.join(sorted(instances))}")
        for instance, level in instances.items():
            if partitions[instance][0] != level:
                raise InputError(f"{name} gives {instance} as {partitions[instance][0]}, the top as {level}")

    # The scan ports are timed in the shift mode alone, every other port in
    # each of the other modes.
    def timed_in(name, mode):
        shifted = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.shift_ports)
        return shifted == (mode == "shift")

    tables = {}
    for mode in arguments.input_modes:
        tables[mode] = judge_mode_inputs(mode, found, instances, budgets, timed_in, arguments.input_corners,
                                         failures)
    return tables


def judge_mode_inputs(mode, found, instances, budgets, timed_in, corners, failures):
    late_corner, early_corner = corners
    late_found, early_found = found[(mode, late_corner)], found[(mode, early_corner)]
    tables = {"means": [], "rows": [], "untimed": []}
    for instance in sorted(instances):
        level = instances[instance]
        entries = budgets[level]
        late_pins = late_found[1][instance]
        early_pins = early_found[1][instance]
        if set(late_pins) != set(early_pins):
            raise InputError(f"inputs_{late_corner}-{mode}.txt and inputs_{early_corner}-{mode}.txt list other pins "
                             f"of {instance}")
        tables["means"].append([f"``{instance}``", level, str(late_found[0][instance][1])]
                               + [f"{listing[0][instance][2]:.1f}" for listing in (late_found, early_found)])

        # Each pin belongs to the first named entry that it matches, and to
        # "*" when it matches none. Its budget is resolved over every entry.
        named = [entry["name"] for entry in entries if "input_ns" in entry and entry["name"] != "*"
                 and mode in entry.get("modes", [mode]) and timed_in(entry["name"], mode)]
        members = defaultdict(list)
        for port in sorted(late_pins):
            if not timed_in(port, mode):
                continue
            budget = port_budget(entries, port, "input", mode)
            if budget is None:
                raise InputError(f"{port} of {level} has no input budget for {mode}")
            group = next((name for name in named if fnmatch.fnmatchcase(port, name)), "*")
            members[group].append((port, budget))

        for group in named + (["*"] if "*" in members else []):
            label = f"``{group}``"
            if not members[group]:
                failures.append(f"inputs: {instance} has no input pin for {group} in the {mode} mode")
                tables["rows"].append([f"``{instance}``", label, "0/0"] + ["-"] * 8 + ["FAIL"])
                continue
            latest = [(late_pins[port][0], port, late_pins[port][1], budget) for port, budget in members[group]
                      if late_pins[port][0] is not None]
            earliest = [(early_pins[port][2], port, early_pins[port][3], budget) for port, budget in members[group]
                        if early_pins[port][2] is not None]
            for port, _ in members[group]:
                missing = [corner.upper() for corner, pins, index in ((late_corner, late_pins, 0),
                                                                       (early_corner, early_pins, 2))
                           if pins[port][index] is None]
                if missing:
                    source = early_pins[port][3]
                    tables["untimed"].append(f"{instance}/{port} at {' and '.join(missing)}, driven by {source}")
            ok = True
            for corner, items in ((late_corner, latest), (early_corner, earliest)):
                if not items:
                    ok = False
                    failures.append(f"inputs: {instance} {group} has no pin with an arrival at {corner.upper()} "
                                    f"in the {mode} mode")

            # The worst pin is the one with the least margin to its own budget.
            worst_late = min(latest, key=lambda item: item[3][1] - item[0], default=None)
            worst_early = min(earliest, key=lambda item: item[0] - item[3][0], default=None)
            late_margin = None if worst_late is None else worst_late[3][1] - worst_late[0]
            early_margin = None if worst_early is None else worst_early[0] - worst_early[3][0]
            if late_margin is not None and late_margin < 0:
                ok = False
                failures.append(f"inputs: {instance}/{worst_late[1]} arrives at {worst_late[0]:.1f} ps at "
                                f"{late_corner.upper()} in the {mode} mode, budget {worst_late[3][1]:.0f} ps ({group})")
            if early_margin is not None and early_margin < 0:
                ok = False
                failures.append(f"inputs: {instance}/{worst_early[1]} arrives from {worst_early[0]:+.1f} ps at "
                                f"{early_corner.upper()} in the {mode} mode, budget {worst_early[3][0]:+.0f} ps "
                                f"({group})")
            timed = sum(1 for port, _ in members[group]
                        if late_pins[port][0] is not None and early_pins[port][2] is not None)
            tables["rows"].append([
                f"``{instance}``", label, f"{timed}/{len(members[group])}",
                "-" if worst_late is None else f"{worst_late[3][1]:.0f}", figure_text(worst_late),
                margin_text(late_margin), "-" if worst_late is None else f"{worst_late[1]} ({worst_late[2]})",
                "-" if worst_early is None else f"{worst_early[3][0]:+.0f}", figure_text(worst_early, sign=True),
                margin_text(early_margin), "-" if worst_early is None else f"{worst_early[1]} ({worst_early[2]})",
                "ok" if ok else "FAIL"])
    return tables


# REPORT

def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    return lines + ["| " + " | ".join(row) + " |" for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", required=True, help="LEVEL=SETTINGS pairs")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the ports_LEVEL-CORNER-MODE.txt files")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat clock run")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clock-corner", default="ss")
    parser.add_argument("--partition-pin", nargs=2, type=float, default=[290.0, 15.0], metavar=("TARGET", "WINDOW"))
    parser.add_argument("--partition-tree", nargs=2, type=float, default=[190.0, 20.0], metavar=("TARGET", "WINDOW"))
    parser.add_argument("--top-registers", nargs=2, type=float, default=[480.0, 35.0], metavar=("TARGET", "WINDOW"))
    parser.add_argument("--sram-clock-pins", type=int, required=True, help="SRAM clock pins of the flat design")
    parser.add_argument("--input-corners", nargs=2, default=["ss", "ff"], metavar=("LATE", "EARLY"),
                        help="corners of the latest and of the earliest arrival at the partition inputs")
    parser.add_argument("--input-modes", nargs="+", default=["func", "shift"],
                        help="modes of the flat input sessions, inputs_CORNER-MODE.txt")
    parser.add_argument("--shift-ports", nargs="*", default=["scan_*"],
                        help="ports that are timed only in the shift mode")
    parser.add_argument("--build", type=Path, nargs="*", default=[],
                        help="the build folder, under each name that its files use")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.levels = [tuple(pair.split("=", 1)) for pair in arguments.levels]
    if any(len(pair) != 2 for pair in arguments.levels):
        parser.error("--levels takes LEVEL=SETTINGS pairs")
    if arguments.clock_corner not in arguments.corners:
        parser.error("--clock-corner must be one of --corners")
    if any(corner not in arguments.corners for corner in arguments.input_corners):
        parser.error("--input-corners must be two of --corners")

    # A build folder reached through a link, or read again from another
    # place, has more than one name. Paths under it are written relative to
    # it, so that the report reads the same from any machine.
    builds = set()
    for build in arguments.build:
        builds |= {os.path.abspath(build), str(build.resolve())}
    builds = sorted(builds, key=len, reverse=True)

    def relative(line):
        for build in builds:
            line = line.replace(f"{build}/", "")
        return line

    def shown(folder):
        for name in (os.path.abspath(folder), str(folder.resolve())):
            for build in builds:
                if name == build:
                    return "the build folder"
                if name.startswith(f"{build}/"):
                    return f"{name[len(build) + 1:]} of the build folder"
        return str(folder)

    failures = []
    lines = ["Lockhart-NLC timing budgets", "",
             f"Port figures: {shown(arguments.sessions)}, each partition's routed netlist and extraction "
             "under its sign-off SDC, with derates and without clock uncertainty",
             f"Clock figures: {shown(arguments.flat)}, the flat clock run, without derates",
             f"Flat input figures: {shown(arguments.sessions)}, the flat design under the top's SDC of each mode "
             f"({', '.join(arguments.input_modes)}), with derates", ""]
    try:
        ports, memories, design_pins = judge_ports(arguments, failures)
        clocks = judge_clock(arguments, memories, design_pins, failures)
    except InputError as error:
        failures.append(str(error))
    else:
        corners = [corner.upper() for corner in arguments.corners]
        judged = arguments.clock_corner.upper()
        lines += ["PARTITION SESSIONS, ps", ""]
        lines += table(["level", "corner", "mode", "period", "clock sinks", "mean clock arrival", "SRAM clock pins"],
                       ports["sessions"])
        lines += ["", "PARTITION INPUTS", "Time from the edge to the first register, setup included, and the earliest "
                  "arrival that meets hold, in ps after the mean clock arrival at the partition's registers.", ""]
        lines += table(["level", "ports", "mode", "corner", "timed", "max budget", "edge to register allowed",
                        "worst", "port (end)", "min budget", "earliest arrival met", "port (end)", ""], ports["input"])
        lines += ["", "PARTITION OUTPUTS", "Arrival at the edge, clock to output and wire, in ps after the mean clock "
                  "arrival at the partition's registers.", ""]
        lines += table(["level", "ports", "mode", "corner", "timed", "max budget", "arrival allowed", "latest",
                        "port (start)", "min budget", "earliest", "port (start)", ""], ports["output"])
        lines += ["", f"PARTITION CLOCK PINS, ps from the top's clk pin, judged at {judged}", ""]
        lines += table(["pin", "level", f"budget at {judged}"] + corners + [""], clocks["pins"])
        lines += ["", f"SRAM CLOCK PINS, ps, judged at {judged}", ""]
        lines += table(["pin", "memory", "from clk, budget"] + [f"from clk {corner}" for corner in corners]
                       + ["from partition clk, budget"] + [f"from partition clk {corner}" for corner in corners]
                       + [""], clocks["memories"])
        lines += ["", f"PARTITION SINKS, ps from the partition's clk pin, min / mean / max, judged at {judged}", ""]
        lines += table(["partition", "sinks", f"budget at {judged}"] + corners + [""], clocks["trees"])
        lines += ["", f"TOP REGISTERS, ps from the top's clk pin, min / mean / max, judged at {judged}", ""]
        lines += table(["registers", f"budget at {judged}"] + corners + [""], clocks["top"])

    try:
        inputs = judge_flat_inputs(arguments, failures)
    except InputError as error:
        failures.append(str(error))
    else:
        late, early = (corner.upper() for corner in arguments.input_corners)
        lines += ["", "PARTITION INPUTS IN THE FLAT DESIGN",
                  "What the top delivers to each partition's input pins, in ps after the mean clock arrival at that "
                  "instance's rising-edge registers (SRAMs and clock gates left out), midway between early and late. "
                  "The latest arrival is taken at the first cells inside the partition, which adds their short wire, "
                  "and the earliest at the driver, which leaves out the wire to the pin, so both err on the safe side. "
                  f"The scan ports ({', '.join(arguments.shift_ports)}) are timed in the shift mode and every other "
                  "port in the functional mode, each under the top's SDC of that mode."]
        for mode in arguments.input_modes:
            lines += ["", f"Mode {mode}", ""]
            lines += table(["instance", "level", "registers", f"mean clock arrival {late}",
                            f"mean clock arrival {early}"], inputs[mode]["means"])
            lines += [""]
            lines += table(["instance", "ports", "timed", "max budget", f"latest at {late}", "margin",
                            "pin (first cell)", "min budget", f"earliest at {early}", "margin", "pin (driver)", ""],
                           inputs[mode]["rows"])
            if inputs[mode]["untimed"]:
                lines += ["", f"Pins without an arrival in the {mode} mode:", ""]
                lines += [f"- {item}" for item in inputs[mode]["untimed"]]

    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} budgets")
    lines = [relative(line) for line in lines]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
