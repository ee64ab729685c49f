#!/usr/bin/env python3
"""Nets whose wires differ between the ECO's start and final DEF, against the nets that it routed."""

import argparse
import re
import sys


class DefError(Exception):
    pass


def net_wires(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise DefError(f"{path} has no NETS section")
    wires = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise DefError(f"{path}: cannot read the net entry {entry[:60]!r}")
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        wires[name] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    if not wires:
        raise DefError(f"{path} has no nets")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--routed", required=True, help="the ECO's list of nets routed again")
    arguments = parser.parse_args()
    try:
        start = net_wires(arguments.start)
        final = net_wires(arguments.final)
        routed = set(open(arguments.routed).read().split())
    except (DefError, OSError) as error:
        print(f"taken_up: FAIL {error}", file=sys.stderr)
        return 1
    if not routed:
        print("taken_up: FAIL the ECO's list of routed nets is empty", file=sys.stderr)
        return 1
    changed = {name for name in set(start) | set(final) if start.get(name) != final.get(name)}
    new = sorted(set(final) - set(start))
    taken_up = sorted(changed - routed)
    unchanged = sorted(routed - changed)
    print(f"nets with changed wires: {len(changed)} ({len(routed & changed)} routed by the ECO, "
          f"{len(taken_up)} taken up by detailed routing; {len(new)} of them new)")
    for name in taken_up:
        print(f"  taken up: {name}")
    for name in unchanged:
        print(f"  routed again with the same wires: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
