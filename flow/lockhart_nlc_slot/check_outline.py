#!/usr/bin/env python3
"""Outline of the slot derivative against its slot."""

import argparse
import re
import sys

# DEF orientations that turn a block by 90 degrees
ROTATED = {"W", "E", "FW", "FE"}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    partitions = re.findall(r"^\s*-\s+(\S+)\s+(band_slice|adaptation)\b.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)",
                            section.group(1), re.M | re.S)
    return x1 - x0, y1 - y0, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--max-height", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        width, height, partitions = read_def(arguments.def_path)
    except (OSError, ValueError) as error:
        lines = [f"FAIL error: {error}", "OUTLINE FAIL"]
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    def verdict(name, ok, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    verdict("width", abs(width - arguments.width) < 0.0005, f"{width:.3f} um, target exactly {arguments.width:.3f} um")
    verdict("height", height <= arguments.max_height + 0.0005,
            f"{height:.3f} um, target at most {arguments.max_height:.3f} um")
    verdict("partitions", len(partitions) == 5,
            f"{len(partitions)} placed partitions, 4 band_slice and 1 adaptation expected")
    rotated = [f"{name} {orientation}" for name, _, orientation in partitions if orientation in ROTATED]
    verdict("orientation", not rotated, "rotated: " + (", ".join(rotated) if rotated else "none"))
    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("OUTLINE FAIL" if failed else "OUTLINE PASS")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
