#!/usr/bin/env python3
"""Judge the flat timing or clock summaries of every corner and mode."""

import argparse
import sys
from pathlib import Path

TIMING_KEYS = ["setup_wns_ps", "setup_tns_ps", "setup_failing_ends",
               "hold_wns_ps", "hold_tns_ps", "hold_failing_ends", "unannotated_drivers"]
CLOCK_KEYS = ["sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps"]


class SummaryError(Exception):
    pass


def read_summary(path, keys):
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    figures = {}
    partitions = {}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "run" and len(words) == 2:
                figures["run"] = words[1]
            elif words[0] == "partition_ps" and len(words) == 3:
                partitions[words[1]] = float(words[2])
            elif words[0] in ("earliest_sink", "latest_sink") and len(words) == 3:
                sinks[words[0]] = (words[1], float(words[2]))
            elif words[0] in keys and len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise SummaryError(f"{path}:{number}: cannot parse '{line}'")
    missing = [key for key in ["run"] + keys if key not in figures]
    if missing:
        raise SummaryError(f"{path} has no {', '.join(missing)}")
    return figures, partitions, sinks


def judge_timing(folder, runs):
    lines = ["| run | setup WNS | setup TNS | failing | hold WNS | hold TNS | failing | unannotated |",
             "|---|---|---|---|---|---|---|---|"]
    failures = []
    for run in runs:
        figures, _, _ = read_summary(folder / f"summary_{run}.txt", TIMING_KEYS)
        lines.append("| {} | {:+.1f} ps | {:.1f} ps | {:.0f} | {:+.1f} ps | {:.1f} ps | {:.0f} | {:.0f} |".format(
            run, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing_ends"],
            figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing_ends"],
            figures["unannotated_drivers"]))
        for check in ("setup", "hold"):
            if figures[f"{check}_wns_ps"] < 0:
                failures.append(f"{run}: {check} misses by {figures[f'{check}_wns_ps']:.1f} ps "
                                f"at {figures[f'{check}_failing_ends']:.0f} ends")
    return lines, failures


def judge_clock(folder, runs, arguments):
    lines = ["| corner | sinks | insertion min / mean / max | skew | partition clk pins |",
             "|---|---|---|---|---|"]
    failures = []
    for run in runs:
        figures, partitions, sinks = read_summary(folder / f"summary_clock_{run}.txt", CLOCK_KEYS)
        if len(partitions) != arguments.partitions:
            raise SummaryError(f"clock {run}: {len(partitions)} partition pins, expected {arguments.partitions}")
        pins = ", ".join(f"{name} {value:.1f}" for name, value in sorted(partitions.items()))
        lines.append("| {} | {:.0f} | {:.1f} / {:.1f} / {:.1f} ps | {:.1f} ps | {} |".format(
            run, figures["sinks"], figures["insertion_min_ps"], figures["insertion_mean_ps"],
            figures["insertion_max_ps"], figures["skew_ps"], pins))
        if figures["insertion_max_ps"] > arguments.insertion_max:
            failures.append(f"{run}: insertion {figures['insertion_max_ps']:.1f} ps over {arguments.insertion_max} "
                            f"at {sinks.get('latest_sink', ('?', 0))[0]}")
        if figures["skew_ps"] > arguments.skew_max:
            failures.append(f"{run}: skew {figures['skew_ps']:.1f} ps over {arguments.skew_max}, from "
                            f"{sinks.get('earliest_sink', ('?', 0))[0]} to {sinks.get('latest_sink', ('?', 0))[0]}")
        if run == arguments.partition_corner:
            for name, value in sorted(partitions.items()):
                if abs(value - arguments.partition_target) > arguments.partition_window:
                    failures.append(f"{run}: {name}/clk at {value:.1f} ps, outside "
                                    f"{arguments.partition_target} +-{arguments.partition_window}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=["timing", "clock"], required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="CORNER_MODE for timing, CORNER for clock")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--partitions", type=int, default=5)
    parser.add_argument("--partition-corner", default="ss")
    parser.add_argument("--partition-target", type=float, default=290.0)
    parser.add_argument("--partition-window", type=float, default=15.0)
    parser.add_argument("--insertion-max", type=float, default=600.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    arguments = parser.parse_args()
    try:
        if arguments.kind == "timing":
            lines, failures = judge_timing(arguments.folder, arguments.runs)
        else:
            lines, failures = judge_clock(arguments.folder, arguments.runs, arguments)
    except SummaryError as error:
        print(f"check_flat: FAIL {error}")
        return 1
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} flat {arguments.kind}")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
