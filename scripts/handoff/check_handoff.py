import argparse
import re
import sys
from pathlib import Path

# The SDC's figures are rounded to 0.1 ps. The sessions that wrote them and
# the check both run in OpenSTA and give the same arrivals.
AGREEMENT_PS = 0.06
CORNERS = ("ss", "ff")

# SDC TEXT
# A stand-alone SDC reads no file, so any command that reads, opens or runs
# one fails, and so does any word that looks like a path or a file name.
COMMANDS = re.compile(
    r"(?:^|[\s\[;{])(source|open|exec|load|package|cd|glob|file|include|read_\w+|write_\w+|info\s+script)(?=[\s\]}]|$)")
ENVIRONMENT = re.compile(r"\b(env)\s*\(")
ABSOLUTE = re.compile(r"(?:^|[\s{\"\[])([/~][^\s}\]\"]*)")
PARENT = re.compile(r"(\.\./\S*)")
FILE_NAME = re.compile(r"([\w./-]+\.(?:sdc|tcl|lib|gz|v|sv|spef|lef|def|odb|db|sdf|json|toml|txt))\b")


def check_text(sdc):
    problems = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        for pattern, what in ((COMMANDS, "calls"), (ENVIRONMENT, "reads the environment by"),
                              (ABSOLUTE, "names the path"), (PARENT, "names the path"),
                              (FILE_NAME, "names the file")):
            match = pattern.search(code)
            if match:
                problems.append(f"{sdc.name}:{number} {what} {match.group(1).strip()}, "
                                f"which points outside the hand-off folder")
    return problems


# TIMER LOG
# Every warning and error fails unless the accepted list names it.
MESSAGE = re.compile(r"^\[(WARNING|ERROR)\b|^(Warning|Error)\b|invalid command name")


def read_accepted(path):
    accepted = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        pattern, _, reason = line.partition("  ")
        if not reason.strip():
            raise ValueError(f"{path}:{number}: no reason")
        accepted.append(re.compile(pattern.strip()))
    return accepted


def check_log(log, accepted):
    if not log.is_file():
        return [f"no timer log {log}"]
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("handoff: FAIL "):
            problems.append(line[len("handoff: FAIL "):])
        elif MESSAGE.search(line) and not any(pattern.search(line) for pattern in accepted):
            problems.append(f"timer message: {line.strip()}")
    return problems


# LISTINGS
def read_listing(path):
    listing = {"ports": {}, "rows": [], "reference": None, "arrivals": {}, "sinks": {}}
    counts, ended = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "run":
            continue
        if words[0] in ("sink", "arrival") and len(words) == 2:
            raise ValueError(f"{path}:{number}: no rising clock arrival at {words[1]}")
        if words[0] == "reference" and len(words) == 2:
            listing["reference"] = words[1]
        elif words[0] in ("sink", "arrival") and len(words) == 4:
            listing[words[0] + "s"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "port" and len(words) == 3:
            listing["ports"][words[1]] = words[2]
        elif words[0] == "slack" and len(words) == 5:
            listing["rows"].append((words[1], words[2], float(words[3]), words[4]))
        elif words[0] == "paths" and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif words == ["end"]:
            ended = True
        else:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
    if not ended or set(counts) != {"max", "min"} or len(listing["rows"]) != sum(counts.values()):
        raise ValueError(f"{path} is incomplete")
    if not listing["sinks"]:
        raise ValueError(f"{path} has no clock sinks")
    return listing


def read_signoff(path):
    rows, references = [], set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unreadable slack row")
            rows.append((fields[1], fields[5], float(fields[4]), fields[6]))
        elif fields[:2] in (["sdc", "set_input_delay"], ["sdc", "set_output_delay"]) and "-reference_pin" in fields:
            references.add(fields[fields.index("-reference_pin") + 1].removeprefix("pins:"))
    if not rows:
        raise ValueError(f"{path} has no slack rows")
    if len(references) != 1:
        raise ValueError(f"{path} names {len(references)} reference pins")
    return rows, references.pop()


def midway(arrival):
    return (arrival[0] + arrival[1]) / 2


# REFERENCE FIGURES
# The comment lines of the SDC give the mean arrival and the reference pin's
# own at its corner, which the session must measure again.
FIGURE = re.compile(r"^# (mean clock arrival|reference pin arrival)\s+(SS|FF) (-?[\d.]+) ps$", re.M)


def check_figures(sdc, corner, listing):
    found = FIGURE.findall(sdc.read_text())
    figures = {name: float(value) for name, _, value in found}
    if set(figures) != {"mean clock arrival", "reference pin arrival"}:
        return ["the SDC gives no mean and reference pin arrival"]
    labels = {label for _, label, _ in found}
    if labels != {corner.upper()}:
        return [f"the SDC's figures are for {' and '.join(sorted(labels))}, the session is at {corner.upper()}"]
    sinks = listing["sinks"]
    reference = listing["reference"]
    measured = {"mean clock arrival": sum(map(midway, sinks.values())) / len(sinks)}
    if reference in listing["arrivals"]:
        measured["reference pin arrival"] = midway(listing["arrivals"][reference])
    problems = []
    for name, figure in figures.items():
        if name not in measured:
            problems.append(f"no {name} measured")
        elif abs(measured[name] - figure) > AGREEMENT_PS:
            problems.append(f"{name} at {corner.upper()} is {measured[name]:.2f} ps, the SDC says {figure:.1f} ps")
    return problems


# PORT SLACKS
def worst(rows, ports):
    found = {}
    for check, end, slack, start in rows:
        for name in {end, start} & ports:
            key = (check, name)
            found[key] = min(slack, found.get(key, slack))
    return found


def compare(listing, signoff, tolerance):
    signoff_rows, signed = read_signoff(signoff)
    ports = set(listing["ports"])
    mine = worst(listing["rows"], ports)
    theirs = worst(signoff_rows, ports)
    problems = [f"{check} paths of port {name} only in {'sign-off' if (check, name) in theirs else 'the session'}"
                for check, name in sorted(set(theirs) ^ set(mine))]
    common = sorted(set(mine) & set(theirs))
    if not common:
        return problems + ["no port path on both sides"], "no ports compared"
    difference = {key: (mine[key] - theirs[key]) * 1000 for key in common}
    largest = max(difference, key=lambda key: abs(difference[key]))
    over = [key for key in common if abs(difference[key]) > tolerance]
    if over:
        problems.append(f"{len(over)} port slacks differ from sign-off's by more than {tolerance} ps, "
                        f"most at {largest[1]} ({largest[0]}, {difference[largest]:+.2f} ps)")
    own = "sign-off's own" if listing["reference"] == signed else f"where sign-off has {signed}"
    summary = (f"{len({name for _, name in common})} ports, largest difference {difference[largest]:+.3f} ps at "
               f"{largest[1]} ({largest[0]}), reference {listing['reference']}, {own}")
    return problems, summary


def check_case(args):
    problems = []
    if args.sdc.is_file():
        problems += check_text(args.sdc)
    else:
        problems.append(f"no SDC {args.sdc}")
    try:
        problems += check_log(args.log, read_accepted(args.accepted))
    except ValueError as error:
        problems.append(str(error))
    if args.status == 124:
        problems.append("the timer session timed out")
    elif args.status:
        problems.append(f"the timer session ended with status {args.status}")

    summary = "not compared"
    if not args.listing.is_file():
        problems.append(f"no slack listing {args.listing}")
    elif not args.signoff.is_file():
        problems.append(f"no sign-off results {args.signoff}")
    else:
        try:
            listing = read_listing(args.listing)
            if args.sdc.is_file():
                problems += check_figures(args.sdc, args.corner, listing)
            found, summary = compare(listing, args.signoff, args.tolerance)
            problems += found
        except ValueError as error:
            problems.append(str(error))
    return problems, summary


# REFERENCE PICK
# The shipped pin must be the sink nearest the corner's mean as measured from
# the hand-off folder, ties going to the first name, and the very pin that
# sign-off used at that corner.
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def check_pick(args):
    match = REFERENCE.search(args.sdc.read_text()) if args.sdc.is_file() else None
    if not match:
        return [f"no reference pin in {args.sdc}"], "not checked"
    pin = match.group(1)
    try:
        sinks = read_listing(args.listing)["sinks"]
        signed = read_signoff(args.signoff)[1] if args.signoff else None
    except (ValueError, OSError) as error:
        return [str(error)], "not checked"
    mean = sum(map(midway, sinks.values())) / len(sinks)
    distance = {name: abs(midway(arrival) - mean) for name, arrival in sinks.items()}
    if pin not in distance:
        return [f"reference {pin} is no sink of the tree"], "not checked"
    ranked = sorted(distance, key=lambda name: (distance[name], name))
    problems = []
    if pin != ranked[0]:
        problems.append(f"reference {pin} lies {distance[pin]:.4f} ps from the mean, "
                        f"{ranked[0]} only {distance[ranked[0]]:.4f} ps")
    if signed is not None and pin != signed:
        problems.append(f"reference {pin} is not the pin that sign-off used, {signed}")
    other = next((name for name in ranked if name != pin), pin)
    summary = (f"reference {pin} lies {distance[pin]:.4f} ps from the mean of {len(distance)} sinks, "
               f"the nearest other {distance[other]:.4f} ps, sign-off used {signed or 'not read'}")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case")
    case.add_argument("--case", required=True)
    case.add_argument("--corner", choices=CORNERS, required=True)
    case.add_argument("--sdc", type=Path, required=True)
    case.add_argument("--log", type=Path, required=True)
    case.add_argument("--listing", type=Path, required=True)
    case.add_argument("--signoff", type=Path, required=True)
    case.add_argument("--accepted", type=Path, required=True)
    case.add_argument("--tolerance", type=float, default=1.0)
    case.add_argument("--status", type=int, default=0)
    pick = commands.add_parser("pick")
    pick.add_argument("--case", required=True)
    pick.add_argument("--sdc", type=Path, required=True)
    pick.add_argument("--listing", type=Path, required=True)
    pick.add_argument("--signoff", type=Path)
    args = parser.parse_args()

    problems, summary = check_case(args) if args.command == "case" else check_pick(args)
    for problem in dict.fromkeys(problems):
        print(f"handoff: FAIL {args.case}: {problem}")
    print(f"handoff: {'FAIL' if problems else 'PASS'} {args.case}: {summary}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
