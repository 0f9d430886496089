#!/usr/bin/env python3
"""The spare list of a patched layout: the base's list without the spares that the change list uses."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the base's spare list")
    parser.add_argument("--changes", required=True, help="the change list as routed")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.spares) as handle:
        spares = json.load(handle)
    with open(arguments.changes) as handle:
        changes = json.load(handle)
    used = {cell["inst"] for cell in changes.get("cells", [])}
    # spare antenna diodes joined to a net by the router's mending
    used |= {entry["inst"] for entry in changes.get("connect", []) if entry.get("pin") == "A"
             and any(spare["inst"] == entry["inst"] and spare["kind"] == "antennanp"
                     for cluster in spares["clusters"] for spare in cluster["spares"])}
    known = {spare["inst"] for cluster in spares["clusters"] for spare in cluster["spares"]}
    unknown = sorted(used - known)
    if unknown:
        print(f"spares_left: used cells not in the spare list: {', '.join(unknown)}", file=sys.stderr)
        return 1
    removed = 0
    for cluster in spares["clusters"]:
        kept = [spare for spare in cluster["spares"] if spare["inst"] not in used]
        removed += len(cluster["spares"]) - len(kept)
        cluster["spares"] = kept
    with open(arguments.output, "w") as handle:
        json.dump(spares, handle, indent=1)
        handle.write("\n")
    print(f"spares_left: {removed} used spares left out, {len(known) - removed} remain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
