#!/usr/bin/env python3
"""Physical half of a metal-only change: patch, route the new pieces, splice, check, stream, compare and time."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ALLOWED_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]


class StepError(Exception):
    pass


class Run:
    def __init__(self, work):
        self.work = work
        self.logs = os.path.join(work, "logs")
        os.makedirs(self.logs, exist_ok=True)
        self.steps = []

    def step(self, name, command, env=None, allow_fail=False):
        log = os.path.join(self.logs, name + ".log")
        start = time.time()
        with open(log, "w") as handle:
            handle.write("# %s\n" % " ".join(shlex.quote(part) for part in command))
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, **(env or {})))
        seconds = time.time() - start
        self.steps.append((name, result.returncode, seconds))
        print("%-24s exit %d  %6.1f s  %s" % (name, result.returncode, seconds, os.path.relpath(log, ROOT)), flush=True)
        if result.returncode and not allow_fail:
            raise StepError("%s failed, see %s" % (name, log))
        with open(log) as handle:
            return result.returncode, handle.read()


# a repeat of the route for each held-net join moved and each antenna diode added
ROUTE_ATTEMPTS = 6

def nearest_antennas(changes, spares_path, design_path, nets):
    """A spare antenna diode for each net, the nearest free one to the net's new pins."""
    sys.path.insert(0, HERE)
    from def_edit import Design
    with open(spares_path) as handle:
        spares = json.load(handle)
    design = Design(design_path)
    used = {entry["inst"] for entry in changes.get("connect", [])}
    free = [spare["inst"] for cluster in spares["clusters"] for spare in cluster["spares"]
            if spare["kind"] == "antennanp" and spare["inst"] not in used]
    picks = {}
    for net in nets:
        anchors = [design.components[entry["inst"]]["origin"] for entry in changes["connect"]
                   if entry.get("net") == net and entry["inst"] in design.components]
        if not anchors or not free:
            return None
        best = min(free, key=lambda inst: min(abs(design.components[inst]["origin"][0] - x) +
                                              abs(design.components[inst]["origin"][1] - y) for x, y in anchors))
        free.remove(best)
        picks[net] = best
    return picks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--router", required=True, help="command line that runs an OpenROAD Tcl script")
    parser.add_argument("--extractor", default="openroad -no_init -no_splash -threads 4 -exit",
                        help="command line for the extraction session")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--corners", nargs="+", default=["slow:1.12", "fast:0.88"])
    parser.add_argument("--grades", nargs="+",
                        default=["func:constraints/pirita_demod_func.sdc", "func_140:constraints/pirita_demod_140_func.sdc",
                                 "scan_shift:constraints/pirita_demod_scan.sdc"])
    parser.add_argument("--map", required=True, help="the flow's GDS layer map")
    parser.add_argument("--spares", help="spare list, for antenna diodes")
    parser.add_argument("--trim", action="store_true", help="also take back the wire left ending over a moved pin")
    parser.add_argument("--rebuild-touched", action="store_true",
                        help="route again whole each touched base net that lies on Metal1 to Metal3")
    parser.add_argument("--timing-only", metavar="DEF",
                        help="time this layout alone, with no patched cell, moved pin or tap to report")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    run = Run(work)
    python = sys.executable
    lefs = arguments.lef
    changes_path = arguments.changes
    with open(changes_path) as handle:
        changes = json.load(handle)
    trim = ["--trim"] if arguments.trim else []
    rebuild_touched = ["--rebuild-touched"] if arguments.rebuild_touched else []
    tie_nets = []
    if arguments.spares:
        with open(arguments.spares) as handle:
            tie_nets = [cluster["tielo"]["net"] for cluster in json.load(handle)["clusters"]]
    notes = []
    files = {name: os.path.join(work, name) for name in
             ("patched.def", "scratch.def", "plan.json", "route_nets.txt", "points.txt", "routed.def", "eco.def", "eco.gds")}

    try:
        if arguments.timing_only:
            files["eco.def"] = arguments.timing_only
            with open(files["points.txt"], "w") as handle:
                handle.write("# the layout alone\n")
        else:
            avoid = {}
            avoid_path = os.path.join(work, "avoid.json")
            mended = set()
            for attempt in range(ROUTE_ATTEMPTS):
                with open(avoid_path, "w") as handle:
                    json.dump(avoid, handle, indent=1)
                run.step("prepare", [python, os.path.join(HERE, "def_edit.py"), "prepare", "--def", arguments.base_def,
                                     "--changes", changes_path, "--lef", *lefs, "--patched", files["patched.def"],
                                     "--scratch", files["scratch.def"], "--plan", files["plan.json"],
                                     "--nets", files["route_nets.txt"], "--points", files["points.txt"], *trim,
                                     *rebuild_touched, "--avoid", avoid_path,
                                     "--rebuild", *tie_nets])
                _, log = run.step("route", shlex.split(arguments.router) + [os.path.join(ROOT, "flow", "eco_route.tcl")], env={
                    "ECO_LEFS": " ".join(lefs), "ECO_SCRATCH_DEF": files["scratch.def"], "ECO_NETS": files["route_nets.txt"],
                    "ECO_REPORTS": os.path.join(work, "reports"), "ECO_THREADS": arguments.threads,
                    "ECO_ROUTED_DEF": files["routed.def"]})
                antennas = {name: int(count) for name, count in re.findall(r"^antenna (\S+): (\d+)$", log, re.M)}
                if not re.search(r"^antenna violations on new pieces: \d+$", log, re.M):
                    raise StepError("the routing log has no antenna count")
                failing = [name for name, count in antennas.items() if count]
                if failing:
                    # each net gets one diode; a net still failing with its diode stops the route
                    again = [name for name in failing if name.replace("\\", "") in mended]
                    if again or not arguments.spares:
                        raise StepError("antenna violations on %s, no spare diode %s" %
                                        (", ".join(again or failing), "left" if again else "list given"))
                    picks = nearest_antennas(changes, arguments.spares, arguments.base_def,
                                             [name.replace("\\", "") for name in failing])
                    if not picks:
                        raise StepError("no free spare antenna diode for %s" % ", ".join(failing))
                    changes = dict(changes, connect=changes["connect"] + [
                        {"inst": inst, "pin": "A", "net": net} for net, inst in picks.items()])
                    changes_path = os.path.join(work, "changes_mended.json")
                    with open(changes_path, "w") as handle:
                        json.dump(changes, handle, indent=1)
                    for net, inst in picks.items():
                        notes.append("antenna on %s mended by spare diode %s (change list %s)" % (net, inst, changes_path))
                    mended.update(picks)
                    continue
                # Violations where a new piece joins a held net at a pin hemmed in by held wiring:
                # the next attempt joins that net at another of its pins.
                with open(files["plan.json"]) as handle:
                    plan = json.load(handle)
                held_nets = {name for name, entry in plan["route"].items() if not entry["new"]}
                sys.path.insert(0, HERE)
                from def_edit import plain, read_violations
                marks = 0
                for violation in read_violations(os.path.join(work, "reports", "drc.rpt")):
                    box = violation["box"]
                    point = [(box[0] + box[2]) // 2, (box[1] + box[3]) // 2]
                    for source in violation["sources"]:
                        name = plain(source[4:]) if source.startswith("net:") else None
                        if name in held_nets and point not in avoid.get(name, []):
                            avoid.setdefault(name, []).append(point)
                            marks += 1
                if not marks:
                    break
                notes.append("attempt %d: %d places on held nets passed over next (%s)" %
                             (attempt + 1, marks, ", ".join(sorted(avoid))))
            else:
                raise StepError("the route still had violations after %d attempts" % ROUTE_ATTEMPTS)

            run.step("splice", [python, os.path.join(HERE, "def_edit.py"), "splice", "--patched", files["patched.def"],
                                "--routed", files["routed.def"], "--plan", files["plan.json"], "--lef", *lefs,
                                "--drc", os.path.join(work, "reports", "drc.rpt"), "--output", files["eco.def"]])
            run.step("check", [python, os.path.join(HERE, "route_check.py"), "--base", arguments.base_def,
                               "--eco", files["eco.def"], "--changes", changes_path, "--lef", *lefs, *trim])
            run.step("stream", ["bash", os.path.join(HERE, "gds_stream.sh"), files["eco.def"], files["eco.gds"],
                                os.path.join(work, "stream")])
            run.step("compare", [os.environ.get("PYTHON_EXE", "python3"), os.path.join(HERE, "gds_compare.py"),
                                 "--base", arguments.base_gds, "--eco", files["eco.gds"], "--map", arguments.map,
                                 "--allow", *ALLOWED_LAYERS])

        # parasitics once, scaled per corner as the hand-off views are
        timing = os.path.join(work, "timing")
        os.makedirs(timing, exist_ok=True)
        nominal = os.path.join(timing, "nominal.spef")
        run.step("extract", shlex.split(arguments.extractor) + [os.path.join(ROOT, "flow", "handoff_views.tcl")], env={
            "VIEW_LEFS": " ".join(lefs), "VIEW_DEF": files["eco.def"], "VIEW_RULES": arguments.rules,
            "VIEW_PARASITICS": nominal})
        with open(nominal) as handle:
            text = handle.read()
        if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
            raise StepError("%s has no '*C_UNIT 1 PF' line to scale" % nominal)
        reports = []
        for corner in arguments.corners:
            name, scale = corner.split(":")
            spef = os.path.join(timing, name + ".spef")
            with open(spef, "w") as handle:
                handle.write(re.sub(r"^\*C_UNIT 1 PF$", "*C_UNIT %s PF" % scale, text, count=1, flags=re.M))
            libs = os.environ.get(name.upper() + "_LIBS")
            if not libs:
                raise StepError("%s_LIBS is not set" % name.upper())
            for grade in arguments.grades:
                mode, sdc = grade.split(":")
                report = os.path.join(timing, "%s_%s.txt" % (mode, name))
                run.step("timing_%s_%s" % (mode, name), shlex.split(arguments.router) +
                         [os.path.join(ROOT, "flow", "eco_timing.tcl")], env={
                             "ECO_LIBS": libs, "ECO_LEFS": " ".join(lefs), "ECO_DEF": files["eco.def"], "ECO_SPEF": spef,
                             "ECO_SDC": sdc, "ECO_POINTS": files["points.txt"], "ECO_NAME": str(changes.get("eco")),
                             "ECO_GRADE": mode, "ECO_CORNER": name, "ECO_REPORT": report,
                             # the watched ports carry no path in scan shift
                             **({"ECO_WATCH": ""} if mode.startswith("scan") else {})})
                reports.append(report)
        with open(os.path.join(work, "timing.txt"), "w") as handle:
            for report in reports:
                with open(report) as part:
                    handle.write(part.read() + "\n")
    except StepError as error:
        print("ECO ROUTE FAIL  %s" % error)
        return 1
    for note in notes:
        print(note)
    print("ECO ROUTE PASS  %s, %.1f s in all" % (os.path.relpath(files["eco.def"], ROOT),
                                                 sum(seconds for _, _, seconds in run.steps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
