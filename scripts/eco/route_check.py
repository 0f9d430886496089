#!/usr/bin/env python3
"""Check an ECO DEF against its base: placement, held wiring and the connectivity of every net the change touched."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_edit import (ORIENTS, ROUTE_LAYERS, TOKEN, Design, EcoError, escaped, load_library, normalized,  # noqa: E402
                      overlaps, pin_shapes, plain, statement_shapes, transform)

NEW_LAYERS = ROUTE_LAYERS + ("Via1", "Via2")
BUCKET = 5000


def bounding(shapes):
    return (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
            max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))


def touching(first, second):
    if not overlaps(first[0], second[0]):
        return False
    return any(layer == other_layer and overlaps(rect, other_rect)
               for layer, rect in first[1] for other_layer, other_rect in second[1])


def connectivity(net, design, library):
    """Pins and wiring of a net grouped into connected pieces."""
    elements = []
    for inst, pin in net.connections:
        shapes = pin_shapes(design, library, inst, pin)
        elements.append(("pin", "%s/%s" % (plain(inst), pin), shapes))
    for statement in normalized(net, library, design):
        shapes = [(layer, rect) for layer, rect, _ in statement_shapes(statement, net, library, design)]
        elements.append(("wire", " ".join(statement), shapes))
    boxes = [(bounding(shapes), shapes) for _, _, shapes in elements]
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(elements)), key=lambda index: boxes[index][0][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second][0][0] > boxes[first][0][2]:
                break
            if find(first) != find(second) and touching(boxes[first], boxes[second]):
                parent[find(first)] = find(second)
    pieces = {}
    for index, element in enumerate(elements):
        pieces.setdefault(find(index), []).append(element)
    return list(pieces.values())


def check_net(net, design, library):
    pieces = connectivity(net, design, library)
    pins = [element for element in net.connections]
    problems = []
    if not pins:
        if net.statements:
            problems.append("wiring with no pin")
        return problems
    if len(pins) == 1 and not net.statements:
        return problems
    with_pins = [piece for piece in pieces if any(kind == "pin" for kind, _, _ in piece)]
    main = max(with_pins, key=lambda piece: sum(kind == "pin" for kind, _, _ in piece))
    for piece in pieces:
        if piece is main:
            continue
        names = [name for kind, name, _ in piece if kind == "pin"]
        wires = [name for kind, name, _ in piece if kind == "wire"]
        if names:
            problems.append("pin %s not joined to the net%s" % (", ".join(names),
                                                                  " (with %d pieces of wire)" % len(wires) if wires else ""))
        else:
            problems.append("dangling wire, %d pieces, first: %s" % (len(wires), wires[0]))
    return problems


# metal around the change

class Plane:
    """Metal1 to Metal3 shapes with their owners, kept only in the buckets that the check reads."""

    def __init__(self, wanted):
        self.wanted = wanted
        self.buckets = {}

    def add(self, layer, rect, owner):
        if layer not in ROUTE_LAYERS:
            return
        for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                if (layer, x, y) in self.wanted:
                    self.buckets.setdefault((layer, x, y), []).append((rect, owner))

    def near(self, layer, window):
        found = {}
        for x in range(window[0] // BUCKET, window[2] // BUCKET + 1):
            for y in range(window[1] // BUCKET, window[3] // BUCKET + 1):
                for rect, owner in self.buckets.get((layer, x, y), []):
                    if overlaps(rect, window):
                        found[(rect, owner)] = None
        return list(found)


def buckets_of(layer, rect):
    return {(layer, x, y) for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1)
            for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1)}


def net_shapes(net, library, design):
    return [(layer, rect) for statement in normalized(net, library, design)
            for layer, rect, _ in statement_shapes(statement, net, library, design)]


def net_box(net):
    """Bounds of a net's route points, loose by a margin that covers pads and patches."""
    xs, ys = [], []
    for statement in net.statements:
        for position, token in enumerate(statement):
            if token == "(" and (position < 2 or statement[position - 1] != "RECT"):
                if statement[position + 1] != "*":
                    xs.append(int(statement[position + 1]))
                if statement[position + 2] != "*":
                    ys.append(int(statement[position + 2]))
    if not xs or not ys:
        return None
    return (min(xs) - 2000, min(ys) - 2000, max(xs) + 2000, max(ys) + 2000)


def special_shapes(design, library):
    """Power wiring of SPECIALNETS as (net, layer, rect); paths end flush, as in special wiring."""
    shapes = []
    for kind, text in design.parts:
        if kind != "SPECIALNETS":
            continue
        for record in re.split(r"(?m)^(?=    - )", text.split("\n", 1)[1]):
            tokens = TOKEN.findall(record)
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            owner = plain(tokens[1])
            position = 2
            layer = width = last = previous = None
            while position < len(tokens):
                token = tokens[position]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer, width = tokens[position + 1], int(tokens[position + 2])
                    last = previous = None
                    position += 3
                elif token == "+" and tokens[position + 1] in ("SHAPE", "MASK"):
                    position += 3
                elif token == "+":
                    layer = None
                    position += 1
                elif token == "(" and layer:
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if previous is not None:
                        half = width // 2
                        (x1, x2), (y1, y2) = sorted((previous[0], x)), sorted((previous[1], y))
                        rect = (x1, y1 - half, x2, y2 + half) if y1 == y2 else (x1 - half, y1, x2 + half, y2)
                        shapes.append((owner, layer, rect))
                    previous = last = (x, y)
                    position = close + 1
                elif layer and last and (token in library.vias or token in design.vias):
                    for via_layer, rect in library.vias.get(token) or design.vias[token]:
                        shapes.append((owner, via_layer, (last[0] + rect[0], last[1] + rect[1],
                                                          last[0] + rect[2], last[1] + rect[3])))
                    previous = None
                    position += 2 if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS else 1
                else:
                    position += 1
    return shapes


def fill_common(plane, design, library, skip):
    """Every shape that the change leaves alone: other nets, cells, block pins and power wiring."""
    wanted_layers = {key[0] for key in plane.wanted}
    columns = {(key[1], key[2]) for key in plane.wanted}

    def near(box):
        return any((x, y) in columns for x in range(box[0] // BUCKET, box[2] // BUCKET + 1)
                   for y in range(box[1] // BUCKET, box[3] // BUCKET + 1))

    owner = {}
    for net in design.nets:
        for inst, pin in net.connections:
            owner[(plain(inst), pin)] = net.plain
        if net.plain in skip or not net.statements:
            continue
        box = net_box(net)
        if box is None or not near(box):
            continue
        for layer, rect in net_shapes(net, library, design):
            plane.add(layer, rect, net.plain)
    for name, component in design.components.items():
        macro = library.macros.get(component["master"])
        if macro is None:
            continue
        box = transform((0, 0) + macro["size"], macro["size"], component["origin"], component["orient"])
        if not near(box):
            continue
        for pin, shapes in macro["pins"].items():
            for layer, rect in shapes:
                if layer in wanted_layers:
                    plane.add(layer, transform(rect, macro["size"], component["origin"], component["orient"]),
                              owner.get((name, pin), "pin %s/%s" % (name, pin)))
        for layer, rect in macro["obs"]:
            if layer in wanted_layers:
                plane.add(layer, transform(rect, macro["size"], component["origin"], component["orient"]),
                          "cell %s" % name)
    for name, shapes in design.pins.items():
        for layer, rect in shapes:
            plane.add(layer, rect, owner.get(("PIN", name), "port %s" % name))
    for name, layer, rect in special_shapes(design, library):
        plane.add(layer, rect, name)


def narrow_spaces(rects, spacing):
    """Spaces and notches narrower than the spacing, scanned along x and along y.

    Returns (axis, start, end, low, high) for each: the space runs from start to end along the axis,
    over low to high across it."""
    found = []
    for axis in (0, 1):
        along = (0, 2) if axis == 0 else (1, 3)
        across = (1, 3) if axis == 0 else (0, 2)
        edges = sorted({rect[across[0]] for rect in rects} | {rect[across[1]] for rect in rects})
        for low, high in zip(edges, edges[1:]):
            spans = sorted((rect[along[0]], rect[along[1]]) for rect in rects
                           if rect[across[0]] <= low and rect[across[1]] >= high)
            merged = []
            for start, end in spans:
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            for first, second in zip(merged, merged[1:]):
                if second[0] - first[1] < spacing:
                    found.append((axis, first[1], second[0], low, high))
    return found


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def spacing_faults(base, eco, library, touched, changed):
    """Shorts of the new shapes to other owners, and spaces or notches below the layer's spacing
    on Metal1 to Metal3 around every shape added or removed that the base does not have there.

    changed holds (net, layer, rect, added) for every such shape. Corner-to-corner spacing and the
    wider spacing of wide metal are left to the sign-off's DRC."""
    margin = max(library.layers[layer].get("spacing", 0) for layer in ROUTE_LAYERS)
    windows = [(name, layer, (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin), rect, added)
               for name, layer, rect, added in changed if layer in ROUTE_LAYERS]
    wanted = set()
    for _, layer, window, _, _ in windows:
        wanted |= buckets_of(layer, window)
    common = Plane(wanted)
    fill_common(common, eco, library, touched)
    planes = {}
    for label, design in (("base", base), ("eco", eco)):
        plane = Plane(wanted)
        for name in touched:
            net = design.net(name)
            if net is not None:
                for layer, rect in net_shapes(net, library, design):
                    plane.add(layer, rect, name)
        planes[label] = plane

    problems = []
    seen = set()
    for name, layer, window, rect, added in windows:
        spacing = library.layers[layer]["spacing"]
        shared = common.near(layer, window)
        eco_shapes = shared + planes["eco"].near(layer, window)
        if added:
            for other, owner in eco_shapes:
                if owner != name and overlaps(other, rect):
                    key = ("short", layer, owner, rect)
                    if key not in seen:
                        seen.add(key)
                        problems.append("%s: net %s short to %s at %s" % (layer, name, owner, microns_box(rect)))
        rects = {}
        for label, shapes in (("eco", eco_shapes), ("base", shared + planes["base"].near(layer, window))):
            boxes = [clip(other, window) for other, _ in shapes]
            rects[label] = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
        held = {}
        for axis, start, end, low, high in narrow_spaces(rects["base"], spacing):
            held.setdefault((axis, start, end), []).append((low, high))
        for axis, start, end, low, high in narrow_spaces(rects["eco"], spacing):
            left = high - low - sum(max(0, min(high, other_high) - max(low, other_low))
                                    for other_low, other_high in held.get((axis, start, end), []))
            if left <= 0:
                continue
            box = (start, low, end, high) if axis == 0 else (low, start, high, end)
            key = ("space", layer, box)
            if key not in seen:
                seen.add(key)
                problems.append("%s: space %.3f um (at least %.3f) near net %s at %s" % (
                    layer, (end - start) / 1000, spacing / 1000, name, microns_box(box)))
    return problems, len(windows)


def microns_box(rect):
    return "(%.3f, %.3f) - (%.3f, %.3f)" % tuple(value / 1000 for value in rect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--changes", required=True, help="change list (JSON)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--trim", action="store_true", help="the cut also took back the wire ending over the pin")
    arguments = parser.parse_args()
    start = time.time()
    results = []

    def report(name, problems, detail=""):
        results.append(not problems)
        print("CHECK %-12s %s%s" % (name, "PASS" if not problems else "FAIL", "  " + detail if detail else ""))
        for problem in problems[:40]:
            print("  %s" % problem)
        if len(problems) > 40:
            print("  ... %d more" % (len(problems) - 40))

    try:
        with open(arguments.changes) as handle:
            changes = json.load(handle)
        base = Design(arguments.base)
        eco = Design(arguments.eco)
        library = load_library(arguments.lef, eco)
    except (EcoError, OSError, ValueError, KeyError) as error:
        print("CHECK inputs       FAIL  %s" % error)
        return 1

    renames = {entry["inst"]: entry["name"] for entry in changes.get("rename", [])}

    # placement: the same cells at the same places, a used spare flop renamed
    problems = []
    for name, component in base.components.items():
        other = eco.components.get(renames.get(name, name))
        if other is None:
            problems.append("%s missing" % name)
        elif (other["master"], other["origin"], other["orient"]) != (component["master"], component["origin"], component["orient"]):
            problems.append("%s changed: %s %s %s" % (name, other["master"], other["origin"], other["orient"]))
    for name in eco.components:
        if name not in base.components and name not in renames.values():
            problems.append("%s added" % name)
    report("placement", problems, "%d cells, %d renamed" % (len(eco.components), len(renames)))

    # pins of the change list on the nets they were moved to
    touched = set(changes.get("new_nets", []))
    moved = {}
    for entry in changes.get("connect", []):
        moved[(renames.get(entry["inst"], entry["inst"]), entry["pin"])] = entry.get("net")
    owner = {}
    for net in eco.nets:
        for inst, pin in net.connections:
            owner[(plain(inst), pin)] = net.plain
    problems = []
    for (inst, pin), target in moved.items():
        if owner.get((inst, pin)) != target:
            problems.append("%s/%s is on %s, the change list puts it on %s" % (inst, pin, owner.get((inst, pin)), target))
        if target is not None:
            touched.add(target)
    base_owner = {}
    for net in base.nets:
        for inst, pin in net.connections:
            base_owner[(plain(inst), pin)] = net.plain
    for entry in changes.get("connect", []):
        if base_owner.get((entry["inst"], entry["pin"])):
            touched.add(base_owner[(entry["inst"], entry["pin"])])
    for name in changes.get("new_nets", []):
        if eco.net(name) is None:
            problems.append("new net %s missing" % name)
    report("pins", problems, "%d pins moved, %d nets touched" % (len(moved), len(touched)))

    # held wiring: untouched nets as in the base, touched nets keep all but the cut
    problems = []
    added_count = removed_count = 0
    changed = []
    inverse = {escaped(old): escaped(new) for old, new in renames.items()}
    for net in base.nets:
        other = eco.net(net.plain)
        if other is None:
            problems.append("net %s missing" % net.plain)
            continue
        if net.plain not in touched:
            text = net.text
            for old, new in inverse.items():
                text = text.replace("( %s " % old, "( %s " % new)
            if text != other.text:
                problems.append("net %s changed, though the change list does not touch it" % net.plain)
            continue
        before = {" ".join(statement): statement for statement in normalized(net, library, base)}
        after = {" ".join(statement) for statement in normalized(other, library, eco)}
        leaving = [(inst, pin) for inst, pin in net.connections
                   if (renames.get(plain(inst), plain(inst)), pin) in moved
                   and moved[(renames.get(plain(inst), plain(inst)), pin)] != net.plain]
        cut_shapes = [shape for inst, pin in leaving for shape in pin_shapes(base, library, inst, pin)]
        for text, statement in before.items():
            if text in after:
                continue
            removed_count += 1
            shapes = statement_shapes(statement, net, library, base)
            changed.extend((net.plain, layer, rect, False) for layer, rect, _ in shapes)
            on_pin = any(layer == pin_layer and overlaps(rect, pin_rect)
                         for layer, rect, _ in shapes for pin_layer, pin_rect in cut_shapes)
            if not on_pin and not arguments.trim:
                problems.append("net %s lost %s, which is not on a pin that left it" % (net.plain, text))
            elif not on_pin and any(layer not in NEW_LAYERS for layer, _, _ in shapes):
                problems.append("net %s lost %s, above Metal3" % (net.plain, text))
    for net in eco.nets:
        original = base.net(net.plain)
        held = set() if original is None else {" ".join(s) for s in normalized(original, library, base)}
        for statement in normalized(net, library, eco):
            if " ".join(statement) in held:
                continue
            added_count += 1
            shapes = statement_shapes(statement, net, library, eco)
            changed.extend((net.plain, layer, rect, True) for layer, rect, _ in shapes)
            layers = {layer for layer, _, _ in shapes}
            if net.plain not in touched:
                problems.append("net %s gained %s" % (net.plain, " ".join(statement)))
            elif not layers <= set(NEW_LAYERS):
                problems.append("net %s gained %s on %s" % (net.plain, " ".join(statement), ", ".join(sorted(layers))))
    report("held", problems, "%d statements removed, %d added" % (removed_count, added_count))

    # shorts and narrow spaces that the change made on Metal1 to Metal3
    problems, windows = spacing_faults(base, eco, library, touched, changed)
    report("spacing", problems, "%d shapes added or removed" % windows)

    # every touched net one piece joining all its pins
    problems = []
    for name in sorted(touched):
        net = eco.net(name)
        if net is None:
            continue
        for problem in check_net(net, eco, library):
            problems.append("net %s: %s" % (name, problem))
    report("connected", problems, "%d nets" % len(touched))

    passed = sum(results)
    print("%d passed, %d failed  (%.1f s)" % (passed, len(results) - passed, time.time() - start))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
