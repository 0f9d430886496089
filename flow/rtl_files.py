#!/usr/bin/env python3
"""Print the RTL file list: the design description's (design.json unless named), else every
rtl/*.sv with packages first."""
import glob
import json
import os
import sys


def from_design(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        design = json.load(handle)
    for keys in (("files",), ("files", "rtl"), ("rtl",), ("rtl", "files"), ("sources",)):
        value = design
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if isinstance(value, list) and value:
            return value
    return None


files = from_design(sys.argv[1] if len(sys.argv) > 1 else "design.json")
if files is None:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
if not files:
    sys.exit("rtl_files: no RTL found")
print(" ".join(files))
