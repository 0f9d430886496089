"""Poppy's SDF annotation summary and timing-check report, for TIMING_SIM in flow.mk.

With +no_notifier the checks only report, so every violation is a row of the -tchk_report file
and the log ends with their count.
"""
import collections
import re

Violation = collections.namedtuple("Violation", "time_ps instance cell check reference_ps event_ps limit_ps short_ps")

REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
TOTAL = re.compile(r"^\[tchk\] timing checks \(([^)]*)\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
ANNOTATION = re.compile(r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): (.*)$")
FIELDS = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "paths": r"IOPATH (\d+) \((\d+) applied\)",
    "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "parse_errors": r"parse errors (\d+)",
    "infeasible": r"(\d+) infeasible",
    "instances": r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not",
}


class ReadError(Exception):
    pass


def annotation(log_text):
    """Counts of the SDF annotation, one summary line a file."""
    lines = [line for line in log_text.splitlines() if line.startswith("[sdf] ")]
    if len(lines) != 1:
        raise ReadError(f"{len(lines)} SDF annotation summaries in the simulator's log, expected one")
    match = ANNOTATION.match(lines[0])
    if not match:
        raise ReadError(f"unparsed SDF summary: {lines[0][:200]}")
    counts = {}
    for name, pattern in FIELDS.items():
        found = re.search(pattern, match.group(4))
        if not found:
            raise ReadError(f"SDF summary without {name}: {lines[0][:200]}")
        counts[name] = tuple(int(value) for value in found.groups())
    return counts


def annotation_faults(counts):
    """What keeps the annotation from being whole, apart from checks that the caller accounts for."""
    faults = []
    matched, total, missing, mismatched = counts["cells"]
    if matched != total or missing or mismatched:
        faults.append(f"cells {matched} of {total} matched, {missing} not found, {mismatched} of another type")
    if counts["paths"][0] != counts["paths"][1]:
        faults.append(f"cell delays {counts['paths'][1]} of {counts['paths'][0]} applied")
    if counts["wires"][2]:
        faults.append(f"{counts['wires'][2]} wire delays unresolved")
    if counts["parse_errors"][0]:
        faults.append(f"{counts['parse_errors'][0]} SDF parse errors")
    if counts["infeasible"][0]:
        faults.append(f"{counts['infeasible'][0]} negative checks infeasible")
    return faults


def unapplied_checks(counts):
    total, applied = counts["checks"]
    return total - applied


def violations(report_path, log_text, scope):
    """Every row of the report, instance names relative to the scope; the log's count must agree."""
    totals = [TOTAL.match(line) for line in log_text.splitlines() if line.startswith("[tchk] ")]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        raise ReadError(f"{len(totals)} timing-check totals in the simulator's log, expected one")
    if "report-only" not in totals[0].group(1):
        raise ReadError(f"timing checks ran as '{totals[0].group(1)}', not report-only")
    expected = int(totals[0].group(2))

    rows = []
    with open(report_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise ReadError(f"{report_path}: unexpected header {lines[:1]}")
    prefix = scope + "."
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not fields[1].startswith(prefix) \
                or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)):
            raise ReadError(f"{report_path} line {number} unparsed: {line[:200]}")
        rows.append(Violation(int(fields[0]), fields[1][len(prefix):], fields[2], fields[3], int(fields[4]),
                              int(fields[5]), int(fields[6]), int(fields[7])))
    if len(rows) != expected:
        raise ReadError(f"{report_path} has {len(rows)} rows, the log counts {expected} violations")
    return rows
