#!/usr/bin/env python3
"""Summarize a path list from report_paths.tcl: totals, worst paths, and where they cluster."""
import re
import sys
from collections import Counter, defaultdict


def unit(name):
    """The RTL unit of an instance or pin name: its first one or two levels."""
    plain = name.replace("\\", "")
    parts = re.split(r"\.(?![^\[]*\])", plain.split("/")[0])
    if len(parts) > 2 and parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(port)"


def bus(name):
    """A pin name without bit indexes, cell tags and pin, as in u_acs.metric[*]."""
    plain = name.replace("\\", "").split("/")[0]
    plain = re.sub(r"\$_\w+$", "", plain)
    return re.sub(r"\[\d+\](?=$|\.)", "[*]", plain) if "." in plain else plain.split("[")[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: triage.py PATHS")
    header = {}
    paths = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("#"):
                fields = line[1:].split()
                for key, value in zip(fields[::2], fields[1::2]):
                    header[key] = value
                continue
            slack, group, depth, start, end = line.split()
            paths.append((float(slack), group, int(depth), start, end))
    if not paths:
        sys.exit("triage: no paths in the report")
    for key in ("worst_slack", "tns", "worst_hold"):
        if key not in header:
            sys.exit(f"triage: the report has no {key}")

    print(f"setup WNS {header['worst_slack']} ns, TNS {header['tns']} ns, hold WNS {header['worst_hold']} ns")
    print()
    print(f"{'slack':>7} {'clock':8} {'depth':>5}  start -> end")
    for slack, group, depth, start, end in paths[:20]:
        print(f"{slack:7.3f} {group:8} {depth:5d}  {start.replace(chr(92), '')} -> {end.replace(chr(92), '')}")

    print()
    print("worst path of each start and end bus")
    seen = set()
    for slack, group, depth, start, end in paths:
        key = (bus(start), bus(end))
        if key in seen:
            continue
        seen.add(key)
        print(f"{slack:7.3f} {group:8} {depth:5d}  {key[0]} -> {key[1]}")
        if len(seen) == 25:
            break

    failing = [p for p in paths if p[0] < 0]
    print()
    print(f"{len(failing)} of the {len(paths)} listed endpoints fail")
    pairs = Counter((unit(p[3]), unit(p[4])) for p in paths[:100])
    depth = defaultdict(list)
    for p in paths[:100]:
        depth[(unit(p[3]), unit(p[4]))].append(p[2])
    print()
    print("worst 100 endpoints by unit")
    for (source, sink), count in pairs.most_common(12):
        levels = depth[(source, sink)]
        print(f"{count:5d}  {source} -> {sink}  (depth {min(levels)} to {max(levels)})")


if __name__ == "__main__":
    main()
