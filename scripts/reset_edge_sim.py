#!/usr/bin/env python3
"""Gate-level timing simulation: each reset dropped at the other side's receiving edge, and at the
edge of its own clock at which its side's sender loads held."""
import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import sim_models
import timing_sim

SCOPE = "reset_edge_tb.dut"
BENCH = os.path.join(ROOT, "tb", "reset_edge_tb.sv")
SDF_SCRIPT = os.path.join(ROOT, "flow", "write_sdf.tcl")

# Flops meant to sample an asynchronous input, matched on the instance name without the suffix
# that synthesis appends to a register ($_DFF_PP0_ and such), below the scope that holds u_apb.
EXEMPT = [
    (r"u_apb\.u_(config|status)_(sender|receiver)\.u_(ack|toggle)_sync\.stage1",
     "first stage of a handshake's toggle or acknowledge synchronizer"),
    (r"u_apb\.u_link_(core|apb)\.u_(request|answer|ask)_sync\.stage1",
     "first stage of a synchronizer between the two ends of the link reset"),
    (r"u_apb\.u_link_(core|apb)(_reset|\.u_front)\.stage[12]",
     "reset synchronizer that takes either reset into one end of the link"),
]

# A reset dropped at its own sender's edge asserts at once, at any phase of its own clock, so
# held and toggle there meet it inside their setup window. The other side's copy of them is what
# the sweep checks, and these two are exempt in that sweep only.
SEND_EXEMPT = {
    "config": [
        (r"u_apb\.u_config_sender\.held\[[0-5]\]",
         "CONFIG sender's held, whose load enable the APB reset drops at once"),
        (r"u_apb\.u_config_sender\.toggle", "CONFIG sender's toggle, which the APB reset clears at once"),
    ],
    "status": [
        (r"u_apb\.u_status_sender\.held\[([0-9]|[1-7][0-9])\]",
         "status sender's held, whose load enable the core reset drops at once"),
        (r"u_apb\.u_status_sender\.toggle", "status sender's toggle, which the core reset clears at once"),
    ],
}

# In the same sweep, a setup or hold check against the dropped reset's own clock at a flop that
# has an asynchronous reset, or at a clock gate, which every reset opens, is exempt as well,
# because that reset clears or opens it as it arrives. So is a lockup latch that feeds scan data
# pins alone. Each such instance is listed in the report. Checks at flops without a reset there,
# and at anything on the other clock, still fail.
SEND_CLOCKS = {"config": "apb_clk", "status": "clk"}
SEND_CHECKS = {"$setup", "$hold", "$setuphold"}

# Register widths, and the sweeps of the reset pin's fall from the loading edge in ps. At the
# receiver's edge, one whole period of the receiving clock before it, so that an asynchronous path
# of any delay up to that period meets the edge, and a little after it. At the sender's edge, one
# whole period of the sender's clock, which runs on, ending a little after the edge.
RECEIVERS = {"config": 6, "status": 80}
SWEEPS = {
    ("receive", "config"): (-8400, 600),
    ("receive", "status"): (-20100, 600),
    ("send", "config"): (-19400, 600),
    ("send", "status"): (-7740, 600),
}

# The sweep at the sender's edge meets the receiving clock at whatever phase the run gives. Each
# offset at which held was torn is run again with the sender's clock stretched once before the
# change, by these steps in ps over one receiving period, so that the drop meets every phase.
RECEIVING_PERIODS = {"config": 8333, "status": 20000}
STRETCH_STEPS = {"config": 100, "status": 200}
CORNER_DELAYS = {"slow": "max", "fast": "min"}
SPEF_WARNING = re.compile(r"^Warning \d+: .*\.spef line \d+, (?:instance|net) (\S+?)(?::\w+)? not found\.$")

POINT = re.compile(r"^POINT receive (config|status) offset (-?\d+) ps word (new|old|neither) "
                   r"copy reset (-?[\d.]+ ns|none)$")
SEND_POINT = re.compile(r"^POINT send (config|status) offset (-?\d+) ps stretch (\d+) ps held (new|old|reset|torn) "
                        r"phase ([\d.]+) ns edges (\d+) torn (\d+) words((?: \w+)+)$")
SWEEP = re.compile(r"^SWEEP (receive|send) (config|status) points (\d+) offsets (\d+) from (-?\d+) to (-?\d+) "
                   r"stretches (\d+) words (\d+) new (\d+) torn (\d+) errors (\d+)$")
LATENCY = re.compile(r"^LATENCY config ([\d.]+) ns status ([\d.]+) ns$")
LOAD = re.compile(r"^LOAD (config|status) sender loads held (\d+) edges after the reference, "
                  r"clock latency ([\d.]+) ns$")
VERDICT = re.compile(r"^RESET EDGE BENCH (PASS|FAIL)$")


class CheckError(Exception):
    pass


def need_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing: {' '.join(missing)}")


def run(command, log, timeout, env=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s (log {log})")
    return result.returncode, time.time() - start


def write_sdf(arguments, corner, libs, work):
    """The timer's SDF, and a copy without the checks of the scan data pins."""
    spef = os.path.join(arguments.views, f"{arguments.top}_{corner}.spef")
    sdc = os.path.join(arguments.views, f"{arguments.top}_func_{corner}.sdc")
    need_files([spef, sdc] + libs)
    raw = os.path.join(work, f"{corner}_timer.sdf")
    env = dict(os.environ, SDF_LIBS=" ".join(libs), SDF_NETLIST=arguments.netlist, SDF_TOP=arguments.top,
               SDF_SPEF=spef, SDF_SDC=sdc, SDF_OUTPUT=raw)
    log = os.path.join(work, f"sdf_{corner}.log")
    if os.path.exists(raw):
        os.remove(raw)
    code, seconds = run(shlex.split(arguments.timer) + [SDF_SCRIPT], log, arguments.timeout, env)
    if code != 0 or not os.path.isfile(raw):
        raise CheckError(f"SDF writer failed with exit {code} (log {log})")
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"SDF writer: {errors[0]}")
    # Parasitics of antenna diodes that the final netlist leaves out are the only names let go.
    unknown = sorted({match.group(1) for match in map(SPEF_WARNING.match, text.splitlines()) if match})
    others = [name for name in unknown if not name.startswith("ANTENNA_")]
    if others:
        raise CheckError(f"{len(others)} names of the SPEF not in the netlist, such as {others[:3]} (log {log})")
    print(f"{corner}: SDF from {spef} and {sdc} in {seconds:.0f} s"
          + (f", SPEF names not in the netlist: {' '.join(unknown)}" if unknown else ""))
    paths = re.findall(r"^reset path (\S+) (\S+) (\S+)$", text, re.M)
    if len(paths) != 2:
        raise CheckError(f"SDF writer reported {len(paths)} reset paths, expected 2 (log {log})")
    for pin, endpoint, delay in paths:
        print(f"  asynchronous path from {pin} to {endpoint}: " + ("none" if delay == "none" else f"{delay} ns"))

    # With scan_en at 0 every scan flop takes D, and the cell model checks SCD without that
    # condition, so a scan neighbour that a reset clears would show as a violation on a pin
    # that carries nothing in this mode.
    sdf = os.path.join(work, f"{corner}.sdf")
    dropped = 0
    macro_checks = 0
    celltype = ""
    with open(raw) as source, open(sdf, "w") as target:
        for line in source:
            match = re.match(r'\s*\(CELLTYPE "(\w+)"\)', line)
            if match:
                celltype = match.group(1)
            if re.match(r'\s*\(PROGRAM "', line):
                line = line.replace('"STA"', '"STA, scan data checks dropped by scripts/reset_edge_sim.py"')
            if re.match(r"\s*\((SETUP|HOLD) \((posedge|negedge) SCD\)", line):
                dropped += 1
                continue
            if celltype.startswith("RM_IHPSG13") and re.match(r"\s*\((SETUP|HOLD) ", line):
                macro_checks += 1
            target.write(line)
    if not dropped:
        raise CheckError(f"{raw}: no scan data checks found to drop")
    print(f"  {dropped} scan data checks dropped, {macro_checks} SRAM setup and hold checks")
    return sdf, macro_checks


def cell_instances(netlist):
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(\S+)\s+\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                instances[match.group(2)] = match.group(1)
    return instances


class Netlist:
    """Cells with their pin nets, the nets that buffers, clock gates, ties and flops drive, and
    every net's loads."""
    INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
    OUTPUTS = {"X", "Y", "GCLK", "L_HI", "L_LO"}

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for cell, name, body in self.INSTANCE.findall(text):
            pins = {pin: net.lstrip("\\") for pin, net in self.PIN.findall(body)}
            name = name.lstrip("\\")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in self.OUTPUTS or (pin == "Q" and cell.startswith("sg13g2_")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def clock(self, instance):
        """The clock port that reaches an instance through buffers, inverters and clock gates."""
        cell, pins = self.cells.get(instance, ("", {}))
        net = pins.get("CLK", pins.get("GATE_N"))
        for _ in range(64):
            if net is None or net in SEND_CLOCKS.values():
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, pins = self.cells[driver[0]]
            if re.match(r"sg13g2_(buf|inv|dlygate\w*)_", cell):
                net = pins.get("A")
            elif cell.startswith("sg13g2_slgcp"):
                net = pins.get("CLK")
            else:
                return None
        return None

    def has_reset(self, instance):
        cell, pins = self.cells.get(instance, ("", {}))
        for pin in ("RESET_B", "SET_B"):
            driver = self.drivers.get(pins.get(pin))
            if pin in pins and not (driver and self.cells[driver[0]][0].startswith("sg13g2_tie")):
                return True
        return False

    def is_clock_gate(self, instance):
        return self.cells.get(instance, ("", {}))[0].startswith("sg13g2_slgcp")

    def scan_only(self, instance):
        """A latch whose output reaches scan data pins alone, such as a lockup latch."""
        cell, pins = self.cells.get(instance, ("", {}))
        loads = self.loads.get(pins.get("Q"), [])
        return cell.startswith("sg13g2_dl") and bool(loads) and all(pin == "SCD" for _, pin in loads)


def find_one(instances, prefix, pattern):
    hits = [name for name in instances if re.fullmatch(re.escape(prefix) + pattern, name)]
    if len(hits) != 1:
        raise CheckError(f"{len(hits)} instances match {prefix}{pattern} in the netlist: {hits[:4]}")
    return hits[0]


def write_probes(netlist, path):
    """References to the receiving registers, their first synchronizer stage and copy flop, and to
    the senders' held registers."""
    instances = cell_instances(netlist)
    scopes = {re.sub(r"u_apb\.u_config_receiver\..*", "", name) for name in instances
              if re.search(r"(^|\.)u_apb\.u_config_receiver\.copy\$", name)}
    if len(scopes) != 1:
        raise CheckError(f"no single CONFIG receiver in {netlist}: {sorted(scopes)}")
    prefix = scopes.pop()
    lines = [f"// generated by scripts/reset_edge_sim.py from {netlist}"]
    for side, width in RECEIVERS.items():
        receiver = rf"u_apb\.u_{side}_receiver\."
        for bit in range(width):
            name = find_one(instances, prefix, receiver + rf"data_out\[{bit}\]\$_DFFE?_P[PN][01]P?_")
            # a register that resets to 1 is a reset flop with its output inverted
            invert = "~" if re.search(r"\$_DFFE?_P[PN]1", name) else ""
            lines.append(f"assign {side}_word[{bit}] = {invert}dut.\\{name} .Q;")
        stage1 = find_one(instances, prefix, receiver + r"u_toggle_sync\.stage1\$\S+")
        copy = find_one(instances, prefix, receiver + r"copy\$\S+")
        first = find_one(instances, prefix, receiver + r"data_out\[0\]\$\S+")
        lines.append(f"assign {side}_stage1 = dut.\\{stage1} .Q;")
        lines.append(f"assign {side}_copy = dut.\\{copy} .Q;")
        lines.append(f"assign {side}_copy_reset_n = dut.\\{copy} .RESET_B;")
        lines.append(f"assign {side}_load_clk = dut.\\{first} .CLK;")
        sender = rf"u_apb\.u_{side}_sender\."
        for bit in range(width):
            name = find_one(instances, prefix, sender + rf"held\[{bit}\]\$_DFFE?_PP?_")
            lines.append(f"assign {side}_held[{bit}] = dut.\\{name} .Q;")
            if bit == 0:
                lines.append(f"assign {side}_held_clk = dut.\\{name} .CLK;")
        toggle = find_one(instances, prefix, sender + r"toggle\$\S+")
        lines.append(f"assign {side}_toggle = dut.\\{toggle} .Q;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return prefix


def exemption(instance, checks, prefix, scenario, direction, netlist):
    name = re.sub(r"\$.*", "", instance)
    exempt = EXEMPT + (SEND_EXEMPT[direction] if scenario == "send" else [])
    if name.startswith(prefix):
        for pattern, reason in exempt:
            if re.fullmatch(pattern, name[len(prefix):]):
                return reason
    if scenario != "send" or not checks <= SEND_CHECKS or netlist.clock(instance) != SEND_CLOCKS[direction]:
        return None
    side = "APB" if direction == "config" else "core"
    if netlist.has_reset(instance):
        return f"{side} flop with an asynchronous reset, cleared by the dropped reset"
    if netlist.is_clock_gate(instance):
        return f"{side} clock gate, opened by the dropped reset"
    if netlist.scan_only(instance):
        return f"{side} latch that reaches scan data pins alone, unused with scan_en low"
    return None


def simulate(arguments, corner, scenario, direction, sdf, macro_checks, work, offsets=None):
    """One sweep, or with offsets the sweep of the receiving phase at each; its points, the bench's
    summary and every violation."""
    first, last = SWEEPS[scenario, direction]
    name = f"{corner}_{scenario}_{direction}" + ("_phases" if offsets else "")
    files = os.path.join(work, f"{name}.f")
    report = os.path.join(work, f"{name}_violations.tsv")
    models = [os.path.join(sim_models.STDCELL_VERILOG, "sg13g2_udp.v"),
              os.path.join(sim_models.STDCELL_VERILOG, "sg13g2_stdcell.v")] + sim_models.sram_files()
    need_files(models)
    lines = [f"+define+DUT_TOP={arguments.top}", f"+incdir+{work}"]
    lines += [f"-v {path}" for path in models]
    lines += [os.path.abspath(arguments.netlist), BENCH]
    lines += [f"+scenario={scenario}", f"+direction={direction}", f"+status_drops={arguments.status_drops}"]
    if offsets:
        lines += [f"+offsets={','.join(str(offset) for offset in offsets)}",
                  f"+stretch_step={STRETCH_STEPS[direction]}"]
        expected = len(offsets) * len(range(0, RECEIVING_PERIODS[direction], STRETCH_STEPS[direction]))
    else:
        lines += [f"+offset_first={first}", f"+offset_last={last}", f"+offset_step={arguments.step}"]
        expected = len(range(first, last + 1, arguments.step))
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    command = arguments.simulator.format(files=files, top="reset_edge_tb", delay=CORNER_DELAYS[corner], scope=SCOPE,
                                         sdf=sdf, report=report)
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(work, f"{name}.log")
    code, seconds = run(shlex.split(command), log, arguments.timeout)
    with open(log) as handle:
        text = handle.read()
    if code != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CheckError(f"{name}: simulator exit {code} (log {log}): {tail[:300]}")
    need_files([report])

    try:
        counts = timing_sim.annotation(text)
        faults = timing_sim.annotation_faults(counts)
        unapplied = timing_sim.unapplied_checks(counts)
        if unapplied > macro_checks:
            faults.append(f"{unapplied} timing checks not applied, more than the SRAMs' {macro_checks}")
        rows = timing_sim.violations(report, text, SCOPE)
    except timing_sim.ReadError as error:
        raise CheckError(f"{name}: {error}")
    if faults:
        raise CheckError(f"{name}: SDF annotation not whole: {'; '.join(faults)}")

    points = []
    summary = None
    verdict = None
    load = None
    errors = []
    for line in text.splitlines():
        if line.startswith("POINT "):
            match = (POINT if scenario == "receive" else SEND_POINT).match(line)
            if not match or match.group(1) != direction:
                raise CheckError(f"{name}: unparsed line: {line}")
            if scenario == "receive":
                copy_reset = None if match.group(4) == "none" else float(match.group(4).split()[0])
                points.append((int(match.group(2)), match.group(3), copy_reset))
            else:
                points.append((int(match.group(2)), match.group(4), float(match.group(5)), int(match.group(6)),
                               int(match.group(7)), match.group(8).split(), int(match.group(3))))
        elif line.startswith("LOAD "):
            load = LOAD.match(line)
            if not load:
                raise CheckError(f"{name}: unparsed line: {line}")
        elif line.startswith("SWEEP "):
            summary = SWEEP.match(line)
            if not summary or summary.group(1) != scenario or summary.group(2) != direction:
                raise CheckError(f"{name}: unparsed line: {line}")
        elif line.startswith("RESET EDGE BENCH"):
            verdict = VERDICT.match(line)
        elif line.startswith("ERROR"):
            errors.append(line)
        elif line.startswith("LATENCY "):
            if not LATENCY.match(line):
                raise CheckError(f"{name}: unparsed line: {line}")
    if summary is None or verdict is None:
        raise CheckError(f"{name}: the bench did not finish (log {log})")
    if scenario == "send" and load is None:
        raise CheckError(f"{name}: the bench did not report the sender's loading edge (log {log})")
    if len(points) != expected or int(summary.group(3)) != expected:
        raise CheckError(f"{name}: {len(points)} points, expected {expected} (log {log})")
    if scenario == "send" and int(summary.group(10)) != sum(1 for point in points if point[4]):
        raise CheckError(f"{name}: the bench's count of torn points disagrees with its points (log {log})")
    return {"name": name, "scenario": scenario, "direction": direction, "phases": bool(offsets), "seconds": seconds,
            "points": points, "summary": summary, "load": load, "verdict": verdict.group(1), "errors": errors,
            "violations": rows, "log": log}


def report_receive(result):
    failures = []
    name = result["name"]
    kinds = collections.Counter(kind for _, kind, _ in result["points"])
    reached = [delay for _, _, delay in result["points"] if delay is not None]
    summary = result["summary"]
    print(f"{name}: {len(result['points'])} points from {summary.group(5)} to {summary.group(6)} ps, "
          f"{summary.group(8)} words checked, loading edge took the new word at "
          f"{kinds['new']}, kept the old at {kinds['old']}, neither at {kinds['neither']}, "
          f"{result['seconds']:.0f} s")
    if reached:
        print(f"  the reset reached copy from {min(reached):+.3f} to {max(reached):+.3f} ns after the loading edge")
    last_offset, last_kind, _ = result["points"][-1]
    if last_kind != "new":
        failures.append(f"{name}: the last point ({last_offset} ps, after the edge) did not take the new word, so "
                        "the sweep missed the loading edge")
    return failures


def report_send(result):
    failures = []
    name = result["name"]
    points = result["points"]
    summary = result["summary"]
    held = collections.Counter(point[1] for point in points)
    torn = [point for point in points if point[4]]
    if result["phases"]:
        sweep = (f"{len(points)} points, {summary.group(4)} offsets at which held was torn from {summary.group(5)} to "
                 f"{summary.group(6)} ps, each at {summary.group(7)} stretches of the sender's clock")
    else:
        sweep = f"{len(points)} points from {summary.group(5)} to {summary.group(6)} ps"
    print(f"{name}: {sweep}, sender loads {result['load'].group(2)} edges after the reference, held took the new "
          f"word at {held['new']}, kept the old at {held['old']}, took the reset word at {held['reset']}, torn at "
          f"{held['torn']}, {summary.group(8)} receiving cycles checked, a word neither old, new nor reset at "
          f"{len(torn)} points, {result['seconds']:.0f} s")
    phases = sorted(point[2] for point in points if point[1] == "torn")
    if phases:
        period = RECEIVING_PERIODS[result["direction"]] / 1000
        bins = len({int(phase % period / 0.25) for phase in phases})
        print(f"  held torn at {len(phases)} points, with the drop at {phases[0]:.3f} to {phases[-1]:.3f} ns into the "
              f"receiving clock's {period} ns cycle, in {bins} of its {math.ceil(period / 0.25)} 250 ps bins")
    for offset, held_kept, phase, edges, count, words, stretch in torn[:12]:
        print(f"    offset {offset} ps, stretch {stretch} ps: held {held_kept}, drop {phase:.3f} ns into the "
              f"receiving cycle, words {' '.join(words)} ({count} of {edges} cycles)")
    if len(torn) > 12:
        print(f"    and {len(torn) - 12} more points")
    # Stretching the sender's clock moves nothing on the sender's side, so held should tear again at
    # the offsets of the phase sweep.
    if result["phases"] and 2 * held["torn"] < len(points):
        failures.append(f"{name}: held torn at {held['torn']} of {len(points)} points of the phase sweep, so the "
                        "sweep did not repeat the tear")
    # the sender is in reset at the edge of the first point and has loaded before the last
    if not result["phases"] and (points[0][1] not in ("old", "reset") or points[-1][1] != "new"):
        failures.append(f"{name}: held {points[0][1]} at the first point and {points[-1][1]} at the last, not old "
                        "or reset and new, so the sweep missed the sender's loading edge")
    if torn:
        failures.append(f"{name}: the other side's copy held a word neither old, new nor reset at {len(torn)} "
                        f"points, first at {torn[0][0]} ps, stretch {torn[0][6]} ps: {' '.join(torn[0][5])}")
    return failures


def report_run(result, prefix, netlist):
    """Print one sweep and return its failures."""
    name = result["name"]
    if result["scenario"] == "receive":
        failures = report_receive(result)
    else:
        failures = report_send(result)
    if result["verdict"] != "PASS" or result["errors"]:
        failures.append(f"{name}: {len(result['errors'])} bench errors, first: "
                        f"{result['errors'][0] if result['errors'] else 'none'}")

    by_instance = collections.OrderedDict()
    for row in result["violations"]:
        by_instance.setdefault(row.instance, []).append(row)
    outside = []
    print(f"  {len(result['violations'])} timing-check violations on {len(by_instance)} instances")
    for instance, rows in sorted(by_instance.items()):
        reason = exemption(instance, {row.check for row in rows}, prefix, result["scenario"], result["direction"],
                           netlist)
        checks = collections.Counter(row.check for row in rows)
        listed = " ".join(f"{check} {count}" for check, count in sorted(checks.items()))
        print(f"    {'exempt' if reason else 'FAIL  '}  {instance}  {listed}" + (f"  ({reason})" if reason else ""))
        if not reason:
            outside.extend(rows)
    if outside:
        first = {}
        for row in sorted(outside, key=lambda row: row.time_ps):
            first.setdefault(row.instance, row)
        failures.append(f"{name}: {len(outside)} violations outside the exempt list, on {len(first)} instances")
        print("  first violation of each instance outside the exempt list (times in ps):")
        for row in sorted(first.values(), key=lambda row: row.time_ps):
            print(f"    {row.time_ps}  {row.instance}  {row.check}  reference {row.reference_ps}  event {row.event_ps}  "
                  f"limit {row.limit_ps}  short by {row.short_ps}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--views", required=True, help="folder of the corners' SPEF and functional SDC")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_DELAYS))
    parser.add_argument("--scenarios", nargs="+", default=["receive", "send"], choices=["receive", "send"],
                        help="reset dropped at the receiver's loading edge, or at its own sender's")
    parser.add_argument("--directions", nargs="+", default=list(RECEIVERS), choices=list(RECEIVERS))
    parser.add_argument("--simulator", default=os.environ.get("TIMING_SIM"),
                        help="command with {files}, {top}, {delay}, {scope}, {sdf} and {report}")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    parser.add_argument("--step", type=int, default=10, help="sweep step in ps")
    parser.add_argument("--status-drops", type=int, default=32)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    fields = ("{files}", "{top}", "{delay}", "{scope}", "{sdf}", "{report}")
    if not arguments.simulator or not all(field in arguments.simulator for field in fields):
        raise CheckError(f"no simulator command with {', '.join(fields)} (set TIMING_SIM in tools/flow.mk)")
    libraries = {corner: files.split() for corner, files in arguments.libs}
    need_files([arguments.netlist, BENCH, SDF_SCRIPT])
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    prefix = write_probes(arguments.netlist, os.path.join(work, "reset_edge_probes.svh"))
    netlist = Netlist(arguments.netlist)
    for port in SEND_CLOCKS.values():
        if not netlist.loads.get(port):
            raise CheckError(f"no clock port {port} in {arguments.netlist}")
    print(f"netlist {arguments.netlist}, receivers under '{prefix}u_apb', views {arguments.views}")
    failures = []
    totals = collections.Counter()
    for corner in arguments.corners:
        if corner not in libraries:
            raise CheckError(f"no Liberty files for the {corner} corner")
        sdf, macro_checks = write_sdf(arguments, corner, libraries[corner], work)
        for scenario in arguments.scenarios:
            for direction in arguments.directions:
                result = simulate(arguments, corner, scenario, direction, sdf, macro_checks, work)
                results = [result]
                torn = sorted({point[0] for point in result["points"] if scenario == "send" and point[1] == "torn"})
                if torn:
                    results.append(simulate(arguments, corner, scenario, direction, sdf, macro_checks, work, torn))
                elif scenario == "send":
                    print(f"{result['name']}: held was never torn, so the receiving phase is not swept")
                for result in results:
                    failures += report_run(result, prefix, netlist)
                    totals["points"] += len(result["points"])
                    totals["words"] += int(result["summary"].group(8))
                    totals["violations"] += len(result["violations"])

    print(f"{totals['points']} points, {totals['words']} words checked, {totals['violations']} violations in all, "
          f"{time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("RESET EDGE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, sim_models.ModelError) as error:
        print(f"FAIL {error}")
        print("RESET EDGE FAIL")
        sys.exit(1)
