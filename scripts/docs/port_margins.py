#!/usr/bin/env python3
import argparse
import math
import sys
from fnmatch import fnmatchcase
from pathlib import Path

PARTITIONS = ("band_slice", "adaptation")
TOP = "lockhart_nlc"
MODES = ("func", "shift")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"

# PORT GROUPS
# label, port patterns, direction, mode, whether a hold check is expected.
# The top's budgets make the hold of rst_n a false path, since it has no
# clock ahead of the reset synchronizer, so that group has only setup rows.
GROUPS = (
    ("band_in_*", ("band_in_*",), "input", "func", True),
    ("resid_in_*", ("resid_in_*",), "input", "func", True),
    ("corr_out_*", ("corr_out_*",), "output", "func", True),
    ("status_out_*", ("status_out_*",), "output", "func", True),
    ("scan_in*, scan_en", ("scan_in*", "scan_en"), "input", "shift", True),
    ("scan_out*", ("scan_out*",), "output", "shift", True),
    ("rst_n", ("rst_n",), "input", "func", False),
)


class InputError(Exception):
    pass


def is_port(name):
    return "/" not in name and "$" not in name


def matches(port, patterns):
    base = port.split("[", 1)[0]
    return any(fnmatchcase(base, pattern) for pattern in patterns)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# TIMING RESULTS
# Only the reference and slack rows are read. The fourth field of a slack
# row is the timer's is_top_level_port flag of the end point, so it marks
# the output ports. A start point has no such flag and is a port when its
# name is neither hierarchical nor a mapped register.

def read_timing(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    references = []
    slacks = []
    with path.open() as lines:
        for line_number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "reference":
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    raise InputError(f"{where}: cannot parse the reference row '{line.rstrip()}'")
                references.append((fields[1], fields[2], number(fields[3], where)))
            elif fields[0] == "slack":
                if (len(fields) != 7 or fields[1] not in ("max", "min") or not fields[2]
                        or fields[3] not in ("0", "1") or not fields[5] or not fields[6]):
                    raise InputError(f"{where}: cannot parse the slack row '{line.rstrip()}'")
                slacks.append((fields[1], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
    return references, slacks


def reference(path, timing, clock):
    pins = {(pin, latency) for name, pin, latency in timing[0] if name == clock}
    if not pins:
        raise InputError(f"{path} has no reference row for clock {clock}")
    if len(pins) > 1:
        raise InputError(f"{path} has {len(pins)} reference rows for clock {clock}, expected one")
    return pins.pop()


def port_of(row, direction):
    side, end_is_port, slack, end, start = row
    if direction == "output":
        return end if end_is_port else None
    return start if is_port(start) else None


# Every port on a port path must fall in a group, so that a new port cannot
# drop out of the table unnoticed.
def check_grouped(path, slacks):
    for side, end_is_port, slack, end, start in slacks:
        for port, direction in ((end if end_is_port else None, "output"), (start if is_port(start) else None, "input")):
            if port is None:
                continue
            if not any(matches(port, patterns) for _, patterns, way, _, _ in GROUPS if way == direction):
                raise InputError(f"{path}: {direction} {port} is in no port group")


def worst(slacks, patterns, direction, side):
    found = None
    for row in slacks:
        port = port_of(row, direction)
        if row[0] == side and port is not None and matches(port, patterns):
            if found is None or row[2] < found[0]:
                found = (row[2], port)
    return found


# ONE SIGN-OFF RUN
# Files are cached by path, so a run compared with itself is read once.

class Run:
    def __init__(self, folder, top, cache):
        self.folder = folder
        self.top = top
        self.cache = cache

    def path(self, level, mode, corner):
        folder = self.top if level == TOP else level
        return self.folder / folder / "timing" / mode / corner / "sta.tsv"

    def timing(self, level, mode, corner):
        path = self.path(level, mode, corner)
        key = path.resolve()
        if key not in self.cache:
            self.cache[key] = read_timing(path)
        return path, self.cache[key]

    def margins(self):
        result = {}
        for mode in MODES:
            for corner in (SETUP_CORNER, HOLD_CORNER):
                path, timing = self.timing(TOP, mode, corner)
                check_grouped(path, timing[1])
        for label, patterns, direction, mode, hold_expected in GROUPS:
            for side, corner, expected in (("max", SETUP_CORNER, True), ("min", HOLD_CORNER, hold_expected)):
                path, timing = self.timing(TOP, mode, corner)
                found = worst(timing[1], patterns, direction, side)
                if found is None and expected:
                    check = "setup" if side == "max" else "hold"
                    raise InputError(f"{path} has no {check} rows for the {direction} group {label}")
                result[label, side] = found
        return result

    def references(self, clock):
        result = {}
        for level in PARTITIONS + (TOP,):
            for mode in MODES:
                for corner in (SETUP_CORNER, HOLD_CORNER):
                    path, timing = self.timing(level, mode, corner)
                    result[level, mode, corner] = reference(path, timing, clock)
        return result


# DOCUMENT

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def picoseconds(value, signed=True):
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


def change(before, after):
    return f"{(after - before) * 1000:+.1f}"


def margin_rows(before, after):
    rows = []
    for label, _, _, mode, _ in GROUPS:
        for side, check in (("max", f"setup at {SETUP_CORNER}"), ("min", f"hold at {HOLD_CORNER}")):
            old, new = before[label, side], after[label, side]
            cells = [f"``{label}``", mode, check]
            for found in (old, new):
                cells += [picoseconds(found[0]), f"``{found[1]}``"] if found else ["not timed", ""]
            cells.append(change(old[0], new[0]) if old and new else "")
            rows.append(cells)
    return rows


def reference_rows(before, after):
    rows = []
    for level in PARTITIONS + (TOP,):
        for mode in MODES:
            for corner in (SETUP_CORNER, HOLD_CORNER):
                old_pin, old_latency = before[level, mode, corner]
                new_pin, new_latency = after[level, mode, corner]
                rows.append([f"``{level}``", mode, corner, f"``{old_pin}``", picoseconds(old_latency, False),
                             f"``{new_pin}``", picoseconds(new_latency, False), change(old_latency, new_latency)])
    return rows


def write_document(out, names, tops, margins, references, clock):
    before_name, after_name = names
    text = [".. Generated by scripts/docs/port_margins.py (make port-margins); do not edit.", ""]
    text += [f"The port margins of ``{TOP}`` are compared below between {before_name} (before) and "
             f"{after_name} (after). Setup is read at {SETUP_CORNER} and hold at {HOLD_CORNER}. The scan ports "
             "are timed in the shift mode and every other port in the functional mode. A positive change is "
             "margin gained."]
    if tops != (TOP, TOP):
        text += [f"The top's sign-off folder is ``{tops[0]}`` before and ``{tops[1]}`` after."]
    text += [""]
    text += simple_table(["Ports", "Mode", "Check", "Before (ps)", "Worst port before", "After (ps)",
                          "Worst port after", "Change (ps)"], margin_rows(*margins))
    text += ["", "An input group's figure is that of the worst end whose worst path starts at one of its ports. "
             "A path from the group that is hidden behind a worse start at the same end is not counted. "
             "``rst_n`` has no hold check because its hold is a false path, and its setup is timed against "
             "the maximum delay to the reset synchronizer rather than a clock.", ""]
    text += [f"Every level's port budgets count from the mean arrival of ``{clock}`` at its registers. Sign-off "
             "gives that arrival as the latency of the register clock pin nearest to it, which is listed below.",
             ""]
    text += simple_table(["Level", "Mode", "Corner", "Reference pin before", "Before (ps)", "Reference pin after",
                          "After (ps)", "Change (ps)"], reference_rows(*references))
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(text) + "\n")
    part.rename(out)


def main():
    parser = argparse.ArgumentParser(description="Compare the top's port margins and every level's clock "
                                                 "reference between two sign-off runs.")
    parser.add_argument("--before", type=Path, required=True, help="sign-off folder of the earlier run")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--before-top", default=TOP, help="folder of the top in the earlier run")
    parser.add_argument("--after", type=Path, required=True, help="sign-off folder of the later run")
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--after-top", default=TOP, help="folder of the top in the later run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()

    cache = {}
    runs = (Run(arguments.before, arguments.before_top, cache), Run(arguments.after, arguments.after_top, cache))
    try:
        margins = [run.margins() for run in runs]
        references = [run.references(arguments.clock) for run in runs]
        write_document(arguments.out, (arguments.before_name, arguments.after_name),
                       (arguments.before_top, arguments.after_top), margins, references, arguments.clock)
    except (InputError, OSError) as error:
        print(f"port_margins: FAIL {error}")
        return 1

    after = margins[1]
    setup = min((after[label, "max"] for label, *_ in GROUPS))
    hold = min(found for (label, side), found in after.items() if side == "min" and found)
    print(f"port_margins: wrote {arguments.out}, {len(GROUPS)} port groups and {len(references[1])} reference "
          f"pins; {arguments.after_name} has {picoseconds(setup[0])} ps setup at {SETUP_CORNER} ({setup[1]}) "
          f"and {picoseconds(hold[0])} ps hold at {HOLD_CORNER} ({hold[1]}) as its least port margins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
