#!/usr/bin/env python3
"""Writes the cases of scripts/eco/gds_compare.py: a base, a change on Metal2 and Metal3 alone
(good), and one that also adds a Metal4 wire with its Via3 (bad)."""

import os
import sys

import klayout.db as db

METAL1, METAL2, METAL3, VIA3, METAL4 = (8, 0), (10, 0), (30, 0), (49, 0), (50, 0)


def layout(extra):
    result = db.Layout()
    result.dbu = 0.001
    top = result.create_cell("eco_small")
    cell = result.create_cell("cell_a")
    cell.shapes(result.layer(*METAL1)).insert(db.Box(0, 0, 1440, 160))
    for x in (0, 5000, 10000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    top.shapes(result.layer(*METAL2)).insert(db.Box(300, 0, 500, 4000))
    top.shapes(result.layer(*METAL3)).insert(db.Box(300, 3900, 9000, 4100))
    for layer, box in extra:
        top.shapes(result.layer(*layer)).insert(box)
    return result


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    new_piece = [(METAL2, db.Box(10300, 0, 10500, 4000)), (METAL3, db.Box(8800, 3900, 10500, 4100))]
    upper = [(VIA3, db.Box(5005, 3905, 5195, 4095)), (METAL4, db.Box(5000, 3900, 5200, 9000))]
    layout([]).write(os.path.join(folder, "base.gds"))
    layout(new_piece).write(os.path.join(folder, "good.gds"))
    layout(new_piece + upper).write(os.path.join(folder, "bad.gds"))


if __name__ == "__main__":
    main()
