#!/usr/bin/env python3
"""Check an ECO DEF against its base: placement, held wiring and the connectivity of every net the change touched."""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_edit import (ROUTE_LAYERS, Design, EcoError, escaped, load_library, normalized, overlaps, pin_shapes,  # noqa: E402
                      plain, statement_shapes)

NEW_LAYERS = ROUTE_LAYERS + ("Via1", "Via2")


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
            layers = {layer for layer, _, _ in statement_shapes(statement, net, library, eco)}
            if net.plain not in touched:
                problems.append("net %s gained %s" % (net.plain, " ".join(statement)))
            elif not layers <= set(NEW_LAYERS):
                problems.append("net %s gained %s on %s" % (net.plain, " ".join(statement), ", ".join(sorted(layers))))
    report("held", problems, "%d statements removed, %d added" % (removed_count, added_count))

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
