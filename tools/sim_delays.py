"""Poppy's SDF annotation summary and timing-check report, read for scripts/run_delay_sim.py."""

import csv
import re

# ANNOTATION SUMMARY
# One line a file, "[sdf] FILE (Max, scope S): cells 36007/36007 matched (0 not found, 0 CELLTYPE mismatch); ...".
FIELDS = {
    "cells": r"cells (\d+)/\d+ matched",
    "cells_total": r"cells \d+/(\d+) matched",
    "cells_not_found": r"\((\d+) not found,",
    "celltype_mismatch": r"(\d+) CELLTYPE mismatch",
    "iopath": r"IOPATH (\d+) \(\d+ applied\)",
    "iopath_applied": r"IOPATH \d+ \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \(",
    "interconnect_applied": r"INTERCONNECT/PORT \d+ \((\d+) applied",
    "interconnect_unresolved": r"INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \(\d+ applied\)",
    "checks_applied": r"TIMINGCHECK \d+ \((\d+) applied\)",
    "empty_values": r"empty selected delval components (\d+)",
    "clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "infeasible": r"(\d+) infeasible",
    "instances_partial": r"fully annotated \((\d+) partial,",
    "instances_bare": r"partial, (\d+) not,",
    "paths_at_default": r"not, (\d+) path rows at default\)",
    "macros": r"macro shells: (\d+)/\d+ matched",
    "macros_total": r"macro shells: \d+/(\d+) matched",
}


def annotation(text, sdf):
    """The counts of the summary line for one SDF file, or None when the line is missing or a count is unread."""
    lines = [line for line in text.splitlines() if line.startswith("[sdf] %s " % sdf)]
    if len(lines) != 1:
        return None
    counts = {}
    for name, pattern in FIELDS.items():
        match = re.search(pattern, lines[0])
        if not match:
            return None
        counts[name] = int(match.group(1))
    return counts


def warnings(text):
    """Warnings that name an SDF file."""
    return [line for line in text.splitlines() if line.startswith("poppy: warning:") and ".sdf" in line]


def unapplied(line):
    """The count of a warning on entries that were not applied, or None for any other warning."""
    match = re.search(r"\.sdf: (\d+) entries were not applied$", line)
    return int(match.group(1)) if match else None


# TIMING CHECKS
# Every violation is a row of the report file (times in ps), and the run ends with
# "[tchk] timing checks (report-only, unit 1ps): N violation(s) on M instance(s)".
def check_summary(text):
    """(mode, violations) from the closing line, or None."""
    match = re.search(r"^\[tchk\] timing checks \(([\w-]+), unit 1ps\): (\d+) violation", text, re.M)
    return (match.group(1), int(match.group(2))) if match else None


def violations(path):
    """Rows of the report: time in ns, instance below the bench's top, cell and check."""
    rows = []
    with open(path, newline="") as report:
        for row in csv.DictReader(report, delimiter="\t"):
            rows.append({"ns": int(row["t"]) / 1000.0, "instance": row["instance"], "cell": row["cell"],
                         "check": row["check"].lstrip("$"), "short_ps": int(row["short_by"])})
    return rows
