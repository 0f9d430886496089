#!/usr/bin/env python3
"""Per-layer XOR of a layout against its base GDS; fails on a change outside the allowed layers."""

import argparse
import sys
import time

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                key = (int(words[2]), int(words[3]))
                name = words[0] if words[0] != "NAME" else words[1].replace("/PIN", "") + ".label"
                names.setdefault(key, name)
    return names


def instance_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))


def instances(cell):
    counts = {}
    for instance in cell.each_inst():
        key = instance_key(instance)
        counts[key] = counts.get(key, 0) + 1
    return counts


def flat_region(layout, cell, layer, where):
    iterator = db.RecursiveShapeIterator(layout, cell, layer, where, True)
    return db.Region(iterator) & where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base GDS")
    parser.add_argument("--eco", required=True, help="GDS to compare")
    parser.add_argument("--map", required=True, help="the flow's layer map, for layer names")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers allowed to change, by map name (every datatype) or as LAYER/DATATYPE")
    parser.add_argument("--top", default=None)
    arguments = parser.parse_args()
    start = time.time()

    names = layer_names(arguments.map)
    base, eco = db.Layout(), db.Layout()
    try:
        base.read(arguments.base)
        eco.read(arguments.eco)
    except RuntimeError as error:
        print("ERROR %s" % error)
        return 1
    base_top = base.cell(arguments.top) if arguments.top else base.top_cell()
    eco_top = eco.cell(arguments.top) if arguments.top else eco.top_cell()
    if base_top is None or eco_top is None or base_top.name != eco_top.name:
        print("ERROR top cells differ or are missing")
        return 1
    if abs(base.dbu - eco.dbu) > 1e-12:
        print("ERROR database units differ: %g and %g" % (base.dbu, eco.dbu))
        return 1

    def label(key):
        return "%d/%d %s" % (key[0], key[1], names.get(key, "?"))

    layers = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    indexes = {key: (base.find_layer(db.LayerInfo(*key)), eco.find_layer(db.LayerInfo(*key))) for key in layers}

    # child cells: a changed library cell or via cell shows on its own
    changed = {}
    problems = []
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index():
            continue
        other = eco.cell(cell.name)
        if other is None:
            if base_top.is_parent_of(cell.cell_index()) or any(True for _ in cell.each_parent_cell()):
                problems.append("cell %s missing" % cell.name)
            continue
        for key, (first, second) in indexes.items():
            a = db.Region(cell.shapes(first)) if first is not None else db.Region()
            b = db.Region(other.shapes(second)) if second is not None else db.Region()
            if not (a ^ b).is_empty():
                problems.append("cell %s differs on %s" % (cell.name, label(key)))
                changed.setdefault(key, 0)
    for cell in eco.each_cell():
        if base.cell(cell.name) is None:
            problems.append("cell %s added" % cell.name)

    # the top: placed cells and vias that differ, and its own shapes
    base_instances, eco_instances = instances(base_top), instances(eco_top)
    removed = {key: count - eco_instances.get(key, 0) for key, count in base_instances.items()
               if count > eco_instances.get(key, 0)}
    added = {key: count - base_instances.get(key, 0) for key, count in eco_instances.items()
             if count > base_instances.get(key, 0)}

    def differing(top, keys):
        found = []
        left = dict(keys)
        for instance in top.each_inst():
            key = instance_key(instance)
            if left.get(key, 0) > 0:
                left[key] -= 1
                found.append((instance.cell, instance.cell_inst.trans))
        return found

    def instance_shapes(layout, placed, layer):
        region = db.Region()
        if layer is None:
            return region
        for cell, trans in placed:
            region += db.Region(db.RecursiveShapeIterator(layout, cell, layer)).transformed(trans)
        return region

    removed_placed = differing(base_top, removed)
    added_placed = differing(eco_top, added)

    for key, (first, second) in sorted(indexes.items()):
        local_base = db.Region(base_top.shapes(first)) if first is not None else db.Region()
        local_eco = db.Region(eco_top.shapes(second)) if second is not None else db.Region()
        candidate = (local_base ^ local_eco)
        candidate += instance_shapes(base, removed_placed, first)
        candidate += instance_shapes(eco, added_placed, second)
        if candidate.is_empty() and key not in changed:
            continue
        # exact XOR of the full content, clipped to where the two can differ
        where = candidate.sized(10).merged()
        a = flat_region(base, base_top, first, where) if first is not None else db.Region()
        b = flat_region(eco, eco_top, second, where) if second is not None else db.Region()
        difference = a ^ b
        if difference.is_empty() and key not in changed:
            continue
        changed[key] = changed.get(key, 0) + difference.area()

    allowed = set()
    for entry in arguments.allow:
        if "/" in entry:
            number, datatype = entry.split("/")
            allowed.add((int(number), int(datatype)))
        else:
            matches = [key for key, name in names.items() if name == entry]
            if not matches:
                print("ERROR layer %s is not in the map" % entry)
                return 1
            allowed.update(matches)

    print("instances: %d removed, %d added in the top cell" % (sum(removed.values()), sum(added.values())))
    failed = bool(problems)
    for problem in problems:
        print("CELL %s" % problem)
    for key in sorted(changed):
        area = changed[key] * base.dbu * base.dbu
        verdict = "allowed" if key in allowed else "NOT ALLOWED"
        failed |= key not in allowed
        print("LAYER %-22s changed %12.4f um2  %s" % (label(key), area, verdict))
    if not changed:
        print("no layer changed")
    print("GDS COMPARE %s  (%.1f s)" % ("FAIL" if failed else "PASS", time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
