#!/usr/bin/env python3
"""Die and core of the top, from the partitions' outlines and the top's strips."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
ROW = 0.270
SITE = 0.054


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
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--west-column", type=float, required=True, help="rows west of the slices, um")
    parser.add_argument("--slice-channel", type=float, required=True, help="gap between slices, um")
    parser.add_argument("--inner-channel", type=float, required=True, help="gap between slices and adaptation, um")
    parser.add_argument("--link-strip", type=float, required=True, help="rows above the adaptation partition, um")
    parser.add_argument("--min-notch-height", type=float, required=True)
    arguments = parser.parse_args()

    try:
        slice_width, slice_height = partition_die("band_slice")
        adaptation_width, adaptation_height = partition_die("adaptation")
    except (OSError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1

    margin = arguments.margin
    west_arm = arguments.west_column + slice_width
    width = 2 * margin + west_arm + arguments.inner_channel + adaptation_width
    height = 2 * margin + 4 * slice_height + 3 * arguments.slice_channel
    notch_x = margin + west_arm + arguments.inner_channel
    notch_y = margin + adaptation_height + arguments.link_strip
    notch_height = height - notch_y

    # The west arm sets the height, so the south arm and the notch must fill it.
    problems = []
    if notch_height < arguments.min_notch_height:
        problems.append(f"notch {notch_height:.3f} um tall, under {arguments.min_notch_height} um")
    for name, value, step in (("width", width, SITE), ("height", height, ROW),
                              ("notch x", notch_x, SITE), ("notch y", notch_y, ROW)):
        if not on_grid(value, step):
            problems.append(f"{name} {value:.3f} um is off the {step} um grid")
    if problems:
        print("outline: " + "; ".join(problems), file=sys.stderr)
        return 1

    core_x = notch_x - margin
    core_y = notch_y - margin
    if arguments.item == "die":
        print(f"0 0 {width:.3f} 0 {width:.3f} {height:.3f} 0 {height:.3f}")
    elif arguments.item == "core":
        print(f"{margin:.3f} {margin:.3f} {width - margin:.3f} {margin:.3f} {width - margin:.3f} {core_y:.3f} "
              f"{core_x:.3f} {core_y:.3f} {core_x:.3f} {height - margin:.3f} {margin:.3f} {height - margin:.3f}")
    else:
        box = width * height
        notch = (width - notch_x) * notch_height
        print(f"bounding box {width:.3f} x {height:.3f} um = {box:.0f} um2")
        print(f"notch from ({notch_x:.3f}, {notch_y:.3f}): {width - notch_x:.3f} x {notch_height:.3f} um "
              f"= {notch:.0f} um2, {100 * notch / box:.1f}% of the box")
        print(f"L {box - notch:.0f} um2: slices 4 x {slice_width * slice_height:.0f}, "
              f"adaptation {adaptation_width * adaptation_height:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
