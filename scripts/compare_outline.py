#!/usr/bin/env python3
"""Compare the block's outline, pins and macros with a released reference.

The chip floorplan holds the block by its outline, its pins (edge, layer, order and place) and
its macros, so a new layout must keep them all. This reads the hand-off LEF (SIZE and every
pin's port shapes, supplies included) and the final DEF's macro placements, and compares them
with the reference LEF and the reference macro list. Exit 0 only if all are equal.

--write-macros writes the macro list of a DEF, to make a reference from a released layout.
--bad moves one signal pin by one routing track in the new LEF before the comparison, to show
that the check fails on a moved pin.
--added-scope names a generate scope that the RTL has put around the macros since the reference
was released. Each new macro is matched with the reference's macro of its name read without that
scope, so every macro must still stand at the place of the same instance and not only of the
same master.
"""
import argparse
import json
import re
import sys
from pathlib import Path

RELEASE_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
TRACK_UM = 0.48


def parse_lef(path):
    """SIZE and, for every pin, its direction, use and sorted (layer, rect) port shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and words[0] == "END" and in_port:
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            numbers = [round(float(word), 3) for word in words[1:5]]
            pins[pin]["shapes"].append((layer, tuple(numbers)))
        elif pin is not None and in_port and words[0] not in ("END", "CLASS"):
            raise SystemExit(f"compare_outline: unread line in pin {pin} of {path}: {line.strip()}")
    if size is None or not pins:
        raise SystemExit(f"compare_outline: no SIZE or no PIN in {path}")
    return size, pins


def parse_macros(def_path, masters):
    """Instances of the masters in the DEF: name -> [master, x, y, orientation]."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"compare_outline: no COMPONENTS in {def_path}")
    macros = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise SystemExit(f"compare_outline: macro {words[1]} has no placement")
        name = words[1].replace("\\", "")
        macros[name] = [words[2], int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)]
    return macros


def without_scope(macros, scope):
    """The macros by name with the generate scope left out, and the names that it made equal."""
    renamed = {}
    clashes = []
    for name, place in macros.items():
        released = ".".join(part for part in name.split(".") if part != scope)
        if released in renamed:
            clashes.append(released)
        renamed[released] = place
    return renamed, clashes


def move_one_pin(pins):
    """The first signal pin in name order, one track along its edge."""
    name = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL")[0]
    pins[name]["shapes"] = [(layer, (x0 + TRACK_UM, y0, x1 + TRACK_UM, y1))
                            for layer, (x0, y0, x1, y1) in pins[name]["shapes"]]
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", type=Path, help="the new layout's hand-off LEF")
    parser.add_argument("--def", dest="layout", type=Path, help="the new layout's final DEF")
    parser.add_argument("--reference-lef", type=Path)
    parser.add_argument("--reference-macros", type=Path)
    parser.add_argument("--write-macros", type=Path, help="write the DEF's macro list here and stop")
    parser.add_argument("--bad", action="store_true", help="move one pin of the new LEF by one track first")
    parser.add_argument("--added-scope", help="generate scope around the macros that the reference lacks")
    parser.add_argument("--masters", nargs="+",
                        help="macro masters of the new layout (default: the reference's, release 1.0's with --write-macros)")
    args = parser.parse_args()

    if args.write_macros:
        macros = parse_macros(args.layout, set(args.masters or RELEASE_MASTERS))
        args.write_macros.write_text(json.dumps(macros, indent=1, sort_keys=True) + "\n")
        print(f"{len(macros)} macros written to {args.write_macros}")
        return 0

    for needed in ("lef", "layout", "reference_lef", "reference_macros"):
        if getattr(args, needed) is None or not getattr(args, needed).is_file():
            print(f"CHECK files FAIL: {needed.replace('_', '-')} missing")
            print("OUTLINE FAIL")
            return 1

    size, pins = parse_lef(args.lef)
    reference_size, reference_pins = parse_lef(args.reference_lef)
    if args.bad:
        print(f"bad input: pin {move_one_pin(pins)} moved by {TRACK_UM} um")
    failed = []

    def check(name, ok, detail):
        print(f"CHECK {name:<8} {'PASS' if ok else 'FAIL'}  {detail}")
        if not ok:
            failed.append(name)

    check("outline", size == reference_size, f"{size[0]} x {size[1]} um against {reference_size[0]} x {reference_size[1]}")
    missing = sorted(set(reference_pins) - set(pins))
    added = sorted(set(pins) - set(reference_pins))
    changed = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    check("pins", not (missing or added or changed),
          f"{len(pins)} pins, {shapes} port shapes equal in layer, place, direction and use" if not (missing or added or changed)
          else f"missing {missing[:3]}, added {added[:3]}, changed {len(changed)}: {changed[:5]}")
    reference_macros = json.loads(args.reference_macros.read_text())
    masters = set(args.masters or (place[0] for place in reference_macros.values()))
    macros = parse_macros(args.layout, masters)
    clashes = []
    if args.added_scope:
        macros, clashes = without_scope(macros, args.added_scope)
    moved = sorted(name for name in set(macros) | set(reference_macros) if macros.get(name) != reference_macros.get(name))
    read = f", names read without {args.added_scope}" if args.added_scope else ""
    check("macros", not moved and not clashes and len(macros) == len(reference_macros),
          f"{len(macros)} macros at the same place and orientation{read}" if not (moved or clashes)
          else f"differ: {moved[:4]}" + (f", names made equal: {clashes[:2]}" if clashes else ""))
    print("OUTLINE " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
