#!/usr/bin/env python3
"""Port slack of the final netlist under the hand-off SDCs against that under the project SDCs."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

GROUPS = {
    "smp": "smp_*",
    "desc": "desc_*",
    "out": "out_*",
    "apb": "apb_p*",
    "scan": "scan_*",
}
TCL = Path(__file__).resolve().parent.parent / "flow" / "check_views.tcl"
LINE = re.compile(r"^PORT_SLACK (clock|bound) (\w+) (input|output) (setup|hold) (\S+)$")


def groups_argument():
    return " ".join(f"{name} {{{pattern}}}" for name, pattern in GROUPS.items())


def port_slack(timer, log, environment, timeout):
    """Run flow/check_views.tcl; {(kind, group, direction, check): slack or None}, or an error text."""
    env = dict(os.environ, CHECK_GROUPS=groups_argument(), **environment)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(timer) + [str(TCL)], stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s (log {log})"
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "PORT_SLACK_END" not in text:
        return f"exit {result.returncode}, no complete report (log {log})"
    figures = {}
    for line in text.splitlines():
        if line.startswith("PORT_SLACK") and line != "PORT_SLACK_END":
            match = LINE.match(line)
            if not match:
                return f"unparsed line '{line}' (log {log})"
            *key, value = match.groups()
            figures[tuple(key)] = None if value == "none" else float(value)
    if not figures:
        return f"no port group reported (log {log})"
    return figures


def shift_budget(source, target):
    """Copy an SDC with its first input budget (max) one period of its clock later."""
    text = source.read_text()
    periods = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M))
    match = re.search(r"^set_input_delay -clock (\S+) -max ([-\d.]+) ", text, re.M)
    if not match or match.group(1) not in periods:
        raise ValueError(f"{source}: no set_input_delay -max with a clock of known period")
    value = float(match.group(2)) + float(periods[match.group(1)])
    target.write_text(text[:match.start(2)] + f"{value:.4f}" + text[match.end(2):])
    return match.group(0).strip()


def order(key):
    """Clock-timed paths first, then by port group in the order of GROUPS."""
    return (key[0] != "clock", list(GROUPS).index(key[1]), key[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--mode", nargs="+", required=True, help="NAME:PROJECT_SDC")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--bad", action="store_true", help="time a copy of each hand-off SDC with a budget one period late")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    modes = dict(entry.split(":", 1) for entry in args.mode)
    corners = {corner: files for corner, files in args.libs}

    runs = {}
    missing = []
    for mode, project_sdc in modes.items():
        for corner, libs in corners.items():
            spef = args.views / f"{args.design}_{corner}.spef"
            handoff_sdc = args.views / f"{args.design}_{mode}_{corner}.sdc"
            for path in (Path(project_sdc), spef, handoff_sdc, args.netlist):
                if not path.is_file():
                    missing.append(str(path))
            base = {"CHECK_LIBS": libs, "CHECK_NETLISTS": str(args.netlist), "CHECK_TOP": args.design,
                    "CHECK_SPEF": str(spef)}
            if args.bad and handoff_sdc.is_file():
                late = args.work / f"late_budget_{mode}_{corner}.sdc"
                print(f"bad input: {shift_budget(handoff_sdc, late)} one period later in {late}")
                handoff_sdc = late
            runs[(mode, corner, "project")] = dict(base, CHECK_SDC=project_sdc)
            runs[(mode, corner, "handoff")] = dict(base, CHECK_SDC=str(handoff_sdc))
    if missing:
        print("FAIL: missing " + ", ".join(sorted(set(missing))))
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(port_slack, args.timer, args.work / f"{'_'.join(key)}.log", environment,
                                    args.timeout)
                   for key, environment in runs.items()}
        for key, future in futures.items():
            results[key] = future.result()

    errors = [f"{' '.join(key)}: {result}" for key, result in results.items() if isinstance(result, str)]
    if errors:
        print("\n".join(f"FAIL: {error}" for error in errors))
        return 1

    tolerance = args.tolerance_ps / 1000
    failures = 0
    compared = 0
    figures = {}
    print(f"{'mode':<11} {'corner':<6} {'paths':<6} {'group':<6} {'ports':<7} {'check':<6} {'project':>10} "
          f"{'hand-off':>10} {'diff ps':>8}")
    for mode in modes:
        for corner in corners:
            project = results[(mode, corner, "project")]
            handoff = results[(mode, corner, "handoff")]
            for key in sorted(set(project) | set(handoff), key=order):
                ours, theirs = project.get(key, "absent"), handoff.get(key, "absent")
                figures.setdefault(mode, {}).setdefault(corner, {})["/".join(key)] = ours
                if ours is None and theirs is None:
                    verdict, difference = "no path", ""
                elif isinstance(ours, float) and isinstance(theirs, float):
                    compared += 1
                    difference = f"{(theirs - ours) * 1000:8.2f}"
                    verdict = "ok" if abs(theirs - ours) <= tolerance else "FAIL"
                else:
                    difference, verdict = "", "FAIL"
                failures += verdict == "FAIL"
                shown = [f"{value:10.4f}" if isinstance(value, float) else f"{str(value):>10}" for value in (ours, theirs)]
                print(f"{mode:<11} {corner:<6} {key[0]:<6} {key[1]:<6} {key[2]:<7} {key[3]:<6} {shown[0]} {shown[1]} "
                      f"{difference:>8}  {verdict}")

    (args.work / "figures.json").write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    if not compared:
        print("FAIL: no port group had a timed path")
        return 1
    print(f"{compared} figures compared, {failures} beyond {args.tolerance_ps} ps")
    print("PORT SLACK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
