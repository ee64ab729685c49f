#!/usr/bin/env python3
"""Write the integration notes' table of release figures from the reports of one build."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("band_slice", "adaptation", "lockhart_nlc")
IR_SHARE = {"band_slice": 1.0, "adaptation": 1.0, "lockhart_nlc": 2.0}


class InputError(Exception):
    pass


def read_report(folder, level):
    path = folder / level / "report.json"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    needed = ("die_width_um", "die_height_um", "power_mw", "ir_drop_pct", "setup_slack_ns", "hold_slack_ns",
              "clock_slew_ps")
    missing = [key for key in needed if key not in figures]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return report.get("verdict", "unknown"), figures


def read_summary(path, keys):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in keys:
            values[words[0]] = float(words[1])
    missing = [key for key in keys if key not in values]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return values


# PINS OF THE CHIP'S ABSTRACT
# Each pin is put on the die edge or notch line that its first shape touches.

def read_pins(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if not shape:
            raise InputError(f"{path}: pin {name} has no shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        if x0 <= 0.001:
            edge = "west"
        elif y0 <= 0.001:
            edge = "south"
        elif x1 >= width - 0.001:
            edge = "east"
        elif y1 >= height - 0.001:
            edge = "north"
        elif y1 - y0 < x1 - x0:
            edge = f"notch, upright line (x {x1:.2f})"
        else:
            edge = f"notch, level line (y {y1:.2f})"
        key = (edge, layer)
        edges[key] = edges.get(key, 0) + 1
    if not edges:
        raise InputError(f"{path} lists no signal pin")
    return width, height, edges


def read_references(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        level, mean_ss, mean_ff, pin_ss, pin_ff, arrival_ss, arrival_ff = words
        rows.append((level, float(mean_ss), float(mean_ff), pin_ss, pin_ff, float(arrival_ss), float(arrival_ff)))
    if [row[0] for row in rows] != list(LEVELS):
        raise InputError(f"{path} does not give every level in order")
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat clock run")
    parser.add_argument("--lef", type=Path, required=True, help="the chip's abstract of the top")
    parser.add_argument("--references", type=Path, required=True, help="the hand-off constraints' clock references")
    parser.add_argument("--release-top", default="lockhart_nlc",
                        help="sign-off run of the top that the hand-off carries, if not the tree's")
    parser.add_argument("--run", required=True, help="the run that the figures come from")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    runs = LEVELS + tuple(run for run in (arguments.release_top,) if run not in LEVELS)
    try:
        reports = {run: read_report(arguments.signoff, run) for run in runs}
        clocks = {corner: read_summary(arguments.flat / f"summary_clock_{corner}.txt",
                                       ("sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps"))
                  for corner in ("ss", "ff")}
        width, height, edges = read_pins(arguments.lef)
        references = read_references(arguments.references)
    except (InputError, ValueError, json.JSONDecodeError) as error:
        print(f"release_figures: FAIL {error}")
        return 1

    lines = [".. Generated by scripts/docs/release_figures.py (make release-figures); do not edit.", "",
             f"The figures below come from {arguments.run}.", ""]
    rows = []
    for run in runs:
        verdict, figures = reports[run]
        share = IR_SHARE[run.split("-")[0]]
        rows.append([f"``{run}``", f"{figures['die_width_um']:g} x {figures['die_height_um']:g}",
                     f"{figures['power_mw']:.1f}", f"{figures['ir_drop_pct']:.2f}% of {share:g}%",
                     f"{figures['setup_slack_ns'] * 1000:+.1f} / {figures['hold_slack_ns'] * 1000:+.1f}",
                     f"{figures['clock_slew_ps']:.1f}", f"SIGNOFF {verdict}"])
    lines += table(["Sign-off run", "Outline (um)", "Power at the workload (mW)", "Static drop, worst rail",
                    "Setup at SS / hold at FF (ps)", "Worst clock edge (ps)", "Verdict"], rows)
    if arguments.release_top not in LEVELS:
        lines += [f"``lockhart_nlc`` is the routed top that the tree builds and ``{arguments.release_top}`` the "
                  "patched top that the hand-off carries."]
    lines += ["The worst clock edge is sign-off's ``clock_slew_ps`` figure.", ""]
    lines += [f"The top's power includes that of the partitions. Its outline is the bounding box, {width:g} x "
              f"{height:g} um, with the notch cut out as its LEF draws it.", ""]
    rows = [[edge, layer, str(count)] for (edge, layer), count in sorted(edges.items())]
    lines += table(["Edge of the top", "Layer", "Signal pins"], rows)
    rows = []
    for corner in ("ss", "ff"):
        clock = clocks[corner]
        rows.append([corner.upper(), f"{int(clock['sinks'])}",
                     f"{clock['insertion_min_ps']:.1f} / {clock['insertion_mean_ps']:.1f} / {clock['insertion_max_ps']:.1f}",
                     f"{clock['skew_ps']:.1f}"])
    lines += table(["Corner", "Clock sinks", "Insertion min / mean / max (ps)", "Spread (ps)"], rows)
    rows = [[f"``{level}``", f"{mean_ss:.1f} / {mean_ff:.1f}", f"``{pin_ss}``, {arrival_ss:.1f}",
             f"``{pin_ff}``, {arrival_ff:.1f}"]
            for level, mean_ss, mean_ff, pin_ss, pin_ff, arrival_ss, arrival_ff in references]
    lines += table(["Level", "Mean register clock arrival, SS / FF (ps)", "Reference pin at SS, its arrival (ps)",
                    "Reference pin at FF, its arrival (ps)"], rows)
    lines += ["Each level's arrivals count from its own ``clk`` pin, the top's from the block's ``clk`` pin.", ""]
    arguments.out.write_text("\n".join(lines))
    print(f"release_figures: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
