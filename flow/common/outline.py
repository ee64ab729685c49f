#!/usr/bin/env python3
"""Outline of a level from its synthesized area, for a target utilization after routing.

The routed cell area is the synthesized logic plus the scan swap, plus the share
that the clock tree and timing repair add. The core is that area and the macros
over the target utilization, at a fixed number of rows, snapped to the site
grid. The result goes into the level's config.mk by hand, so that the outline
only moves when the designer decides so.
"""

import argparse
import math
import re
import sys

ROW = 0.270
SITE = 0.054
# Scan flop over plain flop, for the same drive and flavour (SDFHx1 on DFFHQNx1).
SCAN_GROWTH = 0.3645 - 0.2916


def figure(text, name):
    match = re.search(rf"^{name}\s+([-\d.]+)", text, re.M)
    if not match:
        raise ValueError(f"no '{name}' line in the synthesis results")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="results.txt of the level's synthesis")
    parser.add_argument("--macro-area", type=float, default=0.0, help="Liberty area of the macros in the netlist")
    parser.add_argument("--macro-footprint", type=float, default=0.0, help="LEF area of the macros and their halos")
    parser.add_argument("--repair", type=float, default=0.15, help="share added by clock tree and repair")
    parser.add_argument("--utilization", type=float, default=0.55, help="target after routing")
    parser.add_argument("--rows", type=int, required=True, help="rows of the core")
    parser.add_argument("--margin-x", type=float, default=0.0, help="core margin at the west and east edges, in um")
    parser.add_argument("--margin-y", type=float, default=0.0, help="core margin at the south and north edges, in um")
    arguments = parser.parse_args()

    try:
        with open(arguments.results) as handle:
            text = handle.read()
        area = figure(text, "area")
        registers = figure(text, "registers")
    except (OSError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1

    logic = area - arguments.macro_area
    scan = registers * SCAN_GROWTH
    routed = (logic + scan) * (1 + arguments.repair)
    core = (routed + arguments.macro_footprint) / arguments.utilization
    height = arguments.rows * ROW
    width = math.ceil(core / height / SITE) * SITE
    die_width = width + 2 * arguments.margin_x
    die_height = height + 2 * arguments.margin_y

    print(f"synthesized logic {logic:.0f} um2, {registers:.0f} registers")
    print(f"scan swap +{scan:.0f} um2, repair +{arguments.repair:.0%}: routed cells {routed:.0f} um2")
    print(f"core {width:.3f} x {height:.3f} um = {width * height:.0f} um2 for {core:.0f} um2")
    print(f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"CORE_AREA = {arguments.margin_x:.3f} {arguments.margin_y:.3f} "
          f"{arguments.margin_x + width:.3f} {arguments.margin_y + height:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
