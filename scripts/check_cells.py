#!/usr/bin/env python3
"""Cell mix of a netlist or placed DEF: threshold flavours, barred cells and scan flops."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BARRED = re.compile(r"^(DFFHQx4|DFFLQ|DFFASR|DHL|DLL)")
MACROS = re.compile(r"^fake(ram|regfile)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^(?P<master>[\w$]+)\s+(?P<name>\\\S+|[\w$]+)\s*\((?P<pins>.*)\)$", re.S)


class ParseError(Exception):
    pass


def verilog_masters(path):
    """Masters of every instance in a structural netlist; any other statement is an error."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    masters = collections.Counter()
    modules = set()
    statements = re.split(r";|\bendmodule\b", text)
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            modules.add(statement.split()[1].split("(")[0])
            continue
        if DECLARATION.match(statement) or statement.startswith("assign "):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"{path}: unparsed statement: {statement[:120]}")
        masters[match.group("master")] += 1
    for module in modules:
        masters.pop(module, None)
    return masters


def def_masters(path):
    """Masters of every component of a DEF file."""
    masters = collections.Counter()
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement = pending.split()
            pending = ""
            if len(statement) < 3 or statement[0] != "-":
                raise ParseError(f"{path}:{number}: unparsed component line")
            masters[statement[2]] += 1
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ParseError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="structural Verilog")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--scan", action="store_true", help="every flop must be a scan flop")
    parser.add_argument("--boxes", nargs="*", default=[], help="black boxes that stand in the netlist")
    arguments = parser.parse_args()

    try:
        if arguments.netlist:
            masters = verilog_masters(arguments.netlist)
        else:
            masters = def_masters(arguments.def_file)
    except (OSError, ParseError, ValueError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 1

    flavours = collections.Counter()
    failures = []
    flops = scan_flops = 0
    for master, count in masters.items():
        if MACROS.match(master) or master in arguments.boxes:
            continue
        match = CELL.match(master)
        if not match:
            failures.append(f"{count} instances of {master}, which is no cell of the kit")
            continue
        base = match.group("base")
        if PHYSICAL.match(base):
            continue
        flavours[FLAVOURS[match.group("flavour")]] += count
        if BARRED.match(base):
            failures.append(f"{count} instances of barred cell {master}")
        if base.startswith("DFFHQN"):
            flops += count
        if base.startswith("SDFH"):
            scan_flops += count

    cells = sum(flavours.values())
    if cells == 0:
        failures.append("no logic cells")
    share = {name: 100.0 * count / cells if cells else 0.0 for name, count in flavours.items()}
    if share.get("SLVT", 0.0) > arguments.max_slvt:
        failures.append(f"SLVT share {share['SLVT']:.1f}% is over {arguments.max_slvt:.0f}%")
    if arguments.scan and flops:
        failures.append(f"{flops} flops without scan")

    lines = [f"cells {cells}"]
    lines += [f"{name} {flavours[name]} {share[name]:.1f}%" for name in sorted(flavours)]
    lines += [f"flops {flops}", f"scan_flops {scan_flops}"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
