#!/usr/bin/env python3
"""Write the margins of the partition input budgets, from the budget report, as a table for the budgets note."""

import argparse
import re
import sys
from pathlib import Path

SECTION = "PARTITION INPUTS IN THE FLAT DESIGN"


class ReportError(Exception):
    pass


def figure(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a figure")


# REPORT
# The report must have passed, and its flat input section must hold a
# judged table for every mode asked for.

def read_report(path, modes):
    if not path.is_file():
        raise ReportError(f"{path} is missing, run make budgets first")
    lines = path.read_text().splitlines()
    ending = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if ending == "FAIL budgets" or any(line.startswith("FAIL") for line in lines):
        raise ReportError(f"{path} failed, so its margins are not written")
    if ending != "PASS budgets":
        raise ReportError(f"{path} has no closing verdict")
    if SECTION not in lines:
        raise ReportError(f"{path} has no section {SECTION}")

    levels = {}
    rows = {}
    corners = None
    mode = None
    first = lines.index(SECTION) + 1
    for line_number, line in enumerate(lines[first:], first + 1):
        where = f"{path.name}:{line_number}"
        if line == "PASS budgets" or re.fullmatch(r"[A-Z][A-Z ,]+", line):
            break
        found = re.fullmatch(r"Mode (\S+)", line)
        if found:
            mode = found.group(1)
            rows.setdefault(mode, [])
            continue
        if not line.startswith("|") or line.startswith("|---"):
            continue
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if cells[0] == "instance":
            if cells[1:2] == ["ports"]:
                heading = [re.fullmatch(pattern, cells[column]) if len(cells) == 12 else None
                           for pattern, column in ((r"latest at (\S+)", 4), (r"earliest at (\S+)", 8))]
                if not all(heading):
                    raise ReportError(f"{where}: the table of {mode} inputs has other columns than expected")
                corners = (heading[0].group(1), heading[1].group(1))
            continue
        if mode is None:
            raise ReportError(f"{where}: a table row before the first mode line")
        if len(cells) == 5:
            levels[cells[0]] = cells[1]
            continue
        if len(cells) != 12:
            raise ReportError(f"{where}: cannot parse '{line}'")
        instance, ports, _, most, latest, late_margin, _, least, earliest, early_margin, _, verdict = cells
        if verdict != "ok":
            raise ReportError(f"{where}: {instance} {ports} is judged '{verdict}'")
        figures = [figure(text, where) for text in (most, latest, late_margin, least, earliest, early_margin)]
        rows[mode].append([instance, ports, mode] + [most, latest, late_margin, least, earliest, early_margin]
                          + [figures[5]])

    if corners is None:
        raise ReportError(f"{path} has no table of input margins in {SECTION}")
    for wanted in modes:
        if not rows.get(wanted):
            raise ReportError(f"{path} has no rows of the {wanted} mode in {SECTION}")
    for mode_rows in rows.values():
        for row in mode_rows:
            if row[0] not in levels:
                raise ReportError(f"{path} gives no level for {row[0]}")
    return levels, rows, corners


# TABLE
# A simple table, one row per instance and input group, the functional
# groups of an instance ahead of its scan groups.

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_margins(levels, rows, corners, modes, report, out):
    late, early = corners
    ordered = sorted((row for mode in modes for row in rows[mode]),
                     key=lambda row: (row[0], modes.index(row[2])))
    least = min(ordered, key=lambda row: row[-1])
    body = [[row[0], levels[row[0]]] + row[1:-1] for row in ordered]
    header = ["Instance", "Level", "Ports", "Mode", "Max budget", f"Latest at {late}", "Margin",
              "Min budget", f"Earliest at {early}", "Margin"]
    text = [f".. Written by make budget-margins from {report}; do not edit.", ""]
    text += simple_table(header, body)
    text += ["", f"The least margin to a minimum budget is {least[-1]:+.1f} ps, at {least[0]} on {least[1]} "
             f"in the {least[2]} mode."]
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(text) + "\n")
    part.rename(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True, help="budgets.rpt of make budgets")
    parser.add_argument("--build", type=Path, help="build folder, named BUILD in the table's first line")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    report = arguments.report.resolve()
    if arguments.build and report.is_relative_to(arguments.build.resolve()):
        label = f"BUILD/{report.relative_to(arguments.build.resolve())}"
    else:
        label = str(report)
    try:
        levels, rows, corners = read_report(arguments.report, arguments.modes)
        write_margins(levels, rows, corners, arguments.modes, label, arguments.out)
    except ReportError as error:
        print(f"FAIL budget-margins: {error}")
        return 1
    print(f"budget-margins: wrote {arguments.out} from {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
