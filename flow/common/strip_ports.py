#!/usr/bin/env python3
"""Copy of a flat Verilog netlist whose top module lacks the named ports.

Each removed port becomes a wire of the same width, so the cells that drove
it stay connected. Used for equivalence proofs that leave the scan outputs
out of both designs.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"strip_ports: no module {arguments.top}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            print(f"strip_ports: {arguments.top} has no port {port}", file=sys.stderr)
            return 1
    kept = [name for name in names if name not in arguments.ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    for port in arguments.ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            print(f"strip_ports: no output declaration of {port}", file=sys.stderr)
            return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
