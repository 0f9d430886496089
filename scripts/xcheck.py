#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output may be unknown after reset."""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

SUMMARY = re.compile(r"XCHECK clk cycles (\d+) apb_clk cycles (\d+) words (\d+) reads (\d+) errors (\d+)")
MINIMUM_CYCLES = 300


class CheckError(Exception):
    pass


def rtl_copy(work, patch):
    """A copy of rtl/ with the patch applied, and the root it stands in."""
    root = os.path.join(work, "patched")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    print(f"patched copy of rtl/ in {root}: {result.stdout.strip()}")
    return root


def file_list(work, root, design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design.get("top")
    if not top:
        raise CheckError(f"{design_path} names no top")
    cells = os.path.join(sim_models.STDCELL_VERILOG, "sg13g2_stdcell.v")
    primitives = os.path.join(sim_models.STDCELL_VERILOG, "sg13g2_udp.v")
    for path in (cells, primitives):
        if not os.path.isfile(path):
            raise CheckError(f"cell model missing: {path}")
    lines = ["+define+FUNCTIONAL", f"+define+XCHECK_TOP={top}", f"+incdir+{os.path.join(root, 'rtl')}",
             f"-v {primitives}", f"-v {cells}"]
    lines += sim_models.sram_files()
    for path in design["files"]:
        source = os.path.join(root, path)
        if not os.path.isfile(source):
            raise CheckError(f"RTL file missing: {source}")
        lines.append(source)
    lines.append(os.path.abspath("tb/xcheck_tb.sv"))
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("FOURSTATE_SIM"),
                        help="command with {files} and {top} in place of the file list and the top")
    parser.add_argument("--design", default="design.json", help="design description with the top and its files")
    parser.add_argument("--patch", help="patch to apply to a copy of the RTL first")
    parser.add_argument("--work", default="build/own_checks/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    if not arguments.simulator or "{files}" not in arguments.simulator or "{top}" not in arguments.simulator:
        raise CheckError("no simulator command with {files} and {top} (set FOURSTATE_SIM in tools/flow.mk)")
    work = os.path.abspath(arguments.work + ("_case" if arguments.patch else ""))
    os.makedirs(work, exist_ok=True)
    root = rtl_copy(work, arguments.patch) if arguments.patch else os.getcwd()
    files, top = file_list(work, root, arguments.design)
    print(f"top {top}, files {files}")

    command = [part.replace("{files}", files).replace("{top}", "xcheck_tb")
               for part in shlex.split(arguments.simulator)]
    log = os.path.join(work, "run.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {arguments.timeout} s (see {log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    print(f"simulated in {time.time() - start:.0f} s, log {log}")

    failures = []
    summary = None
    verdicts = []
    for line in lines:
        line = line.strip()
        if line.startswith("ERROR"):
            print(f"  {line}")
        elif SUMMARY.fullmatch(line):
            summary = SUMMARY.fullmatch(line)
        elif line in ("XCHECK PASS", "XCHECK FAIL"):
            verdicts.append(line)
        elif line.startswith("XCHECK"):
            failures.append(f"unparsed line: {line}")
    if result.returncode != 0:
        failures.append(f"simulator exited with {result.returncode}")
    if verdicts != ["XCHECK PASS"]:
        failures.append(f"bench ends in {' then '.join(verdicts) or 'no verdict'}")
    if summary is None:
        failures.append("no XCHECK summary line")
    else:
        core, apb, words, reads, errors = (int(summary.group(n)) for n in range(1, 6))
        print(f"checked {core} clk and {apb} apb_clk cycles, {words} output words, {reads} APB reads, "
              f"{errors} unknowns")
        if min(core, apb) < MINIMUM_CYCLES:
            failures.append(f"fewer than {MINIMUM_CYCLES} cycles checked")
        if reads < 1:
            failures.append("no APB read completed")
        if words < 1:
            failures.append("no output word, so out_tdata went unchecked")
        if errors:
            failures.append(f"{errors} unknown outputs")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("xcheck FAIL")
        sys.exit(1)
    print("xcheck PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, sim_models.ModelError) as error:
        print(f"xcheck FAIL: {error}")
        sys.exit(1)
