#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else ""


def judge(log, expect, text):
    """Returns (passed, note, seconds) for one run's log and status."""
    status = log.with_name(log.name + ".status")
    if not log.is_file():
        return False, "log missing", 0.0
    if not status.is_file():
        return False, "exit status missing", 0.0
    fields = status.read_text().split()
    if len(fields) != 3:
        return False, "exit status unreadable", 0.0
    code = int(fields[0])
    seconds = float(fields[2]) - float(fields[1])
    content = log.read_text(errors="replace")
    final = last_line(content)
    failed = re.search(r"^.*BENCH FAIL.*$", content, re.MULTILINE)
    if expect == "pass":
        if code != 0:
            return False, f"exit {code}, last line '{final}'", seconds
        if final != "BENCH PASS":
            return False, f"last line '{final}'", seconds
        cycles = re.search(r"^BENCH (\d+) cycles checked", content, re.MULTILINE)
        return True, f"{cycles.group(1) if cycles else '?'} cycles checked", seconds
    if code == 0:
        return False, f"exit 0 on a bad input, last line '{final}'", seconds
    if code == 124:
        return False, "timed out", seconds
    if not failed:
        return False, f"exit {code} without BENCH FAIL", seconds
    if text and text not in content:
        return False, f"failed without '{text}': {failed.group(0).strip()}", seconds
    first = re.search(r"^BENCH MISMATCH.*$", content, re.MULTILINE)
    note = first.group(0) if first else failed.group(0)
    return True, f"exit {code}, {note.strip()}", seconds


def main():
    parser = argparse.ArgumentParser(description="Judges the logs of a set of bench runs.")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--text", action="append", default=[],
                        help="RUN=TEXT that the log of a failing run must hold")
    parser.add_argument("--label", default="runs")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    texts = dict(item.split("=", 1) for item in arguments.text)
    folder = pathlib.Path(arguments.logs)

    bad = 0
    total = 0.0
    for run in arguments.runs:
        passed, note, seconds = judge(folder / f"{run}.log", arguments.expect,
                                      texts.get(run))
        total += seconds
        bad += not passed
        verdict = "ok  " if passed else "FAIL"
        print(f"{verdict} {run:<32} {seconds:6.2f} s  {note}")
    print(f"{arguments.label}: {len(arguments.runs) - bad} of {len(arguments.runs)} as expected "
          f"({'passing' if arguments.expect == 'pass' else 'failing'}), {total:.1f} s of simulation")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
