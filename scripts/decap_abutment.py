#!/usr/bin/env python3
"""Rule M1.b between the decap cells and each kit cell that they can abut."""
import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELL_GDS = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
DECK = os.path.join(KIT, "libs.tech", "klayout", "tech", "drc", "run_drc.py")
METAL1 = (8, 0)
BOUNDARY = (189, 4)
M1_B_UM = 0.18
FLIPS = {"N": db.Trans.R0, "FN": db.Trans.M90}
PITCH_X_UM = 40.0
PITCH_Y_UM = 10.0
COLUMNS = 8
TOP = "decap_pairs"


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) == 4:
                fields.append("0")
            try:
                float(fields[4])
            except (IndexError, ValueError):
                fields = []
            if len(fields) != 5 or fields[1] not in FLIPS or fields[3] not in FLIPS:
                sys.exit(f"{path}:{number}: expected 'LEFT N|FN RIGHT N|FN [GAP_UM]', got '{line}'")
            pairs.append(tuple(fields))
    return pairs


# The decap on the left in all four flips also covers it on the right, by mirror symmetry.
def all_pairs(layout, decaps):
    names = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("sg13g2_"))
    return [(decap, left_flip, name, right_flip, "0")
            for decap in decaps for name in names for left_flip in FLIPS for right_flip in FLIPS]


def place(layout, row, name, flip, x):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{name}: not in {CELL_GDS}")
    box = db.Region(cell.begin_shapes_rec(layout.layer(*BOUNDARY))).bbox()
    if box.empty():
        sys.exit(f"{name}: no cell boundary on layer {BOUNDARY}")
    origin = x - box.left if flip == "N" else x + box.right
    row.insert(db.CellInstArray(cell.cell_index(), db.Trans(FLIPS[flip], origin, 0)))
    return box.width()


def build(pairs):
    layout = db.Layout()
    layout.read(CELL_GDS)
    top = layout.create_cell(TOP)
    pitch_x = int(PITCH_X_UM / layout.dbu)
    pitch_y = int(PITCH_Y_UM / layout.dbu)
    sites = []
    for index, (left, left_flip, right, right_flip, gap) in enumerate(pairs):
        x = (index % COLUMNS) * pitch_x
        y = (index // COLUMNS) * pitch_y
        row = layout.create_cell(f"pair_{index}")
        width = place(layout, row, left, left_flip, 0)
        place(layout, row, right, right_flip, width + int(round(float(gap) / layout.dbu)))
        top.insert(db.CellInstArray(row.cell_index(), db.Trans(x, y)))
        sites.append(db.Box(x - pitch_x // 4, y - pitch_y // 4, x + pitch_x * 3 // 4, y + pitch_y * 3 // 4))
    return layout, top, sites


def site_of(sites, point):
    for index, site in enumerate(sites):
        if site.contains(point):
            return index
    return None


# same measure as the kit's deck: metal1_drw.space(M1_b, euclidian)
def own_markers(layout, top, sites):
    metal1 = db.Region(top.begin_shapes_rec(layout.layer(*METAL1)))
    found = {}
    for pair in metal1.space_check(int(round(M1_B_UM / layout.dbu)), False, db.Metrics.Euclidian).each():
        found.setdefault(site_of(sites, pair.bbox().center()), []).append(round(pair.distance() * layout.dbu, 3))
    return found


def deck_markers(layout, gds, folder, sites):
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, DECK, f"--path={gds}", f"--topcell={TOP}", "--table=metal1", "--run_mode=flat",
               f"--run_dir={folder}"]
    with open(os.path.join(folder, "deck.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    reports = glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"the kit's deck left {len(reports)} reports in {folder}, not one; see {folder}/deck.log")
    root = ET.parse(reports[0]).getroot()
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    if "M1.b" not in rules:
        sys.exit(f"the kit's deck did not run M1.b; see {folder}/deck.log")
    found = {}
    for item in root.iterfind("items/item"):
        if item.findtext("category", "").strip("'\"") != "M1.b":
            continue
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
        if not points:
            sys.exit(f"{reports[0]}: an M1.b marker without coordinates: {text}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        found.setdefault(site_of(sites, db.Point(int(round(x / layout.dbu)), int(round(y / layout.dbu)))), []).append(text)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", help="pairs, a line each: LEFT N|FN RIGHT N|FN [GAP_UM]; "
                        "default each decap left of every kit cell, in all four flips")
    parser.add_argument("--decaps", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--gds", required=True, help="the pairs are written here")
    parser.add_argument("--deck", help="run the kit's Metal1 rules on the GDS in this folder as well")
    parser.add_argument("--expect", required=True, help="the pairs expected to break M1.b; any other outcome fails")
    args = parser.parse_args()

    if args.pairs:
        pairs = read_pairs(args.pairs)
    else:
        kit = db.Layout()
        kit.read(CELL_GDS)
        pairs = all_pairs(kit, args.decaps)
    layout, top, sites = build(pairs)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.gds, options)

    results = {"own": own_markers(layout, top, sites)}
    if args.deck:
        results["deck"] = deck_markers(layout, args.gds, args.deck, sites)

    wanted = {" ".join(pair) for pair in read_pairs(args.expect)}
    failed = False
    for source, found in results.items():
        if None in found:
            print(f"{source}: {len(found[None])} M1.b markers outside every pair")
            failed = True
        broken = {" ".join(pairs[index]) for index in found if index is not None}
        print(f"{source}: {len(pairs)} pairs, {len(broken)} break M1.b")
        for index in sorted(index for index in found if index is not None):
            detail = (f"space {' '.join(f'{space:.3f}' for space in sorted(set(found[index])))} um"
                      if source == "own" else f"{len(found[index])} markers")
            print(f"  {' '.join(pairs[index])}  {detail}")
        for pair in sorted(wanted - broken):
            print(f"{source}: expected to break M1.b, but clean: {pair}")
        for pair in sorted(broken - wanted):
            print(f"{source}: breaks M1.b: {pair}")
        failed |= broken != wanted
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
