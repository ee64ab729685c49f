"""Copy a partition's GDS with its via cells renamed for the top's merge."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's top cell")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    if not layout.has_cell(arguments.partition):
        print(f"partition_gds: no cell {arguments.partition} in {arguments.input}")
        return 1

    # The merge joins cells by name, and the top's flow makes via cells of
    # the same names with other shapes. Renamed, each level keeps its own.
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{arguments.partition}_{cell.name}"
            renamed += 1
    layout.write(arguments.output)
    print(f"partition_gds: {renamed} via cells of {arguments.partition} renamed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
