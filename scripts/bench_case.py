#!/usr/bin/env python3
"""One run of a unit bench on the RTL, or on a patched copy of it, with its verdict as exit code.

Exit 0 on BENCH PASS, 1 on BENCH FAIL, 2 when the run gives no verdict (a patch that does not
apply, a missing file, a crash or a time-out).
"""
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models


class CaseError(Exception):
    pass


def rtl_root(work, patch):
    if not patch:
        return os.getcwd()
    root = os.path.join(work, "patched")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return root


def file_list(work, root, design_path, bench):
    with open(design_path) as handle:
        design = json.load(handle)
    lines = []
    for path in design["files"]:
        source = os.path.join(root, path)
        if not os.path.isfile(source):
            raise CaseError(f"RTL file missing: {source}")
        lines.append(source)
    lines.append(sim_models.write_clock_gate(work))
    if not os.path.isfile(bench):
        raise CaseError(f"bench missing: {bench}")
    lines.append(os.path.abspath(bench))
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        root = rtl_root(args.work, args.patch)
        files = file_list(args.work, root, args.design, args.bench)
        command = shlex.split(args.simulator.format(files=files, top=args.top)) + shlex.split(args.plusargs)
        print("run: " + " ".join(command))
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (CaseError, sim_models.ModelError) as error:
        print(f"ERROR {error}")
        return 2
    except subprocess.TimeoutExpired:
        print(f"ERROR the run did not end within {args.timeout} s")
        return 2

    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith(("ERROR", "test ", "reset edges", "short resets")) or "BENCH" in line:
            print(line)
    verdicts = [line for line in output.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        print(f"ERROR the run gave {len(verdicts)} verdicts, exit code {result.returncode}")
        return 2
    return 0 if verdicts[0] == "BENCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
