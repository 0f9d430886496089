#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL with eqcheck, in functional mode.

eqcheck refuses paths through links and inputs in its own folder, so the job runs in the
real work folder with its inputs one folder below. The scan outputs are taken off both
sides and scan_en and test_mode are held at 0, so the stitched chains are compared in
functional mode. Both resets are named: without them no relation between the registers is
found, since the golden's x values leave its registers free.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_scan_out(source, target):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: no module header in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("equiv: the netlist has no scan_out port")
    kept = ", ".join(p for p in ports if p != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit("equiv: no declaration of scan_out in the netlist")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--workers", help="the top's WORKERS parameter, for a top that has one")
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="3000")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    libs = []
    for lib in args.libs:
        libs.append(os.path.join("in", os.path.basename(lib)))
        shutil.copy(lib, os.path.join(work, libs[-1]))

    reference = subprocess.run(
        ["gatesyn", "ref", "--top", args.top] + (["-G", f"WORKERS={args.workers}"] if args.workers else []) + ["-I", "rtl",
         "--remove-port", "scan_out", "--findings", os.path.join(inputs, "ref.findings"),
         "-o", os.path.join(inputs, "ref.v"), "--threads", args.threads]
        + [arg for lib in args.libs for arg in ("--lib", lib)] + args.rtl)
    if reference.returncode != 0:
        sys.exit(f"equiv: the reference failed (exit {reference.returncode})")
    strip_scan_out(args.netlist, os.path.join(inputs, "net.v"))

    with open(os.path.join(inputs, "ref.findings")) as handle:
        findings = {line.split()[0] for line in handle if line.strip()}
    dont_care = findings & {"x", "undriven", "full_case", "parallel_case"}

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'apb_clk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "reset: {rst_n: 0, apb_rst_n: 0}",
        "reset_cycles: 4",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {result.returncode} (only 0 passes)")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
