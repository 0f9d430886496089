#!/usr/bin/env python3
"""Hold in scan shift on every scan input that an ECO moved: a miss names the flop for a spare delay cell."""
import argparse
import json
import re
import sys

PIN_LINE = re.compile(r"^\s+(\S+)/(SCD)\s+(\S+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the ECO's timing report of scan shift at the fast corner")
    parser.add_argument("--changes", required=True, help="the change list, whose stitching names the hops")
    arguments = parser.parse_args()
    with open(arguments.changes) as handle:
        changes = json.load(handle)
    hops = changes.get("stitch", [])
    with open(arguments.timing) as handle:
        text = handle.read()
    if "moved pins: worst path into the pin" not in text:
        print(f"hop_hold: {arguments.timing} has no moved-pin section")
        return 1
    slack = {}
    for line in text.splitlines():
        match = PIN_LINE.match(line)
        if match:
            slack[match.group(1)] = match.group(4)
    failed = 0
    for hop in hops:
        for flop in (hop["name"], hop["after"]):
            value = slack.get(flop)
            if value is None:
                print(f"HOP {flop}/SCD  no line in the report  FAIL")
                failed += 1
                continue
            try:
                hold = float(value)
            except ValueError:
                print(f"HOP {flop}/SCD  hold {value}  FAIL")
                failed += 1
                continue
            verdict = "PASS" if hold >= 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"HOP {flop}/SCD  hold {hold:.3f} ns  chain {hop['chain']}  {verdict}")
            if hold < 0:
                print(f"  mend: ECO_SCAN_DELAY={flop.split('$')[0]}")
    print(f"scan hops: {len(hops)}, {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
