#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, recomputed from the power check's own inputs."""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

UNITS = [
    ("queue", "descriptor queue", r"u_frontend\.u_queue\."),
    ("framer", "framer", r"u_frontend\.u_framer\."),
    ("derotator", "NCO and derotator", r"u_frontend\.u_derotator\."),
    ("correlator", "correlator", r"u_frontend\.u_correlator\."),
    ("estimator", "CORDIC and estimator", r"u_frontend\.u_estimator\."),
    ("packer", "packer", r"u_frontend\.u_packer\."),
    ("context", "burst context", r"u_frontend\.u_context\."),
    ("frontend", "rest of front end", r"u_frontend\."),
    *[(f"worker{w}", f"worker {w}", rf"g_worker\[{w}\]\.") for w in range(4)],
    ("network", "network logic", r"u_network\.(?!g_bank)"),
    *[(f"bank{b}", f"bank {b}", rf"u_network\.g_bank\[{b}\]\.") for b in range(4)],
    ("ctrl", "burst control", r"u_ctrl\."),
    ("output", "output unit", r"u_output\."),
    ("apb", "APB side", r"u_apb(_reset)?\."),
    ("core_reset", "core reset", r"u_core_reset\."),
    ("clock_tree", "clock tree", None),
    ("other", "decap, fill, antenna, spares", r"(DECAP|FILLER|ANTENNA)_|spare_c"),
]
KINDS = [("sram", "SRAM"), ("clock", "clock tree and gates"), ("register_clock", "register clock pins"),
         ("register_data", "register data"), ("combinational", "combinational"), ("leakage", "leakage")]
CHECK_GROUPS = {"macro_power_mw": "sram", "clock_power_mw": "clock", "sequential_power_mw": "register_clock",
                "combinational_power_mw": "combinational"}
TOLERANCE = 0.005
NUMBER = r"-?\d+(\.\d*)?([eE][-+]?\d+)?"

METHOD = ("Every instance's power is recomputed with the check's Liberty, parasitics and activity, then the "
          "registers again with every pin but the clock at zero toggle rate (duty kept, so that state-dependent "
          "tables weigh as before).\nThe register internal power of the second pass is given as register clock "
          "pins, and the rest of the register power (internal and output switching) as register data.")
ATTRIBUTION = ("Named cells go to the unit of their name, clock buffers to the majority unit of the cells they "
               "clock (a buffer above several units to the clock tree), and other cells to the majority unit of "
               "their loads, or of their drivers when no load leads to a unit.")


def fail(message):
    print(f"BREAKDOWN FAIL {message}")
    sys.exit(1)


def read_table(path, fields):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    rows = []
    for number, line in enumerate(open(path), 1):
        row = line.rstrip("\n").split("\t")
        if len(row) != len(fields) or any(kind == "f" and not re.fullmatch(NUMBER, value)
                                          for kind, value in zip(fields, row)):
            fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        rows.append([float(value) if kind == "f" else value for kind, value in zip(fields, row)])
    return rows


def check_inputs(run, activity):
    script = os.path.join(run, "power", "power.tcl")
    if not os.path.isfile(script):
        fail(f"missing file {script}")
    settings = {}
    for line in open(script):
        match = re.match(r"set ::so::(libs|odb|spef|annotate) (.*)", line)
        if match:
            settings[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
        match = re.fullmatch(r"source (\S+\.sdc)\s*", line)
        if match:
            settings["sdc"] = [os.path.join(run, "power", match.group(1))]
    if activity:
        settings["annotate"] = [activity]
    for name in ("libs", "odb", "spef", "annotate", "sdc"):
        if not settings.get(name) or not all(settings[name]):
            fail(f"{script} names no {name} file")
        for path in settings[name]:
            if not os.path.isfile(path):
                fail(f"missing file {path}")
    return settings


def run_openroad(settings, out, threads):
    environment = dict(os.environ, POWER_LIBS=" ".join(settings["libs"]), POWER_DATABASE=settings["odb"][0],
                       POWER_SPEF=settings["spef"][0], POWER_SDC=settings["sdc"][0],
                       POWER_ACTIVITY=settings["annotate"][0], POWER_OUTPUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    log = os.path.join(out, "openroad.log")
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    if code or not any(line.startswith("BREAKDOWN TCL DONE") for line in lines):
        fail(f"openroad stopped with code {code}: {lines[-1] if lines else 'no output'} (log {log})")


def attribute(names, clock, nets):
    """Unit of every instance, by name, then through the netlist."""
    patterns = [(key, re.compile(pattern)) for key, _, pattern in UNITS if pattern]
    unit = {}
    for name in names:
        unit[name] = next((key for key, pattern in patterns if pattern.match(name)), None)
    loads, drivers = defaultdict(list), defaultdict(list)
    for _, driver, _, _, _, sinks in nets:
        for sink in sinks.split():
            loads[driver].append(sink)
            drivers[sink].append(driver)

    def majority(votes):
        votes = Counter(vote for vote in votes if vote not in (None, "pending"))
        return min(votes, key=lambda key: (-votes[key], key)) if votes else None

    def clock_unit(name):
        if unit[name] is None:
            unit[name] = "pending"
            leaves = [sink for sink in loads[name] if sink not in clock]
            below = {clock_unit(sink) for sink in loads[name] if sink in clock}
            if leaves:
                unit[name] = majority(unit.get(sink) for sink in leaves)
            else:
                unit[name] = below.pop() if len(below) == 1 else "clock_tree"
        return unit[name]

    def through(name, links, seen):
        if unit[name] is None and name not in seen:
            seen.add(name)
            found = majority(unit[link] if link in clock else through(link, links, seen)
                             for link in links[name] if link in unit)
            seen.discard(name)
            if found:
                unit[name] = found
        return unit[name]

    sys.setrecursionlimit(100000)
    for name in names:
        if name not in clock:
            through(name, loads, set())
    for name in names:
        if name in clock:
            clock_unit(name)
    for name in names:
        through(name, drivers, set())
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, e.g. build/signoff/np_120_power")
    parser.add_argument("--out", help="work folder; build/power/NAME by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--activity", help="activity file instead of the one that the check used")
    parser.add_argument("--reuse", action="store_true", help="read the timer's results already in the work folder")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="instances whose name matches, with the clock and data power of their registers")
    parser.add_argument("--net", action="append", default=[], metavar="REGEX", help="nets whose duty is listed")
    arguments = parser.parse_args()
    run = arguments.run.rstrip("/")
    out = arguments.out or os.path.join("build", "power", os.path.basename(run))
    os.makedirs(out, exist_ok=True)

    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing file {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} holds no power_mw")
    settings = check_inputs(run, arguments.activity)
    if not arguments.reuse:
        run_openroad(settings, out, arguments.threads)

    instances = read_table(os.path.join(out, "instances.tsv"), "sssfff")
    registers = {row[0]: row[1:] for row in read_table(os.path.join(out, "registers.tsv"), "sfff")}
    nets = read_table(os.path.join(out, "nets.tsv"), "sssffs")
    clocks_log = os.path.join(run, "power", "clocks.log")
    if not os.path.isfile(clocks_log):
        fail(f"missing file {clocks_log}")
    clock = {line.split(" ", 2)[2].rstrip("\n") for line in open(clocks_log) if line.startswith("GROUP clock ")}
    periods = dict(re.findall(r"^CLOCK (\S+) (\S+)", open(clocks_log).read(), re.M))
    if not clock or "clk" not in periods:
        fail(f"{clocks_log} names no clock network or no clk")

    # power of each instance by kind, in mW
    unit = attribute([row[0] for row in instances], clock, nets)
    matrix = defaultdict(lambda: defaultdict(float))
    rows = []
    for name, cell, master, internal, switching, leakage in instances:
        parts = {"leakage": leakage}
        if master == "BLOCK":
            parts["sram"] = internal + switching
        elif name in clock:
            parts["clock"] = internal + switching
        elif name in registers:
            clock_internal, clock_switching, _ = registers[name]
            parts["register_clock"] = clock_internal + clock_switching
            parts["register_data"] = internal + switching - parts["register_clock"]
        else:
            parts["combinational"] = internal + switching
        for kind, value in parts.items():
            matrix[unit[name]][kind] += value * 1e3
        rows.append((name, cell, unit[name], {kind: value * 1e3 for kind, value in parts.items()}))

    # consistency with the check
    problems = []
    unattributed = [name for name, _, owner, _ in rows if owner in (None, "pending")]
    if unattributed:
        problems.append(f"{len(unattributed)} instances have no unit, first {unattributed[0]}")
    total = sum(sum(kinds.values()) for kinds in matrix.values())
    by_kind = {kind: sum(matrix[key][kind] for key in matrix) for kind, _ in KINDS}
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        problems.append(f"total {total:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW")
    for figure, kind in CHECK_GROUPS.items():
        value = sum(sum(parts.values()) for _, _, _, parts in rows if kind in parts)
        if figure in figures and abs(value - figures[figure]) > TOLERANCE * figures[figure]:
            problems.append(f"{figure} {value:.3f} mW against the sign-off's {figures[figure]:.3f} mW")

    # tables
    lines = [f"Power of {run} by unit and kind (mW), at the activity of its power check", "", METHOD, ATTRIBUTION, "",
             f"{'unit':30}" + "".join(f"{label:>22}" for _, label in KINDS) + f"{'total':>10}{'%':>7}"]
    with open(os.path.join(out, "breakdown.tsv"), "w") as table:
        table.write("\t".join(["unit"] + [kind for kind, _ in KINDS] + ["total_mw"]) + "\n")
        for key, label, _ in UNITS:
            values = [matrix[key][kind] for kind, _ in KINDS]
            lines.append(f"{label:30}" + "".join(f"{value:22.3f}" for value in values)
                         + f"{sum(values):10.3f}{100 * sum(values) / total:7.1f}")
            table.write("\t".join([key] + [f"{value:.6f}" for value in values + [sum(values)]]) + "\n")
    lines.append(f"{'total':30}" + "".join(f"{by_kind[kind]:22.3f}" for kind, _ in KINDS) + f"{total:10.3f}{100:7.1f}")
    lines += ["", f"{'kind':30}{'mW':>10}{'%':>7}"]
    lines += [f"{label:30}{by_kind[kind]:10.3f}{100 * by_kind[kind] / total:7.1f}" for kind, label in KINDS]
    lines += ["", f"sign-off power_mw {figures['power_mw']:.3f}, breakdown total {total:.3f}"]
    with open(os.path.join(out, "instances_by_unit.tsv"), "w") as table:
        table.write("\t".join(["instance", "cell", "unit"] + [kind for kind, _ in KINDS]) + "\n")
        for name, cell, owner, parts in rows:
            table.write("\t".join([name, cell, str(owner)] + [f"{parts.get(kind, 0):.6e}" for kind, _ in KINDS]) + "\n")

    if arguments.group:
        lines += ["", f"{'group':40}{'cells':>7}{'flops':>7}{'clock pins':>12}{'data':>10}{'other':>10}"]
    for group in arguments.group:
        label, _, pattern = group.partition("=")
        chosen = [parts for name, _, _, parts in rows if re.match(pattern, name)]
        flops = sum(1 for parts in chosen if "register_clock" in parts)
        sums = [sum(parts.get(kind, 0) for parts in chosen) for kind in ("register_clock", "register_data")]
        other = sum(sum(parts.values()) for parts in chosen) - sum(sums)
        lines.append(f"{label:40}{len(chosen):7d}{flops:7d}{sums[0]:12.3f}{sums[1]:10.3f}{other:10.3f}")
    if arguments.net:
        lines += ["", f"{'net':52}{'driver pin':>44}{'toggles/cycle':>15}{'duty':>8}"]
    for pattern in arguments.net:
        for net, driver, pin, rate, duty, _ in nets:
            if re.fullmatch(pattern, net):
                lines.append(f"{net:52}{driver + '/' + pin:>44}{rate * float(periods['clk']):15.4f}{duty:8.4f}")
    text = "\n".join(lines + [f"BREAKDOWN FAIL {problem}" for problem in problems]) + "\n"
    open(os.path.join(out, "breakdown.txt"), "w").write(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
