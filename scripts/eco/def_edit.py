#!/usr/bin/env python3
"""Metal-only change of a routed DEF: pin moves, cuts, a scratch DEF for the router and the splice."""

import argparse
import fnmatch
import json
import re
import sys
import time

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_LAYERS = ("Metal1", "Metal2", "Metal3")


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# library

class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}

    def width(self, layer):
        return self.layers[layer]["width"]

    def is_routing(self, layer):
        return self.layers.get(layer, {}).get("type") == "ROUTING"


def microns(text, units=1000):
    return int(round(float(text) * units))


def read_lefs(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    return library


def read_lef(path, library):
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) >= 2 and words[-1] != ";":
            name = words[1]
            layer = {"type": None, "width": 0}
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner and inner[0].upper() == "TYPE":
                    layer["type"] = inner[1].upper()
                elif inner and inner[0].upper() == "WIDTH" and len(inner) == 3 and inner[2] == ";":
                    layer["width"] = microns(inner[1])
            if name not in library.layers:
                library.layer_order.append(name)
            library.layers[name] = layer
        elif keyword == "VIA" and len(words) >= 2 and words[-1] != ";":
            name = words[1]
            shapes = []
            layer = None
            while index < len(lines):
                inner = lines[index].replace(";", " ; ").split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if not inner:
                    continue
                if inner[0].upper() == "LAYER":
                    layer = inner[1]
                elif inner[0].upper() == "RECT":
                    values = [microns(value) for value in inner[1:5]]
                    shapes.append((layer, tuple(values)))
            library.vias[name] = shapes
        elif keyword == "MACRO" and len(words) == 2:
            index = read_macro(lines, index, words[1], library)


def read_macro(lines, index, name, library):
    macro = {"size": (0, 0), "pins": {}}
    pin = None
    layer = None
    in_port = False
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        keyword = words[0].upper()
        if words[:2] == ["END", name]:
            break
        if keyword == "SIZE":
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
        elif keyword == "PORT":
            in_port = True
        elif keyword == "OBS":
            pin = None
            in_port = False
        elif keyword == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            in_port = False
        elif keyword == "LAYER" and in_port and pin:
            layer = words[1]
        elif keyword == "RECT" and in_port and pin:
            values = words[1:]
            if values[0].upper() == "MASK":
                values = values[2:]
            macro["pins"][pin].append((layer, tuple(microns(value) for value in values[:4])))
        elif keyword == "POLYGON" and in_port and pin:
            values = [microns(value) for value in words[1:] if value != ";"]
            xs, ys = values[0::2], values[1::2]
            macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    library.macros[name] = macro
    return index


def transform(rect, size, origin, orient):
    width, height = size
    x0, y0 = origin

    def point(x, y):
        return {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]

    ax, ay = point(rect[0], rect[1])
    bx, by = point(rect[2], rect[3])
    return (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# DEF

TOKEN = re.compile(r"\S+")


class Net:
    def __init__(self, name, connections, options, statements, text):
        self.name = name
        self.connections = connections
        self.options = options
        self.statements = statements
        self.text = text
        self.touched = False

    @property
    def plain(self):
        return plain(self.name)

    def ndr(self):
        for option in self.options:
            if option[0] == "NONDEFAULTRULE":
                return option[1]
        return None

    def render(self):
        if not self.touched:
            return self.text
        head = "    - " + self.name
        for inst, pin in self.connections:
            head += " ( %s %s )" % (inst, pin)
        lines = [head + "".join(" + " + " ".join(option) for option in self.options)]
        for number, statement in enumerate(self.statements):
            prefix = "      + ROUTED " if number == 0 else "      NEW "
            lines.append(prefix + " ".join(statement))
        return "\n".join(lines) + " ;\n"


def parse_net(text):
    tokens = TOKEN.findall(text)
    if tokens[0] != "-" or tokens[-1] != ";":
        raise EcoError("unparsed net record: %s" % text[:80])
    name = tokens[1]
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        if close - position != 3:
            raise EcoError("net %s: unparsed connection %s" % (name, tokens[position:close + 1]))
        connections.append((tokens[position + 1], tokens[position + 2]))
        position = close + 1
    options = []
    statements = []
    body = tokens[position:-1]
    groups = []
    for token in body:
        if token == "+":
            groups.append([])
        elif not groups:
            raise EcoError("net %s: unparsed token %s" % (name, token))
        else:
            groups[-1].append(token)
    for group in groups:
        if group[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if group[0] != "ROUTED":
                raise EcoError("net %s: wiring type %s is not handled" % (name, group[0]))
            statement = []
            for token in group[1:]:
                if token == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
            statements.append(statement)
        else:
            options.append(group)
    return Net(name, connections, options, statements, text)


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.parts = []
        self.components = {}
        self.component_lines = []
        self.nets = []
        self.net_index = {}
        self.pins = {}
        self.vias = {}
        self.read(text)

    def read(self, text):
        sections = re.compile(r"^(COMPONENTS|PINS|NETS|VIAS|SPECIALNETS) \d+ ;\n(.*?)^END \1\n", re.M | re.S)
        position = 0
        for match in sections.finditer(text):
            self.parts.append(("text", text[position:match.start()]))
            name, body = match.group(1), match.group(2)
            if name == "COMPONENTS":
                self.read_components(body)
                self.parts.append(("COMPONENTS", None))
            elif name == "NETS":
                self.read_nets(body)
                self.parts.append(("NETS", None))
            else:
                if name == "PINS":
                    self.read_pins(body)
                elif name == "VIAS":
                    self.read_vias(body)
                self.parts.append((name, match.group(0)))
            position = match.end()
        self.parts.append(("text", text[position:]))
        if not self.components or not self.nets:
            raise EcoError("%s: no COMPONENTS or NETS section" % self.path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units or units.group(1) != "1000":
            raise EcoError("%s: DEF units other than 1000 per micron are not handled" % self.path)

    def read_components(self, body):
        for line in body.splitlines():
            match = re.match(r"^    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
            if not match:
                if line.startswith("    - ") or line.strip().startswith("+"):
                    raise EcoError("unparsed component line: %s" % line)
                continue
            name, master, _, x, y, orient = match.groups()
            self.components[plain(name)] = {"name": name, "master": master, "origin": (int(x), int(y)),
                                            "orient": orient, "line": len(self.component_lines)}
            self.component_lines.append(line)

    def read_nets(self, body):
        records = re.split(r"(?m)^(?=    - )", body)
        for record in records:
            if not record.strip():
                continue
            net = parse_net(record)
            self.net_index[net.plain] = len(self.nets)
            self.nets.append(net)

    def read_pins(self, body):
        for record in re.split(r"(?m)^(?=    - )", body):
            tokens = TOKEN.findall(record)
            if not tokens:
                continue
            name = plain(tokens[1])
            shapes = []
            placed = None
            for position, token in enumerate(tokens):
                if token == "LAYER":
                    layer = tokens[position + 1]
                    values = [int(value) for value in tokens[position + 3:position + 9] if value not in "()"]
                    shapes.append((layer, tuple(values[:4])))
                elif token in ("PLACED", "FIXED", "COVER"):
                    placed = ((int(tokens[position + 2]), int(tokens[position + 3])), tokens[position + 5])
            if placed is None:
                raise EcoError("block pin %s has no placement" % name)
            self.pins[name] = [(layer, transform(rect, (0, 0), placed[0], placed[1])) for layer, rect in shapes]

    def read_vias(self, body):
        for record in re.split(r"(?m)^(?=    - )", body):
            tokens = TOKEN.findall(record)
            if not tokens:
                continue
            self.vias[tokens[1]] = generated_via(tokens)

    def net(self, name):
        index = self.net_index.get(name)
        return None if index is None else self.nets[index]

    def write(self, path, nets_text=None, specials_extra=None):
        with open(path, "w") as handle:
            for kind, text in self.parts:
                if kind == "COMPONENTS":
                    handle.write("COMPONENTS %d ;\n" % len(self.component_lines))
                    handle.write("\n".join(self.component_lines) + "\n")
                    handle.write("END COMPONENTS\n")
                elif kind == "NETS":
                    if specials_extra is not None and not any(part == "SPECIALNETS" for part, _ in self.parts):
                        handle.write("SPECIALNETS %d ;\n%sEND SPECIALNETS\n" % (len(specials_extra), "".join(specials_extra)))
                    if nets_text is None:
                        handle.write("NETS %d ;\n" % len(self.nets))
                        for net in self.nets:
                            handle.write(net.render())
                    else:
                        handle.write("NETS %d ;\n" % len(nets_text))
                        handle.write("".join(nets_text))
                    handle.write("END NETS\n")
                elif kind == "SPECIALNETS" and specials_extra is not None:
                    count, body = re.match(r"SPECIALNETS (\d+) ;\n(.*)END SPECIALNETS\n", text, re.S).groups()
                    handle.write("SPECIALNETS %d ;\n" % (int(count) + len(specials_extra)))
                    handle.write(body)
                    handle.write("".join(specials_extra))
                    handle.write("END SPECIALNETS\n")
                else:
                    handle.write(text)


def generated_via(tokens):
    values = {}
    position = 2
    while position < len(tokens):
        if tokens[position] == "+":
            key = tokens[position + 1]
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] not in ("+", ";"):
                arguments.append(tokens[position])
                position += 1
            values[key] = arguments
        else:
            position += 1
    if "VIARULE" not in values:
        raise EcoError("via %s: only generated vias are handled in VIAS" % tokens[1])
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)),
              (top, (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


# wiring geometry

def statement_shapes(statement, net, library, design):
    """Shapes of one routing statement as (layer, rect, via name or None)."""
    layer = statement[0]
    position = 1
    taper = False
    if position < len(statement) and statement[position] == "TAPER":
        taper = True
        position += 1
    elif position < len(statement) and statement[position] in ("TAPERRULE", "STYLE"):
        raise EcoError("net %s: %s wiring is not handled" % (net.name, statement[position]))
    shapes = []
    previous = None
    last_x = last_y = None
    while position < len(statement):
        token = statement[position]
        if token == "(":
            close = statement.index(")", position)
            values = statement[position + 1:close]
            x = last_x if values[0] == "*" else int(values[0])
            y = last_y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if previous is not None and previous[0] is not None:
                shapes.append((layer, segment(previous, (x, y, extension), wire_width(layer, net, taper, library)), None))
            previous = (x, y, extension)
            last_x, last_y = x, y
            position = close + 1
        elif token == "RECT":
            close = statement.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) for value in statement[position + 2:close])
            shapes.append((layer, (last_x + dx1, last_y + dy1, last_x + dx2, last_y + dy2), None))
            previous = (None, None, None)
            position = close + 1
        elif token == "VIRTUAL":
            close = statement.index(")", position)
            previous = None
            position = close + 1
        elif token == "MASK":
            position += 2
        else:
            via = library.vias.get(token) or design.vias.get(token)
            if via is None:
                raise EcoError("net %s: unknown via %s" % (net.name, token))
            for via_layer, rect in via:
                shapes.append((via_layer, (last_x + rect[0], last_y + rect[1], last_x + rect[2], last_y + rect[3]), token))
            metals = [via_layer for via_layer, _ in via if library.is_routing(via_layer)]
            others = [metal for metal in metals if metal != layer]
            if others:
                layer = others[0]
            position += 1
            if position < len(statement) and statement[position] in ORIENTS:
                position += 1
    return shapes


def wire_width(layer, net, taper, library):
    rule = net.ndr()
    if rule and not taper:
        widths = library.rule_widths.get(rule, {})
        if layer in widths:
            return widths[layer]
    return library.width(layer)


def segment(start, end, width):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise EcoError("diagonal wire from %s to %s" % (start, end))


def read_rule_widths(design):
    widths = {}
    for kind, text in design.parts:
        if kind == "text" and "NONDEFAULTRULES" in text:
            for match in re.finditer(r"^    - (\S+)\n(.*?)^    ;", text, re.M | re.S):
                rule = {}
                for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2)):
                    rule[layer] = int(width)
                widths[match.group(1)] = rule
    return widths


def pin_shapes(design, library, inst, pin):
    if inst == "PIN":
        shapes = design.pins.get(plain(pin))
        if shapes is None:
            raise EcoError("block pin %s not in PINS" % pin)
        return shapes
    component = design.components.get(plain(inst))
    if component is None:
        raise EcoError("instance %s not in COMPONENTS" % plain(inst))
    macro = library.macros.get(component["master"])
    if macro is None:
        raise EcoError("master %s not in the LEFs" % component["master"])
    if pin not in macro["pins"]:
        raise EcoError("%s (%s) has no pin %s" % (plain(inst), component["master"], pin))
    return [(layer, transform(rect, macro["size"], component["origin"], component["orient"]))
            for layer, rect in macro["pins"][pin]]


def centre(shapes):
    boxes = [rect for _, rect in shapes]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def normalized(net, library, design):
    """Statements split so that each holds one wire, one via or one patch."""
    result = []
    for statement in net.statements:
        layer = statement[0]
        position = 1
        flags = []
        if position < len(statement) and statement[position] == "TAPER":
            flags = ["TAPER"]
            position += 1
        last = None
        previous_point = None
        while position < len(statement):
            token = statement[position]
            if token == "(":
                close = statement.index(")", position)
                values = list(statement[position + 1:close])
                if values[0] == "*":
                    values[0] = last[0]
                if values[1] == "*":
                    values[1] = last[1]
                point = ["("] + values + [")"]
                if previous_point is not None:
                    result.append([layer] + flags + previous_point + point)
                previous_point = point
                last = values
                position = close + 1
            elif token == "RECT":
                close = statement.index(")", position)
                result.append([layer] + flags + ["(", last[0], last[1], ")"] + statement[position:close + 1])
                previous_point = None
                position = close + 1
            elif token == "VIRTUAL":
                raise EcoError("net %s: VIRTUAL wiring is not handled" % net.name)
            else:
                via = [token]
                position += 1
                if position < len(statement) and statement[position] in ORIENTS:
                    via.append(statement[position])
                    position += 1
                result.append([layer, "(", last[0], last[1], ")"] + via)
                shapes = library.vias.get(token) or design.vias.get(token)
                metals = [via_layer for via_layer, _ in shapes if library.is_routing(via_layer)]
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                previous_point = ["(", last[0], last[1], ")"]
    return result


# change list

AVOID_RADIUS = 8000


def apply_changes(design, library, changes, trim=False, rebuild=(), rebuild_touched=False, avoid=None):
    log = {"moves": [], "cuts": [], "renames": [], "taps": {}, "route": {}, "rebuilt": []}
    pin_owner = {}
    for index, net in enumerate(design.nets):
        for inst, pin in net.connections:
            pin_owner[(plain(inst), pin)] = index
    original_loads = {}

    new_nets = changes.get("new_nets", [])
    for name in new_nets:
        if design.net(name) is not None:
            raise EcoError("new net %s already exists in the base" % name)
        net = Net(escaped(name), [], [["USE", "SIGNAL"]], [], "")
        net.touched = True
        design.net_index[name] = len(design.nets)
        design.nets.append(net)

    joined = {}
    for entry in changes.get("connect", []):
        inst, pin, target = entry["inst"], entry["pin"], entry.get("net")
        if inst not in design.components:
            raise EcoError("change list names instance %s, which the DEF does not hold" % inst)
        shapes = pin_shapes(design, library, design.components[inst]["name"], pin)
        key = (inst, pin)
        old_index = pin_owner.pop(key, None)
        old_name = None
        if old_index is not None:
            old = design.nets[old_index]
            old_name = old.plain
            original_loads.setdefault(old_name, count_loads(old.connections, design, library))
            old.connections = [(c_inst, c_pin) for c_inst, c_pin in old.connections
                               if not (plain(c_inst) == inst and c_pin == pin)]
            removed = cut(old, shapes, library, design, trim, old.connections)
            log["cuts"].append({"net": old_name, "inst": inst, "pin": pin, "removed": [" ".join(s) for s in removed]})
            if old_name in joined:
                joined[old_name] = [item for item in joined[old_name] if item != key]
        if target is not None:
            net = design.net(target)
            if net is None:
                raise EcoError("change list joins %s/%s to %s, which is neither a base net nor a new net"
                               % (inst, pin, target))
            original_loads.setdefault(target, count_loads(net.connections, design, library))
            net.connections.append((design.components[inst]["name"], pin))
            net.touched = True
            pin_owner[key] = design.net_index[target]
            joined.setdefault(target, []).append(key)
        log["moves"].append({"inst": inst, "pin": pin, "from": old_name, "to": target})

    for entry in changes.get("rename", []):
        inst, name = entry["inst"], entry["name"]
        component = design.components.pop(inst, None)
        if component is None:
            raise EcoError("rename of %s, which the DEF does not hold" % inst)
        if name in design.components:
            raise EcoError("rename to %s, which the DEF already holds" % name)
        new_name = escaped(name)
        line = design.component_lines[component["line"]]
        design.component_lines[component["line"]] = line.replace("    - %s " % component["name"], "    - %s " % new_name, 1)
        for net in design.nets:
            if any(c_inst == component["name"] for c_inst, _ in net.connections):
                net.connections = [(new_name if c_inst == component["name"] else c_inst, c_pin)
                                   for c_inst, c_pin in net.connections]
                if not net.touched:
                    net.text = net.text.replace("( %s " % component["name"], "( %s " % new_name)
        for pins in joined.values():
            pins[:] = [(name if p_inst == inst else p_inst, p_pin) for p_inst, p_pin in pins]
        component["name"] = new_name
        design.components[name] = component
        log["renames"].append({"inst": inst, "name": name})

    # A cluster's tie-low net runs from pin to pin of its spares on the lowest layers, so a spare
    # that leaves it would keep the net's wiring over its pins. Such a net is routed again whole,
    # and only if its wiring lies on Metal1 to Metal3.
    cut_nets = {entry["net"] for entry in log["cuts"]}
    for name in sorted(cut_nets):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in rebuild):
            continue
        net = design.net(name)
        for statement in normalized(net, library, design):
            layers = {layer for layer, _, _ in statement_shapes(statement, net, library, design)}
            if not layers <= set(ROUTE_LAYERS + ("Via1", "Via2")):
                raise EcoError("net %s has wiring above Metal3 and can't be routed again: %s"
                               % (name, " ".join(statement)))
        net.statements = []
        net.touched = True
        log["rebuilt"].append(name)
        if len(net.connections) > 1:
            log["route"][name] = {"pins": [[plain(i), p] for i, p in net.connections], "new": True}

    # A base net that gains or loses a pin among dense cells can leave the router no clean way onto
    # its held wiring. With rebuild_touched, such a net is routed again whole when all its wiring lies
    # on Metal1 to Metal3, it has no non-default rule and no block pin; other nets keep their wiring.
    if rebuild_touched:
        low = set(ROUTE_LAYERS + ("Via1", "Via2"))
        for name in sorted(set(joined) | cut_nets):
            net = design.net(name)
            if name in new_nets or name in log["rebuilt"] or net is None or net.ndr():
                continue
            if any(inst == "PIN" for inst, _ in net.connections) or len(net.connections) < 2:
                continue
            if any(not {layer for layer, _, _ in statement_shapes(statement, net, library, design)} <= low
                   for statement in normalized(net, library, design)):
                continue
            net.statements = []
            net.touched = True
            log["rebuilt"].append(name)
            log["route"][name] = {"pins": [[plain(i), p] for i, p in net.connections], "new": True}

    # pieces to route: a new net whole, a base net from each new pin to its nearest held pin
    for name, keys in joined.items():
        if not keys or name in log["rebuilt"]:
            continue
        net = design.net(name)
        added = {(design.components[inst]["name"], pin) for inst, pin in keys}
        if name in new_nets:
            log["route"][name] = {"pins": [[plain(i), p] for i, p in net.connections], "new": True}
            continue
        held = [connection for connection in net.connections if connection not in added]
        if not held:
            raise EcoError("net %s keeps no pin of the base to join" % name)
        targets = []
        # held pins where an earlier route left violations are passed over while others remain
        marks = (avoid or {}).get(name, [])
        usable = [c for c in held if not any(manhattan(centre(pin_shapes(design, library, c[0], c[1])), mark)
                                             < AVOID_RADIUS for mark in marks)] or held
        for inst, pin in sorted(added):
            here = centre(pin_shapes(design, library, inst, pin))
            nearest = min(usable, key=lambda c: manhattan(here, centre(pin_shapes(design, library, c[0], c[1]))))
            if nearest not in targets:
                targets.append(nearest)
        log["route"][name] = {"pins": [[plain(i), p] for i, p in sorted(added)] + [[plain(i), p] for i, p in targets],
                              "new": False}

    for name, before in original_loads.items():
        net = design.net(name)
        log["taps"][name] = {"loads_before": before,
                             "loads_after": count_loads(net.connections, design, library)}
    for name in new_nets:
        net = design.net(name)
        log["taps"].setdefault(name, {"loads_before": 0, "loads_after": count_loads(net.connections, design, library)})
    return log


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def count_loads(connections, design, library):
    """Input pins of cells and output block pins, as the timer counts loads."""
    count = 0
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = design.components[plain(inst)]["master"] if plain(inst) in design.components else None
        if master and library.directions.get((master, pin)) == "INPUT":
            count += 1
    return count


def cut(net, shapes, library, design, trim=False, pins=()):
    """Drop the statements of the net that land on the pin: pin-layer wires and patches, vias on it."""
    pin_layers = {layer for layer, _ in shapes}
    kept, removed = [], []
    for statement in normalized(net, library, design):
        geometry = statement_shapes(statement, net, library, design)
        lands = False
        for layer, rect, via in geometry:
            if layer in pin_layers and any(overlaps(rect, pin_rect) for pin_layer, pin_rect in shapes if pin_layer == layer):
                lands = True
        if lands:
            removed.append(statement)
        else:
            kept.append(statement)
    net.statements = kept
    net.touched = True
    if trim:
        removed += trim_stubs(net, removed, library, design, pins)
    return removed


def touches(shapes, others):
    return any(layer == other_layer and overlaps(rect, other_rect)
               for layer, rect in shapes for other_layer, other_rect in others)


def element_shapes(statement, net, library, design):
    return [(layer, rect) for layer, rect, _ in statement_shapes(statement, net, library, design)]


def trim_stubs(net, removed, library, design, pins):
    """Wire left ending where the cut was, taken back to the first branch, within Metal1 to Metal3.

    A via is also taken when it no longer joins two layers, so that no lone via pad is left. That
    includes a via left on a held pin with nothing above it, whose pin the router joins again."""
    elements = [element_shapes(statement, net, library, design) for statement in net.statements]
    gone = [shape for statement in removed for shape in element_shapes(statement, net, library, design)]
    pin_geometry = [[shape] for inst, pin in pins for shape in pin_shapes(design, library, inst, pin)]
    alive = set(range(len(elements)))
    frontier = [index for index in alive if touches(elements[index], gone)]
    trimmed = []
    while frontier:
        index = frontier.pop()
        if index not in alive:
            continue
        if any(layer not in ROUTE_LAYERS + ("Via1", "Via2") for layer, _ in elements[index]):
            continue
        neighbours = [other for other in alive if other != index and touches(elements[index], elements[other])]
        contacts = [elements[other] for other in neighbours] + [pin for pin in pin_geometry if touches(elements[index], pin)]
        layers = {layer for contact in contacts for layer, _ in contact
                  if touches([(layer, rect) for layer_, rect in elements[index] if layer_ == layer], contact)}
        if len(contacts) > 1 and not (len(layers) == 1 and joined_without(contacts)):
            continue
        alive.discard(index)
        trimmed.append(net.statements[index])
        frontier.extend(neighbours)
    net.statements = [statement for index, statement in enumerate(net.statements) if index in alive]
    return trimmed


def joined_without(contacts):
    reached = {0}
    grown = True
    while grown:
        grown = False
        for index, contact in enumerate(contacts):
            if index not in reached and any(touches(contact, contacts[other]) for other in reached):
                reached.add(index)
                grown = True
    return len(reached) == len(contacts)


def read_directions(paths, library):
    library.directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    library.directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None


def load_library(lefs, design):
    library = read_lefs(lefs)
    read_directions(lefs, library)
    library.rule_widths = read_rule_widths(design)
    return library


# scratch DEF: every held net special, the pieces to route regular

def special_record(net, library, design, with_connections=True, loose=()):
    """Held shapes of a net as special wiring.

    Shapes on a pin that is left unconnected in the scratch layout (loose) are dropped, and a via
    with such a part keeps only its upper metal, because the router would take each of them for a
    short against that pin. The upper metal keeps new cuts as far from the hidden cut as spacing
    asks."""
    head = "    - " + net.name
    if with_connections:
        for inst, pin in net.connections:
            head += " ( %s %s )" % (inst, pin)
    lines = [head + " + USE SIGNAL"]
    for statement in net.statements:
        shapes = statement_shapes(statement, net, library, design)
        on_loose = [any(layer == pin_layer and overlaps(rect, pin_rect) for pin_layer, pin_rect in loose)
                    for layer, rect, _ in shapes]
        via = statement_via(statement, library, design)
        for (layer, rect, via_name), dropped in zip(shapes, on_loose):
            if dropped or (via_name is not None and not any(on_loose)) or not library.is_routing(layer):
                continue
            lines.extend(special_rect(layer, rect))
        if via and not any(on_loose):
            point = statement.index("(")
            lines.append("%s 0 ( %s %s ) %s" % (statement[0], statement[point + 1], statement[point + 2], " ".join(via)))
    if len(lines) == 1:
        return lines[0] + " ;\n"
    body = ["      + ROUTED " + lines[1]] + ["      NEW " + line for line in lines[2:]]
    return "\n".join([lines[0]] + body) + " ;\n"


def statement_via(statement, library, design):
    for position, token in enumerate(statement):
        if token in library.vias or token in design.vias:
            tail = statement[position + 1:position + 2]
            return [token] + (tail if tail and tail[0] in ORIENTS else [])
    return None


def special_rect(layer, rect):
    """Zero-extension paths that cover the rectangle exactly."""
    x1, y1, x2, y2 = rect
    width, height = x2 - x1, y2 - y1
    if height % 2 == 0 and (height <= width or width % 2):
        return ["%s %d ( %d %d ) ( %d %d )" % (layer, height, x1, y1 + height // 2, x2, y1 + height // 2)]
    if width % 2 == 0:
        return ["%s %d ( %d %d ) ( %d %d )" % (layer, width, x1 + width // 2, y1, x1 + width // 2, y2)]
    # A path needs one even side, so a rectangle with two odd sides is drawn as two that overlap.
    return special_rect(layer, (x1, y1, x2 - 1, y2)) + special_rect(layer, (x1 + 1, y1, x2, y2))


def write_scratch(design, library, log, path):
    to_route = log["route"]
    specials = []
    regular = []
    for net in design.nets:
        if net.plain in to_route:
            pins = [(design_name(design, inst), pin) for inst, pin in to_route[net.plain]["pins"]]
            loose = []
            for inst, pin in net.connections:
                if (inst, pin) not in pins:
                    loose.extend(pin_shapes(design, library, inst, pin))
            if net.statements:
                specials.append(special_record(net, library, design, with_connections=False, loose=loose))
            head = "    - " + net.name + "".join(" ( %s %s )" % (inst, pin) for inst, pin in pins)
            regular.append(head + " + USE SIGNAL ;\n")
        else:
            specials.append(special_record(net, library, design))
    design.write(path, nets_text=regular, specials_extra=specials)


def design_name(design, inst):
    return "PIN" if inst == "PIN" else design.components[inst]["name"]


# splice

def read_violations(path):
    violations = []
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    for match in pattern.finditer(text):
        kind, sources = match.group(1).strip(), match.group(2).split()
        box = tuple(int(round(float(value) * 1000)) for value in match.groups()[2:6])
        violations.append({"type": kind, "sources": sources, "box": box, "layer": match.group(7)})
    if text.count("violation type:") != len(violations):
        raise EcoError("%s: unparsed violation records" % path)
    return violations


def splice(patched_path, routed_path, plan, output, lefs, drc_path):
    design = Design(patched_path)
    library = load_library(lefs, design)
    routed = Design(routed_path)
    report = []
    duplicates = []
    for name in plan["route"]:
        net = design.net(name)
        new = routed.net(name)
        if net is None or new is None:
            raise EcoError("net %s missing from the patched or the routed DEF" % name)
        if not new.statements:
            raise EcoError("the router left net %s without wiring" % name)
        held = [" ".join(statement) for statement in normalized(net, library, design)]
        pieces = []
        for statement in normalized(new, library, routed):
            shapes = statement_shapes(statement, new, library, routed)
            for layer, rect, via in shapes:
                if layer not in ROUTE_LAYERS + ("Via1", "Via2"):
                    raise EcoError("net %s: new wiring on %s" % (name, layer))
            # The router drops its own via onto a joined pin even where the held via of the net
            # sits at exactly that place; the copy is left out.
            if " ".join(statement) in held and statement_via(statement, library, routed):
                duplicates.extend((name, layer, rect) for layer, rect, via in shapes if not library.is_routing(layer))
                continue
            pieces.append(statement)
        net.statements = net.statements + pieces
        net.touched = True
        report.append((name, len(pieces)))
    for name, component in routed.components.items():
        mine = design.components.get(name)
        if mine is None or (mine["master"], mine["origin"], mine["orient"]) != (component["master"], component["origin"], component["orient"]):
            raise EcoError("the router changed component %s" % name)

    remaining = []
    for violation in read_violations(drc_path):
        nets = [plain(source[4:]) for source in violation["sources"] if source.startswith("net:")]
        if violation["type"] == "Cut Short" and len(violation["sources"]) == 1 and \
                any(nets == [name] and layer == violation["layer"] and rect == violation["box"]
                    for name, layer, rect in duplicates):
            continue
        remaining.append(violation)
    design.write(output)
    return report, len(duplicates), remaining


def write_points(path, changes, log):
    """Plain lines for the timing report, whose Tcl reads no JSON."""
    renames = {entry["inst"]: entry["name"] for entry in changes.get("rename", [])}
    lines = ["# generated by scripts/eco/def_edit.py from change list %s" % changes.get("eco")]
    cells = []
    for entry in changes.get("cells", []):
        cells.append(renames.get(entry["inst"], entry["inst"]))
    for move in log["moves"]:
        cells.append(renames.get(move["inst"], move["inst"]))
    for entry in changes.get("rename", []):
        cells.append(entry["name"])
    for cell in dict.fromkeys(cells):
        lines.append("cell %s" % cell)
    for move in log["moves"]:
        if move["to"] is not None:
            lines.append("pin %s %s" % (renames.get(move["inst"], move["inst"]), move["pin"]))
    expected = {entry["net"]: entry.get("loads_after") for entry in changes.get("taps", [])}
    for name, counts in log["taps"].items():
        after = expected.get(name)
        lines.append("tap %s %d %s" % (name, counts["loads_before"], "-" if after is None else after))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="apply a change list, write the patched and the scratch DEF")
    prepare.add_argument("--def", dest="def_file", required=True)
    prepare.add_argument("--changes", required=True)
    prepare.add_argument("--lef", nargs="+", required=True)
    prepare.add_argument("--patched", required=True)
    prepare.add_argument("--scratch", required=True)
    prepare.add_argument("--plan", required=True)
    prepare.add_argument("--nets", required=True, help="nets to route, one DEF name a line")
    prepare.add_argument("--points", required=True, help="cells, moved pins and tapped nets for the timing report")
    prepare.add_argument("--rebuild", nargs="*", default=[],
                         help="patterns of nets that are routed again whole once a pin leaves them")
    prepare.add_argument("--trim", action="store_true",
                         help="also take back the wire that the cut leaves ending over the pin")
    prepare.add_argument("--avoid", help="JSON: for a held net, points (DEF units) near which no pin is joined")
    prepare.add_argument("--rebuild-touched", action="store_true",
                         help="route again whole every touched base net whose wiring lies on Metal1 to Metal3")
    join = commands.add_parser("splice", help="add the routed new pieces to the patched DEF")
    join.add_argument("--patched", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--plan", required=True)
    join.add_argument("--lef", nargs="+", required=True)
    join.add_argument("--output", required=True)
    join.add_argument("--drc", required=True, help="the detailed router's violation report")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.command == "prepare":
            with open(arguments.changes) as handle:
                changes = json.load(handle)
            design = Design(arguments.def_file)
            library = load_library(arguments.lef, design)
            avoid = None
            if arguments.avoid:
                with open(arguments.avoid) as handle:
                    avoid = json.load(handle)
            log = apply_changes(design, library, changes, arguments.trim, arguments.rebuild,
                                arguments.rebuild_touched, avoid)
            log["trim"] = arguments.trim
            log["eco"] = changes.get("eco")
            log["base_def"] = arguments.def_file
            design.write(arguments.patched)
            write_scratch(design, library, log, arguments.scratch)
            with open(arguments.plan, "w") as handle:
                json.dump(log, handle, indent=1)
            with open(arguments.nets, "w") as handle:
                handle.write("".join(design.net(name).name + "\n" for name in log["route"]))
            write_points(arguments.points, changes, log)
            for move in log["moves"]:
                print("move  %s/%s  %s -> %s" % (move["inst"], move["pin"], move["from"], move["to"]))
            for name in log["rebuilt"]:
                print("rebuild %s: routed again whole" % name)
            for entry in log["cuts"]:
                print("cut   %s at %s/%s: %d statement(s)" % (entry["net"], entry["inst"], entry["pin"], len(entry["removed"])))
            for name, entry in log["route"].items():
                print("route %s%s: %s" % (name, " (new)" if entry["new"] else "", " ".join("/".join(p) for p in entry["pins"])))
        else:
            with open(arguments.plan) as handle:
                plan = json.load(handle)
            report, duplicates, remaining = splice(arguments.patched, arguments.routed, plan, arguments.output,
                                                   arguments.lef, arguments.drc)
            for name, pieces in report:
                print("splice %s: %d new statement(s)" % (name, pieces))
            print("duplicate vias left out: %d" % duplicates)
            for violation in remaining:
                print("DRC %s %s %s on %s" % (violation["type"], " ".join(violation["sources"]), violation["box"],
                                             violation["layer"]))
            print("router violations left: %d" % len(remaining))
            if remaining:
                print("ERROR the new pieces are not clean")
                return 1
    except EcoError as error:
        print("ERROR %s" % error)
        return 1
    print("%s done in %.1f s" % (arguments.command, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
