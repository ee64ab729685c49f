#!/usr/bin/env python3
import argparse
import pathlib

HEADER_LINES = 3
CORRUPT_CYCLE = 697
TRUNCATED_CYCLES = 1000


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a case for the bench's own test.")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="workload")
    arguments = parser.parse_args()
    lines = (pathlib.Path(arguments.cases) / f"{arguments.run}.hex").read_text().splitlines()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # Bit 0 of band 0's expected corrected pair
    corrupt = list(lines)
    index = HEADER_LINES + CORRUPT_CYCLE
    fields = corrupt[index].split("_")
    if len(fields) != 6 or int(fields[3], 16) >> 7 != 1:
        raise SystemExit(f"faults: cycle {CORRUPT_CYCLE} of {arguments.run} is not a checked line")
    fields[4] = f"{int(fields[4], 16) ^ 1:032x}"
    corrupt[index] = "_".join(fields)
    (folder / f"{arguments.run}_corrupt.hex").write_text("\n".join(corrupt) + "\n")

    # The header still gives the whole length.
    truncated = lines[:HEADER_LINES + TRUNCATED_CYCLES]
    (folder / f"{arguments.run}_truncated.hex").write_text("\n".join(truncated) + "\n")
    print(f"faults: {arguments.run}_corrupt.hex (cycle {CORRUPT_CYCLE}), "
          f"{arguments.run}_truncated.hex ({TRUNCATED_CYCLES} of {len(lines) - HEADER_LINES} cycles)")


if __name__ == "__main__":
    main()
