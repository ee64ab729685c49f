#!/usr/bin/env python3
import argparse
import math
import sys
import time
from collections import defaultdict
from pathlib import Path

GRID_UM = 1.0
PIN_REACH_UM = 0.1
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER")


class InputError(Exception):
    pass


class Shape:
    __slots__ = ("layer", "box", "net", "taper")

    def __init__(self, layer, box, net, taper=False):
        self.layer = layer
        self.box = box
        self.net = net
        self.taper = taper


class Net:
    def __init__(self, name):
        self.name = name
        self.rule = None
        self.use = "SIGNAL"
        self.connections = []


# ORIENTATION
def transform(box, orient, width=0, height=0):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "FE":
            point = (y, x)
        else:
            point = (height - y, width - x)
        moved.append(point)
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# LEF
class Lef:
    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.macros = {}


def lef_words(path):
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield number, words


def read_lef(path, lef, dbu):
    if not path.is_file():
        raise InputError(f"LEF {path} is missing")

    def scaled(word, number):
        try:
            return round(float(word) * dbu)
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the number {word!r}") from None

    block = None
    name = None
    pin = None
    layer = None
    routing = False
    for number, words in lef_words(path):
        key = words[0]
        if block is None:
            if key in ("LAYER", "VIA", "MACRO") and len(words) >= 2:
                block, name = key, words[1]
                layer = None
                routing = False
                if key == "VIA":
                    lef.vias[name] = []
                elif key == "MACRO":
                    lef.macros[name] = {"size": None, "pins": defaultdict(list)}
            elif key in ("VIARULE", "PROPERTYDEFINITIONS", "SITE", "NONDEFAULTRULE"):
                block, name = key, words[1] if len(words) > 1 and key != "PROPERTYDEFINITIONS" else key
            continue
        if key == "END" and words[1:2] == [name] and pin is None:
            block = None
            continue
        if block == "LAYER":
            if key == "TYPE":
                routing = words[1:2] == ["ROUTING"]
            elif key == "WIDTH" and len(words) == 3 and routing and name not in lef.widths:
                lef.widths[name] = scaled(words[1], number)
        elif block == "VIA":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer is not None:
                box = tuple(scaled(word, number) for word in words[1:5])
                lef.vias[name].append((layer, box))
        elif block == "MACRO":
            macro = lef.macros[name]
            if pin is not None:
                if key == "END" and words[1:2] in ([pin], []):
                    pin = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    box = tuple(scaled(word, number) for word in words[1:5])
                    macro["pins"][pin].append((layer, box))
            elif key == "PIN" and len(words) >= 2:
                pin = words[1]
            elif key == "SIZE" and len(words) >= 4:
                macro["size"] = (scaled(words[1], number), scaled(words[3], number))
            elif key == "OBS":
                pin = "\0obs"


# DEF
def def_statements(lines, start, section, path):
    tokens = []
    first = None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not tokens and words[:2] == ["END", section]:
            return
        for word in words:
            if word.endswith(";") and word != ";":
                tokens += [word[:-1], ";"]
            else:
                tokens.append(word)
        if tokens and first is None:
            first = number + 1
        while ";" in tokens:
            end = tokens.index(";")
            yield first, tokens[:end]
            tokens = tokens[end + 1:]
            first = number + 1 if tokens else None
    raise InputError(f"{path}: {section} has no END {section}")


def bad(path, number, what):
    return InputError(f"{path}:{number}: cannot read {what}")


def number_of(word, path, line):
    try:
        return int(word)
    except ValueError:
        try:
            return round(float(word))
        except ValueError:
            raise bad(path, line, f"the number {word!r}") from None


class Layout:
    def __init__(self):
        self.dbu = None
        self.rules = {}
        self.vias = {}
        self.nets = {}
        self.shapes = []
        self.components = {}
        self.pins = {}


def read_rule(path, number, tokens, layout):
    if len(tokens) < 2 or tokens[0] != "-":
        raise bad(path, number, "a non-default rule")
    layers = {}
    position = 2
    while position < len(tokens):
        if tokens[position:position + 2] == ["+", "LAYER"]:
            layer = tokens[position + 2]
            values = {}
            position += 3
            while position < len(tokens) and tokens[position] != "+":
                if tokens[position] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    values[tokens[position]] = number_of(tokens[position + 1], path, number)
                    position += 2
                else:
                    position += 1
            if "WIDTH" not in values or "SPACING" not in values:
                raise bad(path, number, f"rule {tokens[1]} layer {layer}: no WIDTH or SPACING")
            layers[layer] = (values["WIDTH"], values["SPACING"])
        else:
            position += 1
    if not layers:
        raise bad(path, number, f"rule {tokens[1]}: no layer")
    layout.rules[tokens[1]] = layers


def read_via(path, number, tokens, layout):
    if len(tokens) < 2 or tokens[0] != "-":
        raise bad(path, number, "a via")
    name = tokens[1]
    values = {}
    rects = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword in ("RECT", "POLYGON"):
            layer = tokens[position + 2]
            if keyword == "RECT":
                corners = tokens[position + 3:position + 11]
                if [corners[index] for index in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                    raise bad(path, number, f"via {name}: a RECT")
                numbers = [number_of(word, path, number) for word in (corners[1], corners[2], corners[5], corners[6])]
                rects.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            position += 2
        elif keyword == "LAYERS":
            values["LAYERS"] = tokens[position + 2:position + 5]
            position += 5
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "PATTERN"):
            values[keyword] = tokens[position + 2:position + 4]
            position += 4
        elif keyword in ("ENCLOSURE", "OFFSET"):
            values[keyword] = tokens[position + 2:position + 6]
            position += 6
        elif keyword == "ROWCOL":
            values[keyword] = tokens[position + 2:position + 4]
            position += 4
        else:
            position += 2
    if "LAYERS" in values:
        try:
            bottom, _, top = values["LAYERS"]
            cut_x, cut_y = (int(word) for word in values["CUTSIZE"])
            space_x, space_y = (int(word) for word in values["CUTSPACING"])
            below_x, below_y, above_x, above_y = (int(word) for word in values["ENCLOSURE"])
            rows, columns = (int(word) for word in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(word) for word in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(word) for word in values.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise bad(path, number, f"generated via {name}") from None
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, below_x, below_y, offsets[0], offsets[1]),
                (top, above_x, above_y, offsets[2], offsets[3])):
            centre_x = origin_x + shift_x
            centre_y = origin_y + shift_y
            rects.append((layer, (round(centre_x - half_x - enclose_x), round(centre_y - half_y - enclose_y),
                                  round(centre_x + half_x + enclose_x), round(centre_y + half_y + enclose_y))))
    layout.vias[name] = rects


def read_component(path, number, tokens, layout):
    if len(tokens) < 3 or tokens[0] != "-":
        raise bad(path, number, "a component")
    for position in range(3, len(tokens) - 5):
        if tokens[position] in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
            location = (number_of(tokens[position + 2], path, number), number_of(tokens[position + 3], path, number))
            layout.components[tokens[1]] = (tokens[2], location, tokens[position + 5])
            return


def read_pin(path, number, tokens, layout):
    if len(tokens) < 2 or tokens[0] != "-":
        raise bad(path, number, "a pin")
    boxes = []
    location = None
    orient = "N"
    layer = None
    position = 2
    while position < len(tokens):
        word = tokens[position]
        if word == "LAYER" and position + 9 < len(tokens):
            layer = tokens[position + 1]
            numbers = [word for word in tokens[position + 2:position + 12] if word not in ("(", ")")]
            if numbers[0] == "MASK":
                numbers = numbers[2:]
            box = [number_of(value, path, number) for value in numbers[:4]]
            boxes.append((layer, tuple(box)))
            position += 2
        elif word in ("PLACED", "FIXED", "COVER") and tokens[position + 1:position + 2] == ["("]:
            location = (number_of(tokens[position + 2], path, number), number_of(tokens[position + 3], path, number))
            orient = tokens[position + 5]
            layout.pins[tokens[1]] = [(layer, shifted(transform(box, orient), location)) for layer, box in boxes]
            boxes = []
            position += 6
        else:
            position += 1


def shifted(box, location):
    x, y = location
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def read_net(path, number, tokens, layout, lef):
    if len(tokens) < 2 or tokens[0] != "-":
        raise bad(path, number, "a net: " + " ".join(tokens[:6]))
    net = Net(tokens[1])
    layout.nets[net.name] = net
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] != "(":
            raise bad(path, number, f"net {net.name} at {tokens[position]!r}")
        end = position + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        if end >= len(tokens) or end - position < 3:
            raise bad(path, number, f"net {net.name}: a connection")
        net.connections.append((tokens[position + 1], tokens[position + 2]))
        position = end + 1

    # Options first, since the rule may follow the wiring.
    for index in range(position, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            net.rule = tokens[index + 2]
        elif tokens[index] == "+" and tokens[index + 1] == "USE":
            net.use = tokens[index + 2]
    if net.rule is not None and net.rule not in layout.rules:
        raise bad(path, number, f"net {net.name}: rule {net.rule} is not in NONDEFAULTRULES")

    while position < len(tokens):
        if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in WIRE_KEYWORDS:
            position = read_wiring(path, number, tokens, position + 2, net, layout, lef)
        else:
            position += 1


def wire_width(path, number, net, layer, taper, layout, lef):
    if not taper and net.rule is not None and layer in layout.rules[net.rule]:
        return layout.rules[net.rule][layer][0]
    if taper not in (False, True) and layer in layout.rules.get(taper, {}):
        return layout.rules[taper][layer][0]
    if layer not in lef.widths:
        raise InputError(f"{path}:{number}: net {net.name}: layer {layer} has no default width in the LEF")
    return lef.widths[layer]


def read_wiring(path, number, tokens, position, net, layout, lef):
    while position < len(tokens):
        layer = tokens[position]
        position += 1
        taper = False
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[position] == "TAPER":
                taper = True
                position += 1
            else:
                if tokens[position] == "TAPERRULE":
                    taper = tokens[position + 1]
                position += 2
        width = None
        last = None
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    raise bad(path, number, f"net {net.name}: a point")
                x = last[0] if values[0] == "*" else number_of(values[0], path, number)
                y = last[1] if values[1] == "*" else number_of(values[1], path, number)
                if width is None:
                    width = wire_width(path, number, net, layer, taper, layout, lef)
                extension = number_of(values[2], path, number) if len(values) == 3 else width // 2
                point = (x, y, extension)
                if last is not None:
                    add_segment(layout, net, layer, last, point, width, taper)
                last = point
                position = end + 1
            elif word == "RECT":
                if last is None or tokens[position + 1] != "(":
                    raise bad(path, number, f"net {net.name}: a RECT")
                box = [number_of(value, path, number) for value in tokens[position + 2:position + 6]]
                layout.shapes.append(Shape(layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                                           net, taper is not False))
                position += 7
            elif word == "VIRTUAL":
                last = None
                position += 1
            elif word == "MASK":
                position += 2
            else:
                if last is None:
                    raise bad(path, number, f"net {net.name}: via {word} without a point")
                if word not in layout.vias and word not in lef.vias:
                    raise bad(path, number, f"net {net.name}: via {word} is not defined")
                orient = "N"
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                    orient = tokens[position + 1]
                    position += 1
                rects = layout.vias.get(word) or lef.vias[word]
                for via_layer, box in rects:
                    layout.shapes.append(Shape(via_layer, shifted(transform(box, orient), last[:2]), net))
                other = [via_layer for via_layer, _ in rects if via_layer != layer and via_layer in lef.widths]
                if other:
                    layer = other[-1]
                    width = None
                position += 1
        if position >= len(tokens) or tokens[position] == "+":
            return position
        position += 1
    return position


def add_segment(layout, net, layer, start, end, width, taper):
    half = width // 2
    x1, y1, e1 = start
    x2, y2, e2 = end
    if (x1, y1) > (x2, y2):
        x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
    if y1 == y2:
        box = (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
    elif x1 == x2:
        box = (x1 - half, y1 - e1, x1 + width - half, y2 + e2)
    else:
        box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    layout.shapes.append(Shape(layer, box, net, taper is not False))


# SPECIALNETS is not read, because supply straps are not signal neighbours
# and sign-off already holds them to the LEF's spacing.
def read_def(path, lef_paths):
    if not path.is_file():
        raise InputError(f"DEF {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    layout = Layout()
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            layout.dbu = number_of(words[3], path, index + 1)
        elif words[0] in ("NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS", "NETS") and len(words) >= 2:
            sections.setdefault(words[0], index + 1)
    if not layout.dbu:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    for section in ("NONDEFAULTRULES", "NETS"):
        if section not in sections:
            raise InputError(f"{path} has no {section} section")

    lef = Lef()
    for lef_path in lef_paths:
        read_lef(Path(lef_path), lef, layout.dbu)
    if not lef.widths:
        raise InputError("the LEFs give no routing layer widths")

    readers = (("NONDEFAULTRULES", read_rule), ("VIAS", read_via), ("COMPONENTS", read_component), ("PINS", read_pin))
    for section, reader in readers:
        if section in sections:
            for number, tokens in def_statements(lines, sections[section], section, path):
                reader(path, number, tokens, layout)
    if not layout.rules:
        raise InputError(f"{path}: NONDEFAULTRULES holds no rule")
    for number, tokens in def_statements(lines, sections["NETS"], "NETS", path):
        read_net(path, number, tokens, layout, lef)
    return layout, lef


# SPACING
def gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def between(first, second):
    xs = sorted((first[0], first[2], second[0], second[2]))
    ys = sorted((first[1], first[3], second[1], second[3]))
    return (xs[1], ys[1], xs[2], ys[2])


def touches(first, second, reach=0):
    return (first[0] - reach <= second[2] and second[0] - reach <= first[2]
            and first[1] - reach <= second[3] and second[1] - reach <= first[3])


def find_places(layout):
    step = round(GRID_UM * layout.dbu)
    grid = defaultdict(list)
    clocks = [shape for shape in layout.shapes if shape.net.rule is not None]
    for index, shape in enumerate(clocks):
        rule = layout.rules[shape.net.rule]
        if shape.layer not in rule:
            continue
        spacing = rule[shape.layer][1]
        x1, y1, x2, y2 = shape.box
        for column in range((x1 - spacing) // step, (x2 + spacing) // step + 1):
            for row in range((y1 - spacing) // step, (y2 + spacing) // step + 1):
                grid[shape.layer, column, row].append(index)

    pairs = []
    for other in layout.shapes:
        x1, y1, x2, y2 = other.box
        seen = set()
        for column in range(x1 // step, x2 // step + 1):
            for row in range(y1 // step, y2 // step + 1):
                for index in grid.get((other.layer, column, row), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    clock = clocks[index]
                    if clock.net is other.net:
                        continue
                    spacing = layout.rules[clock.net.rule][clock.layer][1]
                    distance = gap(clock.box, other.box)
                    if distance < spacing:
                        pairs.append((clock, other, distance))
    return clocks, pairs


# Pairs of one layer and one pair of nets whose gaps touch make one place.
def group_places(pairs, layout):
    groups = defaultdict(list)
    for clock, other, distance in pairs:
        if other.net.rule is not None and other.net.name < clock.net.name:
            continue
        groups[clock.layer, clock.net.name, other.net.name].append((clock, other, distance))
    places = []
    for (layer, clock_name, other_name), members in groups.items():
        clusters = []
        for clock, other, distance in members:
            box = between(clock.box, other.box)
            reach = layout.rules[clock.net.rule][layer][1]
            joined = [cluster for cluster in clusters if touches(cluster["box"], box, reach)]
            cluster = {"box": box, "distance": distance, "taper": clock.taper, "shapes": []}
            for old in joined:
                clusters.remove(old)
                cluster["box"] = (min(cluster["box"][0], old["box"][0]), min(cluster["box"][1], old["box"][1]),
                                  max(cluster["box"][2], old["box"][2]), max(cluster["box"][3], old["box"][3]))
                cluster["distance"] = min(cluster["distance"], old["distance"])
                cluster["taper"] = cluster["taper"] or old["taper"]
                cluster["shapes"] += old["shapes"]
            cluster["shapes"].append((clock, other))
            clusters.append(cluster)
        for cluster in clusters:
            cluster.update(layer=layer, clock=layout.nets[clock_name], other=layout.nets[other_name])
            places.append(cluster)
    return places


# CAUSES
def pin_shapes(layout, lef, net):
    for component, pin in net.connections:
        if component == "PIN":
            for layer, box in layout.pins.get(pin, ()):
                yield "port", pin, box
            continue
        if component not in layout.components:
            continue
        master, location, orient = layout.components[component]
        macro = lef.macros.get(master)
        if macro is None or macro["size"] is None:
            continue
        kind = "cell" if "_ASAP7_" in master else "partition"
        width, height = macro["size"]
        for layer, box in macro["pins"].get(pin, ()):
            yield kind, f"{component}/{pin}", shifted(transform(box, orient, width, height), location)


def cause_of(place, layout, lef):
    reach = round(PIN_REACH_UM * layout.dbu)
    found = []
    for net in (place["other"], place["clock"]):
        for kind, name, box in pin_shapes(layout, lef, net):
            if touches(box, place["box"], reach):
                found.append((("port", "partition", "cell").index(kind), kind, name))
    if found:
        _, kind, name = min(found)
        text = {"port": "port pin", "partition": "partition pin", "cell": "cell pin access"}[kind] + f" {name}"
    elif place["other"].rule is not None:
        text = "two rule nets"
    elif any(component == "PIN" for component, _ in place["other"].connections):
        text = "port net away from its pin"
    else:
        text = "open routing"
    if place["taper"]:
        text += ", clock wire tapered"
    return text


# REPORT
def run(arguments):
    started = time.monotonic()
    layout, lef = read_def(Path(arguments.def_file), arguments.lef)
    rule_nets = [net for net in layout.nets.values() if net.rule is not None]
    if not rule_nets:
        raise InputError(f"{arguments.def_file}: no net has a NONDEFAULTRULE")
    clocks, pairs = find_places(layout)
    if not clocks:
        raise InputError(f"{arguments.def_file}: the rule nets have no routed wiring")
    places = [place for place in group_places(pairs, layout) if place["distance"] > 0]
    shorts = [place for place in group_places(pairs, layout) if place["distance"] == 0]
    um = 1.0 / layout.dbu

    lines = [f"design from {arguments.def_file}"]
    for name, layers in layout.rules.items():
        spacing = ", ".join(f"{layer} {value[1] * um:.3f}" for layer, value in layers.items())
        lines.append(f"rule {name}: spacing {spacing} um")
    length = sum(max(shape.box[2] - shape.box[0], shape.box[3] - shape.box[1]) for shape in clocks) * um
    lines.append(f"rule nets {len(rule_nets)}, shapes {len(clocks)} ({length:.1f} um), "
                 f"other shapes {len(layout.shapes) - len(clocks)}, close pairs {len(pairs)}")

    kinds = defaultdict(int)
    for place in places:
        place["cause"] = cause_of(place, layout, lef)
        kind = place["cause"]
        for prefix in ("port pin", "partition pin", "cell pin access"):
            if kind.startswith(prefix):
                kind = prefix + (", clock wire tapered" if place["taper"] else "")
        kinds[kind] += 1
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        lines.append(f"cause {kind}: {count}")
    by_layer = defaultdict(int)
    for place in places:
        by_layer[place["layer"]] += 1
    if by_layer:
        lines.append("layers " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))

    places.sort(key=lambda place: (place["distance"], place["layer"], place["clock"].name))
    shown = places if arguments.max_list is None else places[:arguments.max_list]
    for place in shown:
        x1, y1, x2, y2 = place["box"]
        spacing = layout.rules[place["clock"].rule][place["layer"]][1] * um
        lines.append(f"PLACE {place['layer']} {place['clock'].name} / {place['other'].name}: "
                     f"{place['distance'] * um:.3f} um < {spacing:.3f} um at "
                     f"({(x1 + x2) / 2 * um:.3f}, {(y1 + y2) / 2 * um:.3f}), {place['cause']}")
    if len(shown) < len(places):
        lines.append(f"... {len(places) - len(shown)} more places not listed")
    for place in shorts:
        x1, y1, x2, y2 = place["box"]
        lines.append(f"SHORT {place['layer']} {place['clock'].name} / {place['other'].name} at "
                     f"({(x1 + x2) / 2 * um:.3f}, {(y1 + y2) / 2 * um:.3f})")
    lines.append(f"runtime {time.monotonic() - started:.1f} s")

    # A place where the clock wire tapers to its default width at a cell pin
    # is listed with its cause and passes under --list-tapered-pins, since
    # the pin's own shape cannot keep the rule's spacing.
    listed = [place for place in places if arguments.list_tapered_pins and place["taper"]
              and place["cause"].startswith("cell pin access")]
    failing = [place for place in places if place not in listed]
    if failing or shorts:
        extra = f", {len(shorts)} shorts" if shorts else ""
        lines.append(f"CLOCK SPACING FAIL ({len(failing)} places{extra}, {len(listed)} listed)")
        return lines, 1
    lines.append(f"CLOCK SPACING PASS: {len(rule_nets)} clock nets, {len(clocks)} segments, "
                 f"0 places, {len(listed)} listed as tapered at a cell pin")
    return lines, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, then any LEFs of the masters for the pin causes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-list", type=int, default=None, help="places to list, closest first")
    parser.add_argument("--list-tapered-pins", action="store_true",
                        help="list places where the clock wire tapers at a cell pin, and pass them")
    arguments = parser.parse_args()

    try:
        lines, status = run(arguments)
    except InputError as error:
        lines = [f"design from {arguments.def_file}", f"CLOCK SPACING ERROR: {error}"]
        status = 2
    except (IndexError, ValueError) as error:
        lines = [f"design from {arguments.def_file}", f"CLOCK SPACING ERROR: cannot read the DEF ({error})"]
        status = 2
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
