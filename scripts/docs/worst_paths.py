#!/usr/bin/env python3
"""Write the five worst setup and hold ends of every level, mode and corner from the sign-off timing results."""

import argparse
import sys
from pathlib import Path

LEVELS = ("band_slice", "adaptation", "lockhart_nlc")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("max", "setup"), ("min", "hold"))


def worst_rows(path, side, count):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: cannot parse '{line}'")
        rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path} has no {side} slack")
    return sorted(rows)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--run", required=True, help="the run that the paths come from")
    parser.add_argument("--release-top", default="lockhart_nlc",
                        help="sign-off run of the top that the hand-off carries, if not the tree's")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    runs = LEVELS + tuple(run for run in (arguments.release_top,) if run not in LEVELS)
    lines = [f"{arguments.run}, the {arguments.count} worst ends of each check, from the sign-off timing results",
             "slack in ps, check, end point <- start point"]
    try:
        for run in runs:
            for mode in MODES:
                for corner in CORNERS:
                    path = arguments.signoff / run / "timing" / mode / corner / "sta.tsv"
                    for side, name in CHECKS:
                        lines.append("")
                        lines.append(f"{run} {mode} {corner} {name}")
                        for slack, check, end, start in worst_rows(path, side, arguments.count):
                            lines.append(f"  {slack * 1000:+8.1f}  {check:<13} {end} <- {start}")
    except (FileNotFoundError, ValueError) as error:
        print(f"worst_paths: FAIL {error}")
        return 1
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"worst_paths: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
