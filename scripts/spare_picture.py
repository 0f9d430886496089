#!/usr/bin/env python3
"""Draw a placed or routed DEF with its spare clusters marked, as a PNG."""
import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

DIE, MACRO, CELL, SPARE, CENTRE, USED = range(1, 7)
# fill, frame and dither (0 solid, 1 hollow) of each layer
STYLE = {
    DIE: (0x808080, 0x808080, 1),
    MACRO: (0x4060e0, 0x4060e0, 1),
    CELL: (0x505050, 0x505050, 0),
    SPARE: (0xff2020, 0xff2020, 0),
    CENTRE: (0xffff00, 0xffff00, 1),
    USED: (0x00ff60, 0x00ff60, 0),
}


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                found[name] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", help="an ECO's change list, whose spares are marked in green")
    args = parser.parse_args()

    text = open(args.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    masters = sizes(args.lef)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")
    layers = {number: layout.layer(number, 0) for number in STYLE}
    top.shapes(layers[DIE]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                             db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 2.0))
    used = set()
    if args.used:
        with open(args.used) as handle:
            changes = json.load(handle)
        cells = {cell["inst"] for cell in changes.get("cells", [])}
        renamed = {entry["inst"]: entry["name"] for entry in changes.get("rename", []) if entry["inst"] in cells}
        used = {renamed.get(inst, inst) for inst in cells}
    used_points = []
    clusters = {}
    pattern = r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        if master not in masters or re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height)
        spare = re.match(r"spare_(c\d+)_", name)
        if name.replace("\\", "") in used:
            used_points.append(box.center())
        if spare:
            clusters.setdefault(spare.group(1), []).append(box.center())
            kind = SPARE
        else:
            kind = MACRO if masters[master][0] > 50 else CELL
        top.shapes(layers[kind]).insert(box)

    # each cluster's centre, as a larger mark that the picture keeps at any scale
    mark = (die[2] - die[0]) / 150
    for points in clusters.values():
        cx = sum(p.x for p in points) / len(points)
        cy = sum(p.y for p in points) / len(points)
        top.shapes(layers[CENTRE]).insert(db.DBox(cx - mark, cy - mark, cx + mark, cy + mark))

    for point in used_points:
        top.shapes(layers[USED]).insert(db.DBox(point.x - 1.5 * mark, point.y - 1.5 * mark,
                                                point.x + 1.5 * mark, point.y + 1.5 * mark))
    if args.used and len(used_points) != len(used):
        raise SystemExit(f"{len(used_points)} of the {len(used)} used spares found in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, (fill, frame, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(10, 10))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(clusters)} clusters marked, {len(used_points)} used spares")


if __name__ == "__main__":
    main()
