#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's RTL, testbench and cases."""
import argparse
import json
import sys


def relocate(path, folder):
    for prefix in ("rtl/", "tb/", "tests/cases"):
        if path.startswith(prefix):
            return f"{folder}/{path}"
    raise ValueError(f"{path} lies outside rtl/, tb/ and tests/cases")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the copy, rewritten in place")
    parser.add_argument("--folder", required=True, help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    folder = arguments.folder.rstrip("/")
    try:
        design["files"] = [relocate(path, folder) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [relocate(path, folder) for path in bench["files"]]
        bench["data"] = [relocate(path, folder) for path in bench["data"]]
    except ValueError as error:
        print(f"design_json: {error}", file=sys.stderr)
        return 1
    cases = f"+case_folder={folder}/tests/cases"
    bench["plusargs"] = [f"{cases} {run}" for run in bench["plusargs"]]
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
