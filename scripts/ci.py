#!/usr/bin/env python3
"""Run the continuous-integration steps side by side within the machine's cores, and report each one."""
import argparse
import os
import signal
import subprocess
import sys
import time
from dataclasses import dataclass

# thread budget
CORES = 15
FLOW_THREADS = 6
FUNCTION_THREADS = 4
FUNCTION_W2_THREADS = 3
FLOW_W2_THREADS = 2
EARLY_THREADS = 1

CONFIG = "signoff/pirita_demod.toml"
CONFIG_140 = "signoff/pirita_demod_140.toml"
PLACED_DEF = "build/flow/results/3_place.def"
CONFIG_W2 = "signoff/pirita_demod_w2.toml"
PLACED_DEF_W2 = "build/flow_w2/results/3_place.def"
W2 = "DESIGN=pirita_demod_w2"


@dataclass
class Step:
    name: str
    command: list
    threads: int = 1
    after: tuple = ()


# Listed in the order they start when threads come free: the four-worker flow, whose own checks
# follow it, and both blocks' function checks first, because these set the time.
# Every make step on the layout gets the same THREADS, because the flow's stamps hold it and a
# step with another count would rebuild the layout under the steps beside it.
# The own check cases read the port figures that the own checks write, and both rebuild the
# hand-off views, so the two never run side by side.
# The sign-off starts a tool that wants several cores once one is free, so the function step
# can go a few threads over its -j for a while.
STEPS = [
    Step("flow", ["make", "ci-flow", f"THREADS={FLOW_THREADS}"], FLOW_THREADS),
    Step("function", ["signoff", "run", CONFIG, "-j", str(FUNCTION_THREADS),
                      "--only", "lock,design,bench,coverage,mutants,faults", "--out", "build/signoff/ci_function"],
         FUNCTION_THREADS),
    Step("function_w2", ["signoff", "run", CONFIG_W2, "-j", str(FUNCTION_W2_THREADS),
                         "--only", "lock,design,bench,coverage,mutants,faults", "--out", "build/signoff/ci_function_w2"],
         FUNCTION_W2_THREADS),
    Step("flow_w2", ["make", "ci-flow", W2, f"THREADS={FLOW_W2_THREADS}"], FLOW_W2_THREADS),
    Step("own_checks", ["make", "own-checks", f"THREADS={FLOW_THREADS}"], FLOW_THREADS, ("flow",)),
    Step("own_check_cases", ["make", "own-check-cases", f"THREADS={FLOW_THREADS}"], FLOW_THREADS, ("own_checks",)),
    Step("early_w2", ["signoff", "run", CONFIG_W2, "-j", str(EARLY_THREADS), "--early", PLACED_DEF_W2],
         EARLY_THREADS, ("flow_w2",)),
    Step("pin_check_case_w2", ["make", "pin-check-case", W2, f"THREADS={FLOW_W2_THREADS}"], 1, ("flow_w2",)),
    Step("early", ["signoff", "run", CONFIG, "-j", str(EARLY_THREADS), "--early", PLACED_DEF],
         EARLY_THREADS, ("flow",)),
    Step("early_140", ["signoff", "run", CONFIG_140, "-j", str(EARLY_THREADS), "--early", PLACED_DEF],
         EARLY_THREADS, ("flow",)),
    Step("floorplan_check_case", ["make", "check-cases"], 1, ("flow",)),
    Step("pin_check_case", ["make", "pin-check-case", f"THREADS={FLOW_THREADS}"], 1, ("flow",)),
    Step("model", ["python3", "-m", "pytest", "-q", "tests/test_model.py"]),
    Step("eco_logic", ["python3", "-m", "pytest", "-q", "tests/test_eco.py"]),
    Step("eco_cases", ["make", "eco-cases"]),
]


def report(step, passed, minutes, log_path, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {step.name:22s} {minutes:5.1f} min  {' '.join(step.command)}", flush=True)
    if reason:
        print(f"      {reason}")
        return
    with open(log_path) as log:
        for line in log.read().splitlines()[-6:]:
            print(f"      {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci")
    arguments = parser.parse_args()

    subprocess.run(["mkdir", "-p", arguments.logs], check=True)
    waiting = [step for step in STEPS if not arguments.only or step.name in arguments.only]
    if not waiting:
        sys.exit("ci: no step selected")
    selected = {step.name for step in waiting}

    results = {}
    running = {}
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
    try:
        while waiting or running:
            for step in list(waiting):
                # a step left out by --only is not waited for
                needed = [name for name in step.after if name in selected]
                if any(results.get(name) is False for name in needed):
                    waiting.remove(step)
                    results[step.name] = False
                    broken = ", ".join(name for name in needed if results.get(name) is False)
                    report(step, False, 0, None, f"not run, because {broken} failed")
                    continue
                if not all(results.get(name) for name in needed):
                    continue
                if sum(entry[0].threads for entry in running.values()) + step.threads > CORES:
                    continue
                log_path = f"{arguments.logs}/{step.name}.log"
                log = open(log_path, "w")
                environment = os.environ | {"OMP_NUM_THREADS": str(step.threads)}
                process = subprocess.Popen(step.command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                           start_new_session=True)
                running[process.pid] = (step, process, log, log_path, time.time())
                waiting.remove(step)

            if not running:
                if waiting:
                    sys.exit(f"ci: {waiting[0].name} needs more than {CORES} threads")
                break
            pid, status = os.wait()
            if pid not in running:
                continue
            step, process, log, log_path, start = running.pop(pid)
            process.returncode = os.waitstatus_to_exitcode(status)
            log.close()
            results[step.name] = process.returncode == 0
            report(step, results[step.name], (time.time() - start) / 60, log_path)
    finally:
        # Each step runs in a session of its own, so a stopped run stops the tools under every step too.
        for step, process, log, log_path, start in running.values():
            os.killpg(process.pid, signal.SIGTERM)

    passed = sum(1 for result in results.values() if result)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
