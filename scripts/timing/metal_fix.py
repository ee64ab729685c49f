#!/usr/bin/env python3
"""Cost of a metal fix on a setup path, and the share of endpoints that can afford one."""

import argparse
import math
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_paths(path):
    """The endpoints of one metal_fix.tcl report, each with its slack, required time, start and points."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    label = None
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        try:
            if fields[0] == "run" and len(fields) == 3:
                label = fields[1]
            elif fields[0] == "end" and len(fields) == 5:
                ends[fields[1]] = {"slack": float(fields[2]), "required": float(fields[3]),
                                   "start": fields[4], "points": []}
            elif fields[0] == "point" and len(fields) == 7:
                if fields[1] not in ends:
                    raise ReportError(f"{where}: a point before its end line")
                place = None if fields[4] == "-" else (float(fields[4]), float(fields[5]))
                ends[fields[1]]["points"].append((fields[2], fields[3], place, float(fields[6])))
            else:
                raise ReportError(f"{where}: cannot read '{line}'")
        except ValueError:
            raise ReportError(f"{where}: cannot read a number in '{line}'")
    if label is None or not ends:
        raise ReportError(f"{path} holds no run line or no endpoint")
    for name, end in ends.items():
        if not end["points"] or end["points"][-1][0] != name:
            raise ReportError(f"{path}: the path to {name} does not end there")
    return label, ends


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def wire_length(points):
    """Manhattan length from cell to cell along the points, in um."""
    length = 0.0
    places = [place for _, _, place, _ in points if place is not None]
    for first, second in zip(places, places[1:]):
        length += abs(first[0] - second[0]) + abs(first[1] - second[1])
    return length


def compare(before, after):
    """Split the slack lost at the pin nearest the endpoint that both paths pass before they part.

    The paths may start at different registers once the fix has moved the
    worst path, so the upstream change is read at that pin alone.
    """
    old_pins = {point[0]: index for index, point in enumerate(before["points"][:-1])}
    split = None
    for index, point in enumerate(after["points"][:-1]):
        if point[0] in old_pins:
            split = index
    result = {"cost": before["slack"] - after["slack"], "shared": None}
    if split is None:
        return result
    old_split = old_pins[after["points"][split][0]]
    old_tail = before["points"][old_split:]
    new_tail = after["points"][split:]
    old_cells = {cell_of(pin) for pin, _, _, _ in old_tail}
    inserted = []
    for pin, master, _, _ in new_tail[1:-1]:
        if cell_of(pin) not in old_cells and (cell_of(pin), master) not in inserted:
            inserted.append((cell_of(pin), master))
    result.update({
        "shared": new_tail[0][0],
        "upstream": new_tail[0][3] - old_tail[0][3],
        "tail_before": old_tail[-1][3] - old_tail[0][3],
        "tail_after": new_tail[-1][3] - new_tail[0][3],
        "required": after["required"] - before["required"],
        "wire_before": wire_length(old_tail),
        "wire_after": wire_length(new_tail),
        "inserted": inserted,
    })
    return result


def cost(arguments):
    base_label, base = read_paths(Path(arguments.before))
    print(f"metal_fix_base {base_label}")
    for name in arguments.after:
        label, ends = read_paths(Path(name))
        for end, path in sorted(ends.items()):
            if end not in base:
                raise ReportError(f"{end} is in {name} but not in {arguments.before}")
            old = base[end]
            result = compare(old, path)
            text = (f"metal_fix_cost run=\"{label}\" end={end} start={path['start']} "
                    f"slack={old['slack']:.2f}->{path['slack']:.2f} cost={result['cost']:.2f}")
            if old["start"] != path["start"]:
                text += f" start_before={old['start']}"
            if result["shared"] is None:
                text += " split=none"
            else:
                gates = ",".join(f"{cell}:{master}" for cell, master in result["inserted"]) or "none"
                text += (f" split={result['shared']} upstream={result['upstream']:.2f}"
                         f" tail={result['tail_before']:.2f}->{result['tail_after']:.2f}"
                         f" required={result['required']:+.2f}"
                         f" wire_um={result['wire_before']:.1f}->{result['wire_after']:.1f} inserted={gates}")
            print(text)


def read_setup_slacks(path):
    """Setup slack of every endpoint in a sign-off timing table, in ps, and the worst that it states."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    slacks = {}
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7 or fields[2] not in ("setup", "output setup"):
                raise ReportError(f"{where}: cannot read '{line}'")
            if fields[5] in slacks:
                raise ReportError(f"{where}: {fields[5]} is listed twice")
            try:
                slacks[fields[5]] = float(fields[4]) * 1000
            except ValueError:
                raise ReportError(f"{where}: cannot read the slack in '{line}'")
        elif fields[0] == "worst" and fields[1] == "max":
            worst = float(fields[2]) * 1000
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path} is cut short (no end line)")
    if not slacks or worst is None:
        raise ReportError(f"{path} lists no setup endpoint or no worst setup slack")
    if abs(min(slacks.values()) - worst) > 0.01:
        raise ReportError(f"{path}: the worst endpoint ({min(slacks.values()):.2f} ps) is not "
                          f"the stated worst ({worst:.2f} ps)")
    return slacks, worst


def margins(arguments):
    for entry in arguments.level:
        try:
            name, rest = entry.split("=", 1)
            folder, gap = rest.rsplit(":", 1)
            gap = float(gap)
        except ValueError:
            raise ReportError(f"cannot read --level {entry}; give NAME=FOLDER:GAP_PS")
        slacks, worst = read_setup_slacks(Path(folder) / "timing" / "func" / "SS" / "sta.tsv")
        needed = math.ceil(arguments.cost + gap)
        kept = sum(1 for slack in slacks.values() if slack >= needed)
        print(f"metal_fix_margin level={name} needed={needed} endpoints={len(slacks)} kept={kept} "
              f"share={100.0 * kept / len(slacks):.1f} worst={worst:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("cost", help="slack lost on each endpoint against a base report")
    paths.add_argument("--before", required=True, help="report of the design without the fix")
    paths.add_argument("--after", required=True, nargs="+", help="reports with the fix")
    shares = commands.add_parser("margins", help="setup endpoints at SS that keep a metal fix's cost")
    shares.add_argument("--cost", required=True, type=float, help="cost of a metal fix, ps")
    shares.add_argument("--level", required=True, nargs="+",
                        help="NAME=SIGNOFF_FOLDER:GAP_PS, the gap of the level's own sign-off to flat timing")
    arguments = parser.parse_args()
    try:
        if arguments.command == "cost":
            cost(arguments)
        else:
            margins(arguments)
    except ReportError as error:
        print(f"metal_fix: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
