#!/usr/bin/env python3
"""Count the cells of a netlist: all, standard cells, and logic cells (no buffers or ties)."""
import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))

masters = Counter(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(args.netlist).read(), re.M))
for keyword in ("module", "input", "output", "wire", "inout", "assign"):
    masters.pop(keyword, None)
unknown = sorted(m for m in masters if m not in sizes)
if unknown:
    raise SystemExit(f"cell_count: no LEF for {', '.join(unknown)}")

standard = {m: n for m, n in masters.items() if sizes[m][1] == "CORE"}
macros = sum(n for m, n in masters.items() if sizes[m][1] == "BLOCK")
buffers = sum(n for m, n in standard.items() if re.match(r"sg13g2_buf_", m))
ties = sum(n for m, n in standard.items() if m in ("sg13g2_tiehi", "sg13g2_tielo"))
flops = sum(n for m, n in standard.items() if re.match(r"sg13g2_s?df", m))
gates = sum(n for m, n in standard.items() if m == "sg13g2_slgcp_1")
area = sum(n * sizes[m][0] for m, n in standard.items())
print(f"all cells {sum(masters.values())}")
print(f"standard cells {sum(standard.values())}")
print(f"logic cells (no buffers or ties) {sum(standard.values()) - buffers - ties}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"flip-flops {flops}")
print(f"clock gates {gates}")
print(f"macros {macros}")
print(f"standard-cell area um2 {area:.0f}")
