#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys
from pathlib import Path

STAGES = {"6_final": "routed", "3_place": "placed", "netlist": "synthesized"}
LEVELS = ("band_slice", "adaptation", "lockhart_nlc", "lockhart_nlc_eco", "lockhart_nlc_slot")
FIGURES = {
    "band_slice": ("slvt_share", "hold_buffers", "utilization"),
    "adaptation": ("slvt_share", "hold_buffers", "utilization"),
    "lockhart_nlc": ("slvt_share", "hold_buffers", "channel"),
    "lockhart_nlc_eco": ("slvt_share", "hold_buffers", "channel"),
    "lockhart_nlc_slot": ("slvt_share", "hold_buffers"),
}
# Levels that hold the metal revision field
REVISION_LEVELS = ("lockhart_nlc", "lockhart_nlc_eco", "lockhart_nlc_slot")


class Check:
    def __init__(self, target):
        self.target = target
        self.failed = False
        self.unread = []
        self.lines = []
        self.inputs = []
        self.result = ""
        self.figures = {}

    @property
    def verdict(self):
        if self.failed:
            return "FAIL"
        return "NOT READ" if self.unread else "PASS"


class Record:
    def __init__(self, arguments):
        self.root = arguments.root.resolve()
        # A build folder reached through a link, or read again from another
        # place, appears in its logs under more than one name.
        names = set()
        for build in arguments.build:
            names |= {Path(os.path.abspath(build)), build.resolve()}
        self.builds = sorted(names, key=lambda name: len(str(name)), reverse=True)
        self.logs = arguments.logs
        self.checks = arguments.checks
        self.flat = arguments.flat
        self.timing_runs = arguments.timing_runs
        self.clock_runs = arguments.clock_runs
        self.budgets = arguments.budgets
        stamp = self.logs / "started"
        self.started = stamp.stat().st_mtime if stamp.is_file() else None

    # PATHS
    # The record names every file relative to the build folder, so that it
    # reads the same from any machine.
    def shown(self, path):
        path = Path(path)
        for name in (Path(os.path.abspath(path)), path.resolve()):
            for build in self.builds:
                if name.is_relative_to(build):
                    return str(name.relative_to(build))
        if path.resolve().is_relative_to(self.root):
            return str(path.resolve().relative_to(self.root))
        return str(path)

    def relative(self, line):
        for build in self.builds:
            line = line.replace(f"{build}/", "")
        return line

    # REPORT FILES
    # A report older than the run's start stamp is left over from an earlier
    # run, so it is not read.
    def report(self, check, path):
        if not path.is_file():
            check.unread.append(f"{self.shown(path)} is missing")
            return None
        if self.started is not None and path.stat().st_mtime < self.started:
            check.unread.append(f"{self.shown(path)} is older than this run")
            return None
        return path.read_text(errors="replace").splitlines()

    def log(self, check):
        path = self.logs / f"{check.target}.log"
        if not path.is_file():
            check.unread.append(f"no log {self.shown(path)}")
            return []
        lines = path.read_text(errors="replace").splitlines()
        ending = [line for line in lines if line.strip()][-1:]
        match = re.fullmatch(r"exit (\d+)", ending[0].strip()) if ending else None
        if not match:
            check.unread.append(f"{self.shown(path)} has no exit status")
        elif match.group(1) != "0":
            check.failed = True
            check.lines.append(f"target exit status {match.group(1)}")
        return lines[:-1] if match else lines

    def netlists(self, check, folder):
        listed = self.report(check, folder / "files.f")
        for line in listed or []:
            name = Path(line.strip()).name
            if name in ("6_final.v", "3_place.v", "netlist.v"):
                level = next((part for part in Path(line).parts if part in LEVELS), "?")
                check.inputs.append(f"{level} {STAGES[name[:-2]]}")

    # CHECK READERS
    def figures(self, check, level):
        lines = self.report(check, self.checks / level / "figures.rpt")
        if lines is None:
            return
        ending = lines[-1].strip() if lines else ""
        errors = []
        if not re.fullmatch(r"FIGURES (PASS|FAIL \(\d+\))", ending):
            check.unread.append("figures report has no closing verdict")
        if ending.startswith("FIGURES FAIL"):
            check.failed = True
        for line in lines:
            design = re.match(r"design \S+ from (\S+)", line)
            if design:
                stem = Path(design.group(1)).stem
                check.inputs.append(f"{STAGES.get(stem, stem)} DEF")
            result = re.match(r"(PASS|FAIL) (\w+): (.*)", line)
            if result:
                check.lines.append(line)
                check.failed |= result.group(1) == "FAIL"
                figure = re.match(r"[\d.]+%", result.group(3))
                if result.group(2) != "channel" and figure:
                    check.figures[result.group(2)] = figure.group(0)
                else:
                    check.figures.setdefault(result.group(2), result.group(3).split(":")[0])
            elif line.startswith(("FAIL:", "note ")):
                check.lines.append(line)
                if line.startswith("FAIL:"):
                    check.failed = True
                    errors.append(line[6:])
            widest = re.match(r"widest plain channel ([\d.]+ um)", line)
            if widest:
                check.lines.append(line)
                check.figures["channel"] = widest.group(1)
        if not check.failed:
            for name in FIGURES[level]:
                if name not in check.figures:
                    check.unread.append(f"figures report has no {name} line")
        check.result = ", ".join([f"{name} {value}" for name, value in check.figures.items()] + errors)

    def spares(self, check, level):
        lines = self.report(check, self.checks / level / "spares.rpt")
        if lines is None:
            return
        ending = lines[-1].strip() if lines else ""
        if not re.fullmatch(r"SPARES (PASS|FAIL \(\d+\))", ending):
            check.unread.append("spares report has no closing verdict")
        check.failed |= ending.startswith("SPARES FAIL")
        summary = None
        for line in lines:
            design = re.match(r"design \S+ from (\S+)", line)
            if design:
                stem = Path(design.group(1)).stem
                check.inputs.append(f"{STAGES.get(stem, stem)} DEF")
            found = re.match(r"spares (\d+) in (\d+) clusters?, (\d+) in use, \d+ logic cells, "
                             r"largest distance (.+), reach (\S+ um)", line)
            if found:
                summary = found
                check.lines.append(line)
            elif line.startswith(("FAIL", "note ")):
                check.lines.append(line)
                check.failed |= line.startswith("FAIL")
            revision = re.fullmatch(r"revision (\d+ \(0b[01]+\)|unknown)", line)
            if revision:
                check.lines.append(line)
                check.figures["revision"] = revision.group(1)
        if summary is None:
            if not check.failed:
                check.unread.append("spares report has no summary line")
            check.result = "; ".join(line for line in check.lines if line.startswith("FAIL"))[:200]
            return
        if level in REVISION_LEVELS and "revision" not in check.figures and not check.failed:
            check.unread.append("spares report has no metal revision line")
        check.figures.update(zip(("spares", "clusters", "in use", "largest", "reach"), summary.groups()))
        check.result = (f"{summary.group(1)} spares in {summary.group(2)} clusters, largest distance "
                        f"{summary.group(4)} against {summary.group(5)}")
        if check.failed:
            check.result += f", {ending or 'failed'}"

    def scan(self, check, level, log):
        folder = self.checks / level / "scan"
        self.netlists(check, folder)
        counts = [line for line in log if line.startswith("SCAN COUNT")]
        check.lines += counts
        check.failed |= any(line.startswith("SCAN COUNT FAIL") for line in counts)
        if not any(re.match(r"SCAN COUNT (PASS|FAIL)", line) for line in counts):
            check.unread.append("log has no SCAN COUNT verdict")
        lines = self.report(check, folder / "sim.log")
        if lines is None:
            return
        lengths = {}
        inverted = []
        verdict = None
        for line in lines:
            chain = re.match(r"SCAN chain (\d+): length (\d+), (true|inverted), \d+ bits checked, (\d+) errors", line)
            if chain:
                lengths[int(chain.group(1))] = int(chain.group(2))
                if chain.group(3) == "inverted":
                    inverted.append(chain.group(1))
                check.failed |= chain.group(4) != "0"
            if line.startswith("SCAN"):
                check.lines.append(line)
            verdict = re.match(r"SCAN (PASS|FAIL)\b(?:: (\d+) chains)?", line) or verdict
        if verdict is None:
            check.unread.append("scan log has no SCAN PASS or SCAN FAIL line")
            return
        if verdict.group(1) == "FAIL":
            check.failed = True
        elif int(verdict.group(2) or -1) != len(lengths):
            check.unread.append(f"scan log lists {len(lengths)} chains against {verdict.group(2)} shifted")
        if lengths:
            check.figures = {"lengths": [lengths[chain] for chain in sorted(lengths)], "inverted": inverted}
            check.result = (f"{len(lengths)} chains of {min(lengths.values()):,} to "
                            f"{max(lengths.values()):,} flops")

    def xcheck(self, check, folder):
        if folder.name == "xcheck_gates":
            self.netlists(check, folder)
        else:
            check.inputs.append("RTL")
        lines = self.report(check, folder / "sim.log")
        if lines is None:
            return
        check.lines = [line for line in lines if line.startswith("XCHECK") and not line.startswith("XCHECK cycle")]
        verdicts = [line for line in check.lines if re.match(r"XCHECK (PASS|FAIL):", line)]
        if not verdicts:
            check.unread.append("reset log has no XCHECK PASS or XCHECK FAIL line")
            return
        check.failed |= any(line.startswith("XCHECK FAIL") for line in verdicts)
        check.result = verdicts[-1].split(": ", 1)[1]

    # The flat reports are markdown tables. Columns are found by their
    # headers, since the timing check adds columns as it grows.
    def flat_table(self, check, lines, first, wanted):
        header = None
        rows = {}
        for line in lines:
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            if not line.startswith("|"):
                header = None
            elif cells[0] == first:
                header = cells
            elif header and len(cells) == len(header) and cells[0] in wanted:
                rows[cells[0]] = dict(zip(header, cells))
                check.lines.append(line)
        for name in wanted:
            if name not in rows:
                check.unread.append(f"flat report has no row for {name}")
        return rows

    def flat_timing(self, check):
        check.inputs.append("routed netlists and SPEFs")
        lines = self.report(check, self.flat / "timing.rpt")
        if lines is None:
            return
        rows = self.flat_table(check, lines, "run", self.timing_runs)
        check.lines += [line for line in lines if re.match(r"\w+: \d+ partition pin nets", line)]
        self.flat_verdict(check, lines, "timing")
        columns = ("setup WNS", "setup TNS", "hold WNS", "hold TNS", "unannotated", "SRAMs derated")
        for run, row in rows.items():
            missing = [column for column in columns if column not in row]
            if missing:
                check.unread.append(f"timing report has no {', '.join(missing)} for {run}")
            check.figures[run] = [row.get(column, "") for column in columns]
        check.result = "; ".join(f"{run} setup {row[0]}, hold {row[2]}" for run, row in check.figures.items())

    def flat_clock(self, check):
        check.inputs.append("routed netlists and SPEFs")
        lines = self.report(check, self.flat / "clock.rpt")
        if lines is None:
            return
        rows = self.flat_table(check, lines, "corner", self.clock_runs)
        self.flat_verdict(check, lines, "clock")
        columns = ("sinks", "insertion min / mean / max", "skew", "partition clk pins", "SRAM clock pins")
        for corner, row in rows.items():
            missing = [column for column in columns if column not in row]
            if missing:
                check.unread.append(f"clock report has no {', '.join(missing)} for {corner}")
            check.figures[corner] = [row.get(column, "") for column in columns]
        check.result = "; ".join(f"{corner} insertion {row[1]}, skew {row[2]}"
                                 for corner, row in check.figures.items())

    def flat_verdict(self, check, lines, kind):
        ending = lines[-1].strip() if lines else ""
        check.lines += [line for line in lines if line.startswith("FAIL")]
        if ending == f"FAIL flat {kind}" or any(line.startswith("FAIL") for line in lines):
            check.failed = True
        elif ending != f"PASS flat {kind}":
            check.unread.append(f"{kind} report has no closing verdict")

    # Every row of the budget report ends in its verdict, ok or FAIL.
    def budget_report(self, check):
        check.inputs.append("routed netlists and SPEFs, flat clock run")
        lines = self.report(check, self.budgets)
        if lines is None:
            return
        rows = [line for line in lines if line.startswith("| ") and not line.startswith("| level")
                and not line.startswith("| registers")]
        verdicts = [line.rstrip(" |").rsplit("|", 1)[-1].strip() for line in rows]
        judged = [verdict for verdict in verdicts if verdict in ("ok", "FAIL")]
        failed = [row for row, verdict in zip(rows, verdicts) if verdict == "FAIL"]
        check.lines += failed[:8]
        ending = lines[-1].strip() if lines else ""
        if ending == "FAIL budgets" or failed:
            check.failed = True
        elif ending != "PASS budgets":
            check.unread.append("budget report has no closing verdict")
        if not judged:
            check.unread.append("budget report has no judged row")
        check.result = f"{len(judged) - len(failed)} of {len(judged)} budget rows within budget"

    # The tests of the checks and the bump list write no report of their
    # own, so their logs are read instead.
    def tests(self, check, log):
        expected = [line for line in log if "fails as it should" in line]
        wrong = [line for line in log if "passed a bad input" in line or "failed without" in line
                 or line.startswith("missing in ")]
        totals = [re.match(r"(\d+) passed, (\d+) failed", line) for line in log]
        totals = [match for match in totals if match]
        check.lines = expected + wrong + [match.group(0) for match in totals]
        check.failed |= bool(wrong) or any(match.group(2) != "0" for match in totals)
        if not expected and not totals:
            check.unread.append("log shows no test that failed as it should")
        count = int(totals[-1].group(1)) if totals else len(expected)
        check.result = f"{count} bad inputs failed as they should"
        if wrong or check.failed:
            check.result += f", {len(wrong) or 'some'} did not"

    def bumps(self, check, log, committed="signoff/lockhart_nlc_bumps.toml"):
        differences = [line for line in log if re.match(r"[<>]|\d+[acd]\d+", line)]
        check.lines = [line for line in log if line.strip()][:8]
        check.failed |= bool(differences)
        check.inputs.append(committed)
        check.result = f"{len(differences)} lines differ" if differences else "committed list equal to the built one"

    def outline(self, check, level):
        lines = self.report(check, self.checks / level / "outline.rpt")
        if lines is None:
            return
        ending = lines[-1].strip() if lines else ""
        if ending not in ("OUTLINE PASS", "OUTLINE FAIL"):
            check.unread.append("outline report has no closing verdict")
        check.failed |= ending == "OUTLINE FAIL"
        check.lines = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        check.failed |= any(line.startswith("FAIL") for line in check.lines)
        check.result = "; ".join(line.split(" ", 1)[1] for line in check.lines[:2])

    def clock_spacing(self, check, level):
        lines = self.report(check, self.checks / level / "clock_spacing.rpt")
        if lines is None:
            return
        ending = lines[-1].strip() if lines else ""
        if not ending.startswith(("CLOCK SPACING PASS:", "CLOCK SPACING FAIL", "CLOCK SPACING ERROR")):
            check.unread.append("clock spacing report has no closing verdict")
        check.failed |= not ending.startswith("CLOCK SPACING PASS:")
        check.lines = [line for line in lines if line.startswith(("rule nets", "cause ", "CLOCK SPACING"))]
        check.result = ending.split(": ", 1)[-1]

    def equivalence(self, check, log):
        check.lines = [line for line in log if line.startswith("stage ")][-3:]
        check.result = check.lines[-1] if check.lines else ""
        if not check.lines:
            check.unread.append("log shows no equivalence stage")

    # The digest list of the layouts that the ECO starts from, as sha256sum
    # checks it
    def digests(self, check, log):
        check.inputs.append("routed databases, DEFs and netlists of every level")
        results = [re.match(r"(\S+): (OK|FAILED.*)$", line) for line in log]
        results = [match for match in results if match]
        check.lines = [match.group(0) for match in results if match.group(2) != "OK"]
        check.lines += [line for line in log if line.startswith(("sha256sum:", "frozen-digests:"))]
        check.failed |= any(match.group(2) != "OK" for match in results)
        if not results:
            check.unread.append("log shows no digest result")
            return
        equal = sum(match.group(2) == "OK" for match in results)
        check.result = f"{equal} of {len(results)} files equal to their listed digests"

    def eco_cases(self, check, log):
        check.inputs.append("patched model and cases")
        compared = [line for line in log if line.startswith("diff -r -q ")]
        differences = [line for line in log if line.startswith("Only in ") or re.fullmatch(r"Files .* differ", line)]
        check.lines = compared + differences[:8]
        check.failed |= bool(differences)
        if not compared:
            check.unread.append("log shows no comparison of the cases")
            return
        check.result = (f"{len(differences)} case files differ" if differences
                        else "the patched model writes the patched cases")

    def clip_saturate(self, check, log):
        check.inputs.append("tree RTL, patched copy, planted copy")
        check.lines = [line for line in log if line.startswith("test-clip-saturate:")]
        verdicts = [line for line in check.lines if re.match(r"test-clip-saturate: (PASS|FAIL)", line)]
        if not verdicts:
            check.unread.append("log shows no verdict of test-clip-saturate")
            return
        check.failed |= verdicts[-1].startswith("test-clip-saturate: FAIL")
        check.result = verdicts[-1].split(": ", 1)[1]

    def read(self, target):
        check = Check(target)
        log = self.log(check)
        level = target.rsplit("-", 1)[0]
        if target.endswith("-figures") and level in LEVELS:
            self.figures(check, level)
        elif target.endswith("-spares") and level in LEVELS:
            self.spares(check, level)
        elif target.endswith("-scancheck") and level in LEVELS:
            self.scan(check, level, log)
        elif target == "lockhart_nlc-xcheck":
            self.xcheck(check, self.checks / "lockhart_nlc" / "xcheck_rtl")
        elif target == "lockhart_nlc-xcheck-gates":
            self.xcheck(check, self.checks / "lockhart_nlc" / "xcheck_gates")
        elif target == "lockhart_nlc_eco-xcheck":
            self.xcheck(check, self.checks / "lockhart_nlc_eco" / "xcheck_rtl")
        elif target == "lockhart_nlc_eco-xcheck-gates":
            self.xcheck(check, self.checks / "lockhart_nlc_eco" / "xcheck_gates")
        elif target == "lockhart_nlc_slot-xcheck-gates":
            self.xcheck(check, self.checks / "lockhart_nlc_slot" / "xcheck_gates")
        elif target == "lockhart_nlc_slot-outline":
            self.outline(check, "lockhart_nlc_slot")
        elif target == "lockhart_nlc_slot-clock-spacing":
            self.clock_spacing(check, "lockhart_nlc_slot")
        elif target == "lockhart_nlc_slot-bumps-check":
            self.bumps(check, log, "signoff/lockhart_nlc_slot_bumps.toml")
        elif target == "frozen-digests":
            self.digests(check, log)
        elif target == "eco-cases":
            self.eco_cases(check, log)
        elif target == "test-clip-saturate":
            self.clip_saturate(check, log)
        elif target == "flat-timing":
            self.flat_timing(check)
        elif target == "flat-clock":
            self.flat_clock(check)
        elif target.startswith("test-"):
            self.tests(check, log)
        elif target == "budgets":
            self.budget_report(check)
        elif target == "bumps-check":
            self.bumps(check, log)
        elif target.endswith("-equiv") and level in LEVELS:
            self.equivalence(check, log)
        else:
            check.unread.append("the record has no reader for this target")
        return check


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), "--no-optional-locks", *words],
                            capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


# RECORD TEXT
def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}".rstrip())
        text += [f"     - {cell}".rstrip() for cell in row[1:]]
    return text + [""]


def write(arguments, record, checks, source):
    command = "make checks-record, the last step of make signoff"
    text = [f".. Generated by scripts/checks/record.py ({command}); do not edit.", "",
            "Project checks", "==============", ""]
    failed = [check.target for check in checks if check.verdict != "PASS"]
    text += [source, "",
             f"Verdict: {'FAIL, ' + ', '.join(failed) if failed else 'PASS'} "
             f"({len(checks) - len(failed)} of {len(checks)} checks passed).", ""]
    text += table(["Check", "Verdict", "Input", "Result"],
                  [[f"``{check.target}``", check.verdict, ", ".join(check.inputs) or "",
                    check.result or ""] for check in checks])

    by_target = {check.target: check for check in checks}
    figure_rows = []
    for level in LEVELS:
        check = by_target.get(f"{level}-figures")
        if check and check.figures:
            figure_rows.append([level] + [check.figures.get(name, "") for name in
                                          ("slvt_share", "hold_buffers", "utilization", "channel")])
    if figure_rows:
        text += ["Layout figures", "--------------", ""]
        text += table(["Level", "SLVT share", "Hold buffers", "Utilization", "Widest plain channel"], figure_rows)

    scan_rows = []
    for level in LEVELS:
        check = by_target.get(f"{level}-scancheck")
        if check and check.figures:
            lengths = ", ".join(f"{length:,}" for length in check.figures["lengths"])
            scan_rows.append([level, ", ".join(check.inputs), lengths,
                              ", ".join(check.figures["inverted"]) or "none"])
    if scan_rows:
        text += ["Scan chains", "-----------", ""]
        text += table(["Level", "Netlists", "Chain lengths, from chain 0", "Inverted chains"], scan_rows)

    spare_rows = []
    for level in LEVELS:
        check = by_target.get(f"{level}-spares")
        if check and "spares" in check.figures:
            figures = check.figures
            spare_rows.append([level, ", ".join(check.inputs), figures["spares"], figures["clusters"],
                               figures["in use"], figures["largest"], figures["reach"],
                               figures.get("revision", "")])
    if spare_rows:
        text += ["Spare cells", "-----------", ""]
        text += table(["Level", "Layout", "Spares", "Clusters", "In use", "Largest distance to a free spare",
                       "Reach", "Metal revision"], spare_rows)

    timing = by_target.get("flat-timing")
    if timing and timing.figures:
        text += ["Flat timing", "-----------", ""]
        text += table(["Run", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Unannotated drivers", "SRAMs derated"],
                      [[run] + row for run, row in timing.figures.items()])
    clock = by_target.get("flat-clock")
    if clock and clock.figures:
        text += ["Flat clock", "----------", ""]
        text += table(["Corner", "Sinks", "Insertion min / mean / max", "Skew", "Partition clock pins",
                       "SRAM clock pins"],
                      [[corner] + row for corner, row in clock.figures.items()])

    text += ["Report lines", "------------", ""]
    for check in checks:
        text += [f"``{check.target}``, {check.verdict}::", ""]
        text += [f"    {line}" for line in check.lines or ["(no lines)"]] + [""]

    unread = [f"{check.target}: {problem}" for check in checks for problem in check.unread]
    if record.started is None:
        unread.insert(0, f"no start stamp in {record.shown(record.logs)}")
    text += ["Not read", "--------", ""]
    text += [f"- {line}" for line in unread] or ["Every report was read."]
    text.append("")

    text = [record.relative(line) for line in text]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))
    return failed, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, nargs="+", required=True,
                        help="the build folder, under each name that its logs use")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--timing-runs", nargs="+", default=["ss_func", "ss_shift", "ff_func", "ff_shift"])
    parser.add_argument("--clock-runs", nargs="+", default=["ss", "ff"])
    parser.add_argument("--budgets", type=Path, required=True)
    parser.add_argument("--targets", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    record = Record(arguments)
    checks = [record.read(target) for target in arguments.targets]

    commit = git(record.root, "rev-parse", "--short=12", "HEAD")
    status = git(record.root, "status", "--porcelain")
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    if commit is None or status is None:
        source = f"Recorded {date}. The commit could not be read from git."
        checks.append(Check("git"))
        checks[-1].unread.append("git gave no commit or status")
    else:
        # The records that make signoff writes, one before the other, are not
        # counted as changes to the tree.
        changes = [line for line in status.splitlines()
                   if not re.fullmatch(r"runs/checks(_slot)?\.rst", line[3:].strip())]
        untracked = sum(line.startswith("??") for line in changes)
        modified = len(changes) - untracked
        tree = ("a clean tree" if not changes else
                f"a tree with {modified} tracked files changed and {untracked} untracked")
        source = f"Recorded {date} at commit {commit.strip()}, from {tree}."
    source += (f" The reports were read from {record.shown(record.checks)} and {record.shown(record.flat)}"
               f" in the build folder, the targets' logs from {record.shown(record.logs)}, and every path"
               f" below is relative to that folder.")

    failed, unread = write(arguments, record, checks, source)
    for check in checks:
        print(record.relative(f"record: {check.verdict} {check.target}{': ' + check.result if check.result else ''}"))
    for line in unread:
        print(record.relative(f"record: not read {line}"))
    print(f"record: wrote {arguments.out}")
    if failed or unread:
        print(f"record: FAIL {' '.join(failed) or 'start stamp'}")
        return 1
    print("record: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
