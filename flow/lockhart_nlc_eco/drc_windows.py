#!/usr/bin/env python3
"""How much of the ECO's rerouted wiring lies in the windows that sign-off's DRC deck ran on."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
# A window file holds every shape that touches its square, written whole, so
# its vias reach a little past the square. More than this is taken as a file
# that cannot be placed on the grid.
REACH_UM = 1.0
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]  # V1 to V8
METAL_LAYERS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)]  # M1 to M9
# The nearest tap cell is written into every window file for the latch-up
# rule. A file whose wiring fits in this is a window with no wires at all.
TAP_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


# DEF
def read_def(path, wanted):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and nets):
        raise InputError(f"{path} lacks UNITS, a rectangular DIEAREA or NETS")
    scale = int(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    wires = {}
    for entry in nets.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise InputError(f"{path}: cannot read the net entry {entry[:60]!r}")
        name = entry.split()[1]
        if name in wanted:
            wires[name] = net_shapes(entry, scale, path)
    missing = sorted(set(wanted) - set(wires))
    if missing:
        raise InputError(f"{path} has no net {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
    return outline, wires


def net_shapes(entry, scale, path):
    """Segments ((x1, y1), (x2, y2)) and points (vias, patches) of a net's regular wiring, in um."""
    name = entry.split()[1]
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return [], []
    body = entry[routed:]
    end = re.search(r"\s\+ (?!ROUTED)", body)
    tokens = re.findall(r"\(|\)|[^\s()]+", body[:end.start()] if end else body)
    segments, points = [], []
    position, last = 0, None

    def number(token, previous):
        if token == "*":
            if previous is None:
                raise InputError(f"{path}: net {name} repeats a coordinate before it has one")
            return previous
        try:
            return int(token) / scale
        except ValueError:
            raise InputError(f"{path}: net {name} has {token!r} where a coordinate belongs")

    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "ROUTED", "NEW"):
            if token != "+":
                last = None
                position += 2  # the layer
                if position < len(tokens) and tokens[position] == "TAPER":
                    position += 1
                elif position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE"):
                    position += 2
                continue
            position += 1
        elif token == "(":
            if ")" not in tokens[position:]:
                raise InputError(f"{path}: net {name} has an open parenthesis")
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"{path}: net {name} has the point {' '.join(values)!r}")
            point = (number(values[0], last and last[0]), number(values[1], last and last[1]))
            if last is not None:
                segments.append((last, point))
            else:
                points.append(point)
            last = point
            position = close + 1
        elif token == "RECT":
            if tokens[position + 1:position + 2] != ["("] or tokens[position + 6:position + 7] != [")"] or last is None:
                raise InputError(f"{path}: net {name} has a RECT that cannot be read")
            points.append(last)
            position += 7
        elif token == "VIRTUAL":
            last = None
            position += 1
        elif token == "MASK":
            position += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", token):
            if last is None:
                raise InputError(f"{path}: net {name} places the via {token} at no point")
            points.append(last)
            position += 1
        else:
            raise InputError(f"{path}: net {name} has the token {token!r}")
    if not segments and not points:
        raise InputError(f"{path}: net {name} has a ROUTED statement without wires")
    return segments, points


# WINDOWS
def grid(outline, total):
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    if columns * lines != total:
        raise InputError(f"the die's {columns} x {lines} windows of {WINDOW_UM:g} um are not the {total} of the report")
    return columns, lines, width / columns, height / lines


def run_windows(folder, outline):
    """The squares (column, line) that one sign-off run's deck ran on, its drc status and the grid."""
    import klayout.db as db

    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{folder}: no drc check in report.json ({error})")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda file: int(file.stem[6:]))
    notes = [NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if notes:
        ran, total = int(notes[0].group(1)), int(notes[0].group(2))
    else:
        ran = total = len(files)
    if not files or len(files) != ran or [int(file.stem[6:]) for file in files] != list(range(ran)):
        raise InputError(f"{folder}/drc holds {len(files)} window files, and the report says the deck ran on {ran}")
    columns, lines, pitch_x, pitch_y = grid(outline, total)

    squares, blank = [], 0
    for file in files:
        layout = db.Layout()
        try:
            layout.read(str(file))
        except RuntimeError as error:
            raise InputError(f"cannot read {file}: {error}")
        if len(layout.top_cells()) != 1:
            raise InputError(f"{file} has {len(layout.top_cells())} top cells")
        top = layout.top_cell()

        def shapes(layers):
            region = db.Region()
            for layer, datatype in layers:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec(index))
            return region

        vias = shapes(VIA_LAYERS)
        if vias.is_empty():
            wiring = shapes(METAL_LAYERS).bbox().to_dtype(layout.dbu)
            if wiring.empty() or (wiring.width() < TAP_UM and wiring.height() < TAP_UM):
                blank += 1
                continue
            raise InputError(f"{file} has wires but no vias to place it by")
        box = vias.bbox().to_dtype(layout.dbu)
        column = int((box.center().x - outline[0]) // pitch_x)
        line = int((box.center().y - outline[1]) // pitch_y)
        low_x, low_y = outline[0] + column * pitch_x, outline[1] + line * pitch_y
        if not (0 <= column < columns and 0 <= line < lines
                and box.left >= low_x - REACH_UM and box.right <= low_x + pitch_x + REACH_UM
                and box.bottom >= low_y - REACH_UM and box.top <= low_y + pitch_y + REACH_UM):
            raise InputError(f"{file}: its vias ({box}) fit no single window of the grid")
        squares.append((column, line))
    if len(set(squares)) != len(squares):
        raise InputError(f"{folder}: two window files fall on the same window")
    return set(squares), blank, check.get("status", "?"), (columns, lines, pitch_x, pitch_y)


# COVERAGE
def indices(offset, pitch):
    """The windows along one axis that hold an offset; one on an edge lies in both."""
    place = offset / pitch
    found = {math.floor(place)}
    if abs(place - round(place)) < 1e-9:
        found |= {round(place) - 1, round(place)}
    return found


def pieces(segment, layout, outline):
    """An axis-parallel segment cut at the window edges, as (midpoint, length)."""
    pitch_x, pitch_y = layout[2:]
    (x1, y1), (x2, y2) = segment
    if x1 != x2 and y1 != y2:
        raise InputError(f"a wire runs from ({x1}, {y1}) to ({x2}, {y2}), off the axes")
    along_x = y1 == y2
    low, high = sorted((x1, x2) if along_x else (y1, y2))
    origin, pitch = (outline[0], pitch_x) if along_x else (outline[1], pitch_y)
    edges = {origin + step * pitch for step in range(math.floor((low - origin) / pitch) + 1,
                                                     math.floor((high - origin) / pitch) + 1)}
    cuts = sorted({low, high} | {edge for edge in edges if low < edge < high})
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        yield ((middle, y1) if along_x else (x1, middle)), end - start


def squares_of(point, layout, outline):
    pitch_x, pitch_y = layout[2:]
    return {(column, line) for column in indices(point[0] - outline[0], pitch_x)
            for line in indices(point[1] - outline[1], pitch_y)}


def coverage(wires, squares, layout, outline):
    """Per net: wire length, length in the windows, via and patch points, those in the windows."""
    rows = {}
    for name, (segments, points) in wires.items():
        length = covered = 0.0
        for segment in segments:
            for middle, piece in pieces(segment, layout, outline):
                length += piece
                if squares_of(middle, layout, outline) & squares:
                    covered += piece
        points_in = sum(1 for point in points if squares_of(point, layout, outline) & squares)
        rows[name] = (length, covered, len(points), points_in)
    return rows


def wired_squares(wires, layout, outline):
    """The windows that hold any of the nets' wiring."""
    found = set()
    for segments, points in wires.values():
        for segment in segments:
            for middle, _ in pieces(segment, layout, outline):
                found |= squares_of(middle, layout, outline)
        for point in points:
            found |= squares_of(point, layout, outline)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="the ECO's list of rerouted nets")
    parser.add_argument("--run", action="append", required=True,
                        help="a sign-off run folder (report.json, drc/); the union of all runs is taken in order")
    parser.add_argument("--name", action="append", default=[], help="a name for each run, in the same order")
    arguments = parser.parse_args()

    try:
        nets = Path(arguments.nets).read_text().split()
    except OSError as error:
        print(f"drc_windows: FAIL cannot read {arguments.nets}: {error}")
        return 1
    if not nets or len(set(nets)) != len(nets):
        print(f"drc_windows: FAIL {arguments.nets} is empty or names a net twice")
        return 1
    names = arguments.name + arguments.run[len(arguments.name):]

    try:
        outline, wires = read_def(arguments.def_path, set(nets))
        union, layout = set(), None
        print(f"{'run':<24} {'drc':<5} {'windows':>7} {'blank':>5} {'placed':>6} {'nets whole':>10} {'nets touched':>12} {'length in':>9}")
        for name, run in zip(names, arguments.run):
            squares, blank, status, run_layout = run_windows(run, outline)
            if layout and run_layout != layout:
                raise InputError(f"{run}: its window grid differs from the first run's")
            layout = run_layout
            union |= squares
            rows = coverage(wires, union, layout, outline)
            wired = {net: row for net, row in rows.items() if row[0] or row[2]}
            whole = sum(1 for length, covered, vias, vias_in in wired.values()
                        if covered >= length - 1e-6 and vias_in == vias)
            touched = sum(1 for length, covered, vias, vias_in in wired.values() if covered > 0 or vias_in)
            total = sum(row[0] for row in rows.values())
            share = sum(row[1] for row in rows.values()) / total if total else 0.0
            print(f"{name:<24} {status:<5} {len(squares) + blank:>7} {blank:>5} {len(union):>6} {whole:>6} / {len(wired):<3} "
                  f"{touched:>8} / {len(wired):<3} {100 * share:>8.1f}%")
        holding = wired_squares(wires, layout, outline)
    except InputError as error:
        print(f"drc_windows: FAIL {error}")
        return 1

    total = sum(row[0] for row in rows.values())
    bare = [name for name in nets if name not in wired]
    print(f"ECO nets: {len(rows)}, {len(wired)} with wires ({total:.1f} um) in {len(holding)} windows, "
          f"{len(holding & union)} of them checked; the runs placed {len(union)} of the die's {layout[0] * layout[1]} windows")
    for name in bare:
        print(f"  no wires: {name}")
    for name in nets:
        length, covered, vias, vias_in = rows[name]
        if name in wired and (covered < length - 1e-6 or vias_in < vias):
            print(f"  outside: {name:<36} {length - covered:7.2f} of {length:7.2f} um, {vias - vias_in} of {vias} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
