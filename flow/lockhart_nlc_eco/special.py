#!/usr/bin/env python3
"""Hold a routed DEF's nets as special wiring around the nets to route, and splice the routed nets back."""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise DefError(f"{path} has no {name} section")
    return match


def entries(body, path):
    found = []
    for entry in body.split(";\n"):
        if not entry.strip():
            continue
        if not entry.strip().startswith("- "):
            raise DefError(f"{path}: cannot read the entry {entry.strip()[:60]!r}")
        found.append(entry.rstrip() + " ;\n")
    return found


def net_name(entry):
    return entry.split()[1]


def layer_rules(lef_paths):
    widths = {}
    spacings = {}
    for path in lef_paths:
        text = read(path)
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"TYPE (\S+) ;", body)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
            if kind and kind.group(1) == "ROUTING" and width and spacing:
                widths[match.group(1)] = float(width.group(1))
                spacings[match.group(1)] = float(spacing.group(1))
    if not widths:
        raise DefError("no routing layer width in the LEF files")
    return widths, spacings


# A net with a non-default rule keeps its wider spacing from the nets to
# route through a routing blockage around each of its paths, grown by the
# rule's extra spacing, on the layers that the ECO routes.
def rule_spacings(text, spacings, dbu):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return rules
    for block in match.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        extra = {}
        for layer, spacing in re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", block):
            if layer in spacings:
                extra[layer] = max(0, int(spacing) - round(spacings[layer] * dbu))
        rules[name.group(1)] = extra
    return rules


# A net's regular wiring as special wiring of the same shapes: every path
# keeps the half-width extension that regular wiring has at its ends, a
# RECT patch becomes an absolute rectangle and a via stays a via.
POINT_PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def special_wiring(entry, widths, dbu, rules, blocked_layers, blockages):
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    extra = rules.get(rule.group(1), {}) if rule else {}
    pins = head.split("+")[0].rstrip()
    paths = []
    rects = []
    for statement in re.split(r"\bNEW\b", wiring.rstrip(" ;\n")):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise DefError(f"net {net_name(entry)}: unknown routing layer {layer}")
        width = round(widths[layer] * dbu)
        rest = " ".join(tokens[1:])
        tapered = re.search(r"\bTAPER\b", rest) is not None
        rest = re.sub(r"\bTAPER\b", "", rest).strip()
        points = []
        x = y = None
        index = 0
        parts = rest.split()
        while index < len(parts):
            token = parts[index]
            if token == "(":
                close = parts.index(")", index)
                values = parts[index + 1:close]
                if len(values) != 2:
                    raise DefError(f"net {net_name(entry)}: cannot read a point in {statement.strip()!r}")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = parts.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in parts[index + 2:close])
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index = close + 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and points:
                paths.append(f"{layer} 0 ( {points[-1][0]} {points[-1][1]} ) {token}")
                index += 1
            else:
                raise DefError(f"net {net_name(entry)}: cannot read {token!r} in {statement.strip()!r}")
        if len(points) >= 2:
            half = width // 2
            text = " ".join(f"( {px} {py} {half} )" for px, py in points)
            paths.append(f"{layer} {width} {text}")
            grow = extra.get(layer, 0)
            if grow and not tapered and layer in blocked_layers:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    reach = half + grow
                    blockages.append(f"    - LAYER {layer} RECT ( {min(x1, x2) - reach} {min(y1, y2) - reach} ) "
                                     f"( {max(x1, x2) + reach} {max(y1, y2) + reach} ) ;\n")
    if not paths and not rects:
        return None
    wiring_text = "\n      + ROUTED " + "\n      NEW ".join(paths) if paths else ""
    rect_text = "".join(f"\n      {rect}" for rect in rects)
    return f"{pins}{wiring_text}{rect_text}\n      + USE SIGNAL ;\n"


def hold(arguments):
    text = read(arguments.def_path)
    routed = set(read(arguments.nets).split())
    if not routed:
        raise DefError("the list of nets to route is empty")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths, spacings = layer_rules(arguments.lef)
    rules = rule_spacings(text, spacings, dbu)
    blocked_layers = set(arguments.blocked_layers)
    blockages = []
    nets = section(text, "NETS", arguments.def_path)
    special = section(text, "SPECIALNETS", arguments.def_path)
    kept = []
    held = []
    seen = set()
    for entry in entries(nets.group(2), arguments.def_path):
        name = net_name(entry)
        seen.add(name)
        if name in routed:
            kept.append(entry)
            continue
        wiring = special_wiring(entry, widths, dbu, rules, blocked_layers, blockages)
        if wiring is None:
            kept.append(entry)
        else:
            held.append(wiring)
    missing = routed - seen
    if missing:
        raise DefError(f"nets to route missing from {arguments.def_path}: {sorted(missing)[:5]}")
    special_entries = entries(special.group(2), arguments.def_path) + held
    out = text[:special.start()] + f"SPECIALNETS {len(special_entries)} ;\n" + "".join(special_entries) + "END SPECIALNETS\n" \
        + text[special.end():nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[nets.end():]
    if blockages:
        old_blockages = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", out, re.S | re.M)
        if old_blockages:
            body = old_blockages.group(2) + "".join(blockages)
            count = int(old_blockages.group(1)) + len(blockages)
            out = out[:old_blockages.start()] + f"BLOCKAGES {count} ;\n{body}END BLOCKAGES\n" + out[old_blockages.end():]
        else:
            index = out.index("SPECIALNETS ")
            out = out[:index] + f"BLOCKAGES {len(blockages)} ;\n" + "".join(blockages) + "END BLOCKAGES\n\n" + out[index:]
    open(arguments.out, "w").write(out)
    print(f"special: {len(held)} nets held as special wiring, {len(kept)} left as nets, {len(routed)} of them to route, "
          f"{len(blockages)} blockages for the spacing of nets with a non-default rule")


def splice(arguments):
    text = read(arguments.def_path)
    routed_text = read(arguments.routed)
    names = set(read(arguments.nets).split())
    nets = section(text, "NETS", arguments.def_path)
    new = {net_name(entry): entry for entry in entries(section(routed_text, "NETS", arguments.routed).group(2), arguments.routed)}
    out_entries = []
    replaced = 0
    for entry in entries(nets.group(2), arguments.def_path):
        name = net_name(entry)
        if name in names:
            if name not in new:
                raise DefError(f"net {name} is missing from {arguments.routed}")
            pins = len(POINT_PIN.findall(new[name].partition("+")[0]))
            if "+ ROUTED" not in new[name] and pins >= 2:
                raise DefError(f"net {name} was not routed in {arguments.routed}")
            entry = new[name]
            replaced += 1
        out_entries.append(entry)
    if replaced != len(names):
        raise DefError(f"{len(names) - replaced} nets to route are missing from {arguments.def_path}")
    out = text[:nets.start()] + f"NETS {len(out_entries)} ;\n" + "".join(out_entries) + "END NETS\n" + text[nets.end():]
    open(arguments.out, "w").write(out)
    print(f"special: {replaced} routed nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("hold", "splice"))
    parser.add_argument("--def", dest="def_path", required=True, help="the patched DEF, its changed nets unrouted")
    parser.add_argument("--nets", required=True, help="the nets to route, one a line")
    parser.add_argument("--lef", nargs="*", default=[], help="hold: LEF files with the routing layers")
    parser.add_argument("--blocked-layers", nargs="*", default=[], help="hold: layers routed by the ECO")
    parser.add_argument("--routed", help="splice: the DEF in which the nets were routed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.action == "hold":
            hold(arguments)
        else:
            splice(arguments)
    except (DefError, ValueError, AttributeError) as error:
        print(f"special: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
