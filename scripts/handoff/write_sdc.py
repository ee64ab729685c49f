import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


# SINKS
def read_sinks(path):
    if not path.is_file():
        fail(f"no sink listing {path}")
    sinks = {}
    declared = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "run":
            continue
        if words[0] == "sinks" and len(words) == 2:
            declared = int(words[1])
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif len(words) == 2:
            sinks[words[0]] = float(words[1])
        else:
            fail(f"{path}:{number}: unreadable line '{line}'")
    if not ended or declared != len(sinks) or not sinks:
        fail(f"{path} is incomplete ({len(sinks)} sinks of {declared})")
    return sinks


# The pin nearest the corner's mean, ties going to the first name in order,
# as sign-off picks it in its session of that corner alone.
def pick_reference(sinks):
    mean = sum(sinks.values()) / len(sinks)
    pin = min(sinks, key=lambda name: (abs(sinks[name] - mean), name))
    return pin, mean


# INLINING
SIGNOFF_TCL = re.compile(r"^source\s+\S*/sdc\.tcl\s*$")
LOCAL = re.compile(r"^source\s+\$here/(\w+\.sdc)\s*$")
FORBIDDEN = re.compile(r"\bsource\b|info\s+script|\bfile\b|\$here|at_mean_arrival|mean_clock_arrival|/opt/")


def inline(path, lines, state):
    if not path.is_file():
        fail(f"no constraints {path}")
    text = path.read_text().splitlines()
    index = 0
    while index < len(text):
        line = text[index]
        stripped = line.strip()
        index += 1
        if stripped == "set here [file dirname [info script]]":
            continue
        if SIGNOFF_TCL.match(stripped):
            state["sourced"] += 1
            continue
        match = LOCAL.match(stripped)
        if match:
            if lines and lines[-1]:
                lines.append("")
            inline(path.parent / match.group(1), lines, state)
            continue
        if stripped == "set outside [at_mean_arrival clk]":
            lines.extend(state["reference"])
            state["outside"] += 1
            continue
        if stripped == "set without_driving_cell 1":
            fail(f"{path}: the mode SDC leaves the driving cells out")
        if stripped == "if {![info exists without_driving_cell]} {":
            while index < len(text) and text[index].strip() != "}":
                lines.append(text[index].strip())
                index += 1
            if index == len(text):
                fail(f"{path}: the driving cell block has no end")
            index += 1
            continue
        if not stripped.startswith("#") and FORBIDDEN.search(stripped):
            fail(f"{path}: no rule for the line '{stripped}'")
        lines.append(line.rstrip())
        if stripped.startswith("set_clock_uncertainty -hold"):
            lines.append("set_propagated_clock [get_clocks clk]")
            state["propagated"] += 1


def reference_block(level, mode, corner, pin, mean, arrival):
    label = corner.upper()
    other = next(name for name in CORNERS if name != corner)
    return [
        "# CLOCK REFERENCE",
        "# The budgets count from this register's clock pin, the one nearest the mean",
        f"# clock arrival of the routed layout at {label}, as sign-off picks it.",
        f"# This file is for timing at {label}, and {other.upper()} has its own ({level}_{mode}_{other}.sdc).",
        f"# mean clock arrival     {label} {mean:.1f} ps",
        f"# reference pin arrival  {label} {arrival:.1f} ps",
        f"set outside [list -clock clk -reference_pin [get_pins {{{pin}}}]]",
    ]


def write_sdc(constraints, level, mode, corner, reference, out):
    state = {"reference": reference, "sourced": 0, "outside": 0, "propagated": 0}
    lines = [f"# Stand-alone constraints of the routed {level} in the {mode} mode at {corner.upper()}, "
             f"written by make handoff-sdc; do not edit."]
    inline(constraints / level / f"{mode}.sdc", lines, state)
    if (state["sourced"], state["outside"], state["propagated"]) != (1, 1, 1):
        fail(f"{level} {mode}: expected the sign-off sdc.tcl, the reference and the clock once each, found "
             f"{state['sourced']}, {state['outside']} and {state['propagated']} times")
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines).strip() + "\n")
    out.parent.mkdir(parents=True, exist_ok=True)
    part = out.with_suffix(".part")
    part.write_text(text)
    part.replace(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--sinks", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if "func" not in args.modes:
        fail("the reference list needs the func mode")

    # PICKS
    picked = {}
    for level in args.levels:
        for mode in args.modes:
            for corner in CORNERS:
                sinks = read_sinks(args.sinks / f"{level}-{mode}-{corner}.txt")
                pin, mean = pick_reference(sinks)
                picked[level, mode, corner] = (len(sinks), mean, pin, sinks[pin])

    # The reference list has one line for each level, taken from the func
    # mode, so every mode must pick the same pins.
    for (level, mode, corner), (_, _, pin, _) in picked.items():
        first = picked[level, "func", corner][2]
        if pin != first:
            fail(f"{level} picks {pin} in the {mode} mode at {corner.upper()}, {first} in the func mode")

    # CONSTRAINTS
    for (level, mode, corner), (_, mean, pin, arrival) in picked.items():
        reference = reference_block(level, mode, corner, pin, mean, arrival)
        write_sdc(args.constraints, level, mode, corner, reference,
                  args.out / level / f"{level}_{mode}_{corner}.sdc")

    # REFERENCE TABLE
    width = max(len("reference pin"), *(len(pin) for _, _, pin, _ in picked.values()))
    table = [f"{'level':<13} {'mode':<6} {'corner':<6} {'sinks':>5} {'mean':>7}  {'reference pin':<{width}} "
             f"{'pin':>7}"]
    for (level, mode, corner), (count, mean, pin, arrival) in picked.items():
        table.append(f"{level:<13} {mode:<6} {corner.upper():<6} {count:>5} {mean:>7.1f}  {pin:<{width}} "
                     f"{arrival:>7.1f}")
    table.append("")
    table.append("Clock arrivals in ps at the register clock pins, midway between early and late.")
    (args.out / "references.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table[:-2]))

    # REFERENCE LIST
    lines = []
    for level in args.levels:
        _, mean_ss, pin_ss, arrival_ss = picked[level, "func", "ss"]
        _, mean_ff, pin_ff, arrival_ff = picked[level, "func", "ff"]
        lines.append("\t".join([level, f"{mean_ss:.1f}", f"{mean_ff:.1f}", pin_ss, pin_ff,
                                f"{arrival_ss:.1f}", f"{arrival_ff:.1f}"]))
    (args.out / "references.tsv").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
