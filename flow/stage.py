#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp of a stage holds one sha256 over its input files, its settings and the stamp of
the stage before it. A stage whose stamp matches and whose outputs exist is skipped, so an
edit reruns the flow from the first stage that reads the edited file.
"""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(files, settings, after):
    sha = hashlib.sha256()
    for path in sorted(set(files)):
        sha.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).digest())
    for setting in settings:
        sha.update(b"setting\0" + setting.encode() + b"\0")
    for stamp in after:
        if not os.path.isfile(stamp):
            sys.exit(f"stage: {stamp} is missing; run the stage before this one")
        with open(stamp, "rb") as handle:
            sha.update(b"after\0" + handle.read())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True, help="folder of the stamp files")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[], help="stamps of earlier stages")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")
    os.makedirs(args.stamps, exist_ok=True)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    wanted = digest(args.inputs, args.settings, args.after)

    current = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if current == wanted and all(os.path.exists(path) for path in args.outputs):
        print(f"stage {args.name}: up to date ({wanted[:12]})")
        return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {args.name}: running", flush=True)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed after {elapsed:.0f} s (exit {result.returncode})")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: finished without {', '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    with open(os.path.join(args.stamps, args.name + ".seconds"), "w") as handle:
        handle.write(f"{elapsed:.0f}\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s ({wanted[:12]})")


if __name__ == "__main__":
    main()
