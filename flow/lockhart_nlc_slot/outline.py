#!/usr/bin/env python3
"""Die and core of the slot derivative, from the partitions' outlines."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
ROW = 0.270
SITE = 0.054
# Partition origins lie on a grid of whole rows and whole M4 tracks
# (0.048), so that no pin is moved onto a track when the partition is placed.
PARTITION_GRID = 2.160


def partition_die(level):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    match = re.search(r"^export DIE_AREA = 0 0 ([\d.]+) ([\d.]+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"no rectangular DIE_AREA in flow/{level}/config.mk")
    return float(match.group(1)), float(match.group(2))


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("item", choices=["die", "core", "report"])
    parser.add_argument("--width", type=float, required=True, help="slot width, um")
    parser.add_argument("--max-height", type=float, required=True, help="tallest slot, um")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--west-column", type=float, required=True, help="rows west of the slices, um")
    parser.add_argument("--slice-channel", type=float, required=True, help="gap between slices, um")
    parser.add_argument("--link-channel", type=float, required=True,
                        help="gap between the adaptation partition and slice 0, um")
    arguments = parser.parse_args()

    try:
        slice_width, slice_height = partition_die("band_slice")
        adaptation_width, adaptation_height = partition_die("adaptation")
    except (OSError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1

    margin = arguments.margin
    width = arguments.width
    adaptation_y = PARTITION_GRID * -(-margin // PARTITION_GRID)
    slice_floor = adaptation_y + adaptation_height + arguments.link_channel
    slice_pitch = slice_height + arguments.slice_channel
    height = slice_floor + 3 * slice_pitch + slice_height + margin
    # Rows hold whole sites, so the core ends on the last whole site.
    sites = int((width - 2 * margin) / SITE + 1e-6)
    core_ux = margin + sites * SITE

    problems = []
    if margin + arguments.west_column + slice_width > core_ux:
        problems.append("the slices do not fit the width")
    if margin + adaptation_width > core_ux:
        problems.append("the adaptation partition does not fit the width")
    if height > arguments.max_height + 1e-6:
        problems.append(f"height {height:.3f} um over {arguments.max_height} um")
    for name, value, step in (("height", height, ROW), ("margin", margin, ROW),
                              ("slice floor", slice_floor, PARTITION_GRID),
                              ("slice pitch", slice_pitch, PARTITION_GRID),
                              ("link channel", arguments.link_channel, ROW),
                              ("slice channel", arguments.slice_channel, ROW)):
        if not on_grid(value, step):
            problems.append(f"{name} {value:.3f} um is off the {step} um grid")
    if problems:
        print("outline: " + "; ".join(problems), file=sys.stderr)
        return 1

    if arguments.item == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    elif arguments.item == "core":
        print(f"{margin:.3f} {margin:.3f} {core_ux:.3f} {height - margin:.3f}")
    else:
        east = core_ux - (margin + arguments.west_column + slice_width)
        print(f"die {width:.3f} x {height:.3f} um = {width * height:.0f} um2")
        print(f"partitions: slices 4 x {slice_width * slice_height:.0f}, "
              f"adaptation {adaptation_width * adaptation_height:.0f} um2")
        print(f"adaptation at y {adaptation_y:.3f}, slices from y {slice_floor:.3f} every {slice_pitch:.3f} um")
        print(f"east column beside the slices {east:.3f} um, "
              f"east strip beside the adaptation partition {core_ux - margin - adaptation_width:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
