#!/usr/bin/env python3
"""Interleaver network bench runs and their read latency bound."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

RUNS = [("seed_1", ["+seed=1"]), ("seed_2", ["+seed=2"]), ("dense_stalls", ["+test=dense_stalls"])]
LATENCY_LIMIT = 6
FIGURE = re.compile(r"FIGURE (\w+) (\d+)")
HEADER = re.compile(r"test \w+, seed \d+, (\d+) workers, clk period [\d.]+ ns")


def judge(lines, workers):
    """Problems of one run log, and its read_latency_max or None."""
    problems = []
    figures = []
    verdicts = []
    counts = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line.startswith("test "):
            match = HEADER.fullmatch(line)
            if not match:
                problems.append(f"line {number}: unparsed header: {line}")
            else:
                counts.append(int(match.group(1)))
        elif line.startswith("FIGURE"):
            match = FIGURE.fullmatch(line)
            if not match:
                problems.append(f"line {number}: unparsed figure: {line}")
            elif match.group(1) == "read_latency_max":
                figures.append(int(match.group(2)))
        elif line.startswith("BENCH"):
            if line not in ("BENCH PASS", "BENCH FAIL"):
                problems.append(f"line {number}: unparsed verdict: {line}")
            else:
                verdicts.append(line)
        elif "read_latency_max" in line:
            problems.append(f"line {number}: unparsed line: {line}")
    if not counts:
        problems.append("no header with the worker count")
    elif counts != [workers]:
        problems.append(f"run at {' then '.join(map(str, counts))} workers, not {workers}")
    if verdicts != ["BENCH PASS"]:
        problems.append(f"run ends in {' then '.join(verdicts) or 'no verdict'}, not BENCH PASS")
    if not figures:
        problems.append("no FIGURE read_latency_max")
    elif len(figures) > 1:
        problems.append(f"{len(figures)} FIGURE read_latency_max lines")
    elif figures[0] > LATENCY_LIMIT:
        problems.append(f"read_latency_max {figures[0]} exceeds {LATENCY_LIMIT}")
    return problems, figures[0] if len(figures) == 1 else None


def report(name, problems, latency):
    shown = "missing" if latency is None else latency
    print(f"{name}: read_latency_max {shown}: {'FAIL' if problems else 'PASS'}")
    for problem in problems:
        print(f"  {problem}")
    return not problems


def build(work, design_path, workers, threads):
    with open(design_path) as handle:
        design = json.load(handle)
    clock_gate = sim_models.write_clock_gate(os.path.join(work, "cells"))
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", f"-DBENCH_WORKERS={workers}",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--top-module", "network_tb",
               "-Mdir", objects, "-o", "network_tb", clock_gate, *sim_models.sram_files(), *design["files"],
               "tb/network_tb.sv"]
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise RuntimeError(f"verilator build failed (see {log})")
    return os.path.join(objects, "network_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--workers", type=int, default=4, help="the block's worker count, at which the network runs")
    parser.add_argument("--log", nargs="+", help="check stored run logs instead of running the bench")
    parser.add_argument("--work", default="build/own_checks/read_bound")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    passed = True
    if arguments.log:
        for path in arguments.log:
            with open(path) as handle:
                problems, latency = judge(handle.read().splitlines(), arguments.workers)
            passed &= report(path, problems, latency)
    else:
        os.makedirs(arguments.work, exist_ok=True)
        print(f"network bench at {arguments.workers} workers, files of {arguments.design}")
        start = time.time()
        binary = build(arguments.work, arguments.design, arguments.workers, arguments.threads)
        print(f"built in {time.time() - start:.0f} s", flush=True)
        for name, plusargs in RUNS:
            log = os.path.join(arguments.work, f"{name}.log")
            start = time.time()
            with open(log, "w") as handle:
                try:
                    result = subprocess.run([binary, "+verilator+rand+reset+2", *plusargs], stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=300)
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "time-out"
            with open(log) as handle:
                problems, latency = judge(handle.read().splitlines(), arguments.workers)
            if code != 0:
                problems.append(f"bench exited with {code} (see {log})")
            print(f"{' '.join(plusargs)} ran in {time.time() - start:.0f} s")
            passed &= report(name, problems, latency)

    print(f"read-bound {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, subprocess.TimeoutExpired, sim_models.ModelError) as error:
        print(f"read-bound FAIL: {error}")
        sys.exit(1)
