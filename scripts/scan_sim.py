#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: every chain must return its scan-in pattern."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

# an ECO folder holds its routed netlist as 6_eco.v
STAGES = ["6_eco", "6_final", "5_route", "5_1_grt", "4_cts", "3_place"]
REPORT_LINE = re.compile(r"chain (\d+) length (\d+) apb_clk (\d+) clk (\d+) lockup (\d+) first (\S+) last (\S+)")
CHAIN_LINE = re.compile(r"CHAIN (\d+) delay (\d+) bits (\d+) mismatches (\d+)(?: first (\d+) returns (\d+|none))?")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
INVERTING_CELL = re.compile(r"sg13g2_(inv|clkinv)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class CheckError(Exception):
    pass


def newest_netlist(results):
    """The most recently written stage netlist, the later stage on a tie."""
    found = []
    for order, stage in enumerate(reversed(STAGES)):
        path = os.path.join(results, f"{stage}.v")
        if os.path.isfile(path):
            found.append((os.path.getmtime(path), order, path, stage))
    if not found:
        raise CheckError(f"no netlist among {', '.join(s + '.v' for s in STAGES)} in {results}")
    return max(found)[2:]


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"scan report missing: {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            index, length, apb, core, lockups = (int(match.group(n)) for n in range(1, 6))
            if apb + core != length:
                raise CheckError(f"{path}:{number}: apb_clk {apb} and clk {core} do not add up to {length}")
            chains[index] = {"length": length, "apb_clk": apb, "lockups": lockups,
                             "first": match.group(6).replace("\\", ""), "last": match.group(7).replace("\\", "")}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to N-1: {sorted(chains)}")
    return chains


def net_key(token):
    return token.strip()


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    def __init__(self, text, directions):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise CheckError("netlist has no module header")
        self.module = header.group(1)
        self.scan_width = 0
        match = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", text)
        if match:
            self.scan_width = int(match.group(1)) + 1
        missing = set()
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            if cell not in directions:
                missing.add(cell)
                continue
            pins = {pin: net_key(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise CheckError(f"no simulation model for: {' '.join(sorted(missing))}")
        self.directions = directions

    def through(self, name):
        cell = self.cells[name]
        if not PASS_CELL.match(cell):
            return None
        ports = self.directions[cell]
        inputs = [pin for pin, kind in ports.items() if kind == "input"]
        outputs = [pin for pin, kind in ports.items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], bool(INVERTING_CELL.match(cell))

    def clock_port(self, net):
        for _ in range(64):
            if net in ("clk", "apb_clk"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _pin = driver
            step = self.through(name)
            if step:
                net = self.pins[name].get(step[0])
            elif "GCLK" in self.pins[name]:
                net = self.pins[name].get("CLK")
            else:
                return None
        return None

    def next_stops(self, net, polarity, port):
        """Scan stops reached from net through buffers and inverters."""
        stops = []
        stack = [(net, polarity)]
        seen = set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port:
                stops.append(("port", port, polarity))
            for name, pin in self.loads.get(net, []):
                pins = self.pins[name]
                step = self.through(name)
                if step and pin == step[0] and step[1] in pins:
                    stack.append((pins[step[1]], polarity ^ step[2]))
                elif pin == "SCD":
                    stops.append(("flop", name, polarity))
                elif pin == "D" and ("GATE_N" in pins or "GATE" in pins):
                    stops.append(("latch", name, polarity))
        return stops

    def trace(self, chain, limit):
        stops = self.next_stops(f"scan_in[{chain}]", 0, f"scan_out[{chain}]")
        flops = []
        lockups = []
        problems = []
        domain = None
        while True:
            if len(stops) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                problems.append(f"{len(stops)} scan paths onward from {plain(where)}")
                return flops, lockups, None, problems
            kind, name, polarity = stops[0]
            if kind == "port":
                return flops, lockups, polarity, problems
            if len(flops) > limit:
                problems.append("chain does not end")
                return flops, lockups, None, problems
            if kind == "latch":
                gate = self.pins[name].get("GATE_N")
                gate_domain = self.clock_port(gate) if gate else None
                if gate is None:
                    problems.append(f"lockup {plain(name)} is transparent while its clock is high")
                elif gate_domain != domain:
                    problems.append(f"lockup {plain(name)} is clocked by {gate_domain}, the flop before it by {domain}")
                lockups.append((name, len(flops)))
                output = self.pins[name].get("Q")
            else:
                port = self.clock_port(self.pins[name].get("CLK"))
                if port is None:
                    problems.append(f"{plain(name)} has no clock from a port")
                if domain == "apb_clk" and port == "clk" and not (lockups and lockups[-1][1] == len(flops)):
                    problems.append(f"no lockup latch before {plain(name)}, where the chain passes to clk")
                domain = port
                flops.append((name, port))
                output = self.pins[name].get("Q")
            if output is None:
                problems.append(f"{plain(name)} has no Q connection")
                return flops, lockups, None, problems
            stops = self.next_stops(output, polarity, f"scan_out[{chain}]")


def compare(traced, expected):
    flops, lockups, polarity, problems = traced
    apb = sum(1 for _, port in flops if port == "apb_clk")
    if flops and not problems:
        if len(flops) != expected["length"]:
            problems.append(f"{len(flops)} flops, the report gives {expected['length']}")
        if apb != expected["apb_clk"]:
            problems.append(f"{apb} apb_clk flops, the report gives {expected['apb_clk']}")
        if len(lockups) != expected["lockups"]:
            problems.append(f"{len(lockups)} lockup latches, the report gives {expected['lockups']}")
        if plain(flops[0][0]) != expected["first"] or plain(flops[-1][0]) != expected["last"]:
            problems.append(f"ends {plain(flops[0][0])} .. {plain(flops[-1][0])} differ from the report")
    summary = f"trace {len(flops)} flops ({apb} apb_clk) {len(lockups)} lockups"
    return summary, problems


def cut_netlist(netlist, traced_chains, cut, path):
    flops = traced_chains[cut["chain"]][0]
    if cut["position"] >= len(flops):
        raise CheckError(f"cut position {cut['position']} lies beyond chain {cut['chain']}")
    name = flops[cut["position"]][0]
    start, end = netlist.spans[name]
    body = netlist.text[start:end]
    cut_body, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SCD(1'b0)", body)
    if count != 1:
        raise CheckError(f"cannot cut the scan input of {plain(name)}")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + cut_body + netlist.text[end:])
    return plain(name)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: {' '.join(command[:3])} .. (see {log})")
    return result.returncode


def simulate(work, netlist_path, top, bench, cell_files, delays, invert, threads):
    objects = os.path.join(work, "obj")
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", f"-DSCAN_TOP={top}",
             "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--top-module", "scan_shift_tb",
             "-Mdir", objects, "-o", "scan_sim", *cell_files, *sim_models.sram_files(), netlist_path, bench]
    start = time.time()
    if run(build, os.path.join(work, "build.log"), 900) != 0:
        raise CheckError(f"verilator build failed (see {work}/build.log)")
    print(f"built in {time.time() - start:.0f} s", flush=True)

    plusargs = [f"+delay{chain}={delay}" for chain, delay in enumerate(delays)]
    plusargs.append(f"+invert={invert:x}")
    log = os.path.join(work, "run.log")
    start = time.time()
    code = run([os.path.join(objects, "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs],
               log, 300)
    print(f"simulated in {time.time() - start:.0f} s", flush=True)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return code, lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/flow/results")
    parser.add_argument("--report", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--top", help="the block's top, which the netlist must hold")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/own_checks/scan_sim")
    parser.add_argument("--cut", help="JSON file naming a chain and position whose scan input is tied low")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    failures = []
    work = os.path.abspath(arguments.work + ("_cut" if arguments.cut else ""))
    os.makedirs(work, exist_ok=True)

    netlist_path, stage = newest_netlist(arguments.results)
    print(f"netlist {netlist_path} ({stage})")
    report = read_report(arguments.report)
    print(f"report {arguments.report}: {len(report)} chains")

    cell_files = sim_models.write_liberty_cells(os.path.join(work, "cells"))
    directions = sim_models.module_ports(cell_files + sim_models.sram_files())
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read(), directions)
    if arguments.top and netlist.module != arguments.top:
        raise CheckError(f"netlist holds module {netlist.module}, not {arguments.top}")
    print(f"top {netlist.module}")
    if netlist.scan_width != len(report):
        raise CheckError(f"netlist has {netlist.scan_width} scan inputs, the report {len(report)} chains")
    limit = sum(1 for cell in netlist.cells.values() if "sdf" in cell)

    # the bad case: a copy with one scan input tied low, checked like the real netlist
    if arguments.cut:
        with open(arguments.cut) as handle:
            cut = json.load(handle)
        traced = {chain: netlist.trace(chain, limit) for chain in report}
        netlist_path = os.path.join(work, f"{stage}_cut.v")
        name = cut_netlist(netlist, traced, cut, netlist_path)
        print(f"cut: scan input of {name} (chain {cut['chain']}, flop {cut['position']}) tied low in {netlist_path}")
        with open(netlist_path) as handle:
            netlist = Netlist(handle.read(), directions)

    # structure against the flow's report
    invert = 0
    for chain, expected in sorted(report.items()):
        traced = netlist.trace(chain, limit)
        summary, problems = compare(traced, expected)
        if traced[2]:
            invert |= 1 << chain
        verdict = "FAIL" if problems else "PASS"
        print(f"chain {chain} {summary}, report {expected['length']} flops {expected['lockups']} lockups: {verdict}")
        for problem in problems:
            print(f"  {problem}")
            failures.append(f"chain {chain}: {problem}")

    # Both clocks run in phase. A lockup latch is transparent while apb_clk is low, so it hands on
    # the value launched at the previous edge and adds no cycle to the chain.
    delays = [report[chain]["length"] for chain in sorted(report)]
    code, lines, log = simulate(work, netlist_path, netlist.module, os.path.abspath(arguments.bench), cell_files,
                                delays, invert, arguments.threads)
    results = {}
    verdict = None
    for line in lines:
        match = CHAIN_LINE.fullmatch(line.strip())
        if match:
            results[int(match.group(1))] = match
        elif line.strip() in ("SHIFT PASS", "SHIFT FAIL"):
            verdict = line.strip()
        elif line.startswith("ERROR"):
            failures.append(f"bench: {line.strip()}")
    if code != 0:
        failures.append(f"simulation exited with {code} (see {log})")
    if verdict is None:
        failures.append(f"simulation printed no verdict (see {log})")
    for chain in sorted(report):
        match = results.get(chain)
        if match is None:
            failures.append(f"chain {chain}: no shift result (see {log})")
            continue
        delay, bits, mismatches = int(match.group(2)), int(match.group(3)), int(match.group(4))
        text = f"chain {chain} shift delay {delay} checked {bits} bits, {mismatches} mismatches"
        if mismatches == 0 and delay == delays[chain] and bits > delay:
            print(f"{text}: PASS")
        else:
            text += f", first at cycle {match.group(5)}, pattern returns at delay {match.group(6)}" \
                if match.group(5) else ""
            print(f"{text}: FAIL")
            failures.append(text)
    if verdict == "SHIFT FAIL" and not any("mismatches" in failure for failure in failures):
        failures.append("bench reports SHIFT FAIL")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"scan-sim FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"scan-sim PASS: {len(report)} chains shift through {stage}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, sim_models.ModelError, OSError) as error:
        print(f"scan-sim FAIL: {error}")
        sys.exit(1)
