#!/usr/bin/env python3
"""Print the RTL file list: design.json's, else every rtl/*.sv with packages first."""
import glob
import json
import os
import sys


def from_design():
    if not os.path.isfile("design.json"):
        return None
    with open("design.json") as handle:
        design = json.load(handle)
    for keys in (("files", "rtl"), ("rtl",), ("rtl", "files"), ("sources",)):
        value = design
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if isinstance(value, list) and value:
            return value
    return None


files = from_design()
if files is None:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
if not files:
    sys.exit("rtl_files: no RTL found")
print(" ".join(files))
