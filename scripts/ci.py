#!/usr/bin/env python3
"""Run the continuous-integration steps in order and report each one."""
import argparse
import subprocess
import sys
import time

CONFIG = "signoff/pirita_demod.toml"
CONFIG_140 = "signoff/pirita_demod_140.toml"
PLACED_DEF = "build/flow/results/3_place.def"

STEPS = [
    ("model", ["python3", "-m", "pytest", "-q", "tests/test_model.py"]),
    ("eco_logic", ["python3", "-m", "pytest", "-q", "tests/test_eco.py"]),
    ("eco_cases", ["make", "eco-cases"]),
    ("function", ["signoff", "run", CONFIG, "--only", "lock,design,bench,coverage,mutants,faults",
                  "--out", "build/signoff/ci_function"]),
    ("bench_workers2", ["make", "bench-workers2"]),
    ("flow", ["make", "ci-flow"]),
    ("floorplan_check_case", ["make", "check-cases"]),
    ("own_checks", ["make", "own-checks"]),
    ("own_check_cases", ["make", "own-check-cases"]),
    ("early", ["signoff", "run", CONFIG, "--early", PLACED_DEF]),
    ("early_140", ["signoff", "run", CONFIG_140, "--early", PLACED_DEF]),
]


def run_step(name, command, log_folder):
    log_path = f"{log_folder}/{name}.log"
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    with open(log_path) as log:
        tail = log.read().splitlines()[-6:]
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict}  {name:22s} {minutes:5.1f} min  {' '.join(command)}", flush=True)
    for line in tail:
        print(f"      {line}")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci")
    arguments = parser.parse_args()

    subprocess.run(["mkdir", "-p", arguments.logs], check=True)
    selected = [step for step in STEPS if not arguments.only or step[0] in arguments.only]
    if not selected:
        sys.exit("ci: no step selected")

    passed = 0
    failed = 0
    for name, command in selected:
        if run_step(name, command, arguments.logs):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
