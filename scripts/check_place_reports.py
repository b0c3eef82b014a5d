#!/usr/bin/env python3
"""Judges the placed design's reports: constraints, macros, supplies, timing.

    check_place_reports.py CHECK_DIR [MACRO_COUNT]
"""
import re
import sys
from pathlib import Path


def read(folder, name, failures):
    path = folder / name
    if not path.is_file():
        failures.append(f"{name}: missing")
        return None
    return path.read_text()


def main():
    folder = Path(sys.argv[1])
    macro_count = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    failures = []

    # Constraints that match nothing, read from the markers in the log
    log = read(folder, "place_checks.log", failures)
    if log is not None:
        match = re.search(r"^=== constraints begin$(.*?)^=== constraints end$", log, re.S | re.M)
        if not match:
            failures.append("place_checks.log: constraint markers missing")
        else:
            for line in match.group(1).splitlines():
                if re.search(r"warning|error", line, re.I):
                    failures.append(f"constraints: {line.strip()}")

    # Unconstrained endpoints and other holes in the constraints
    setup = read(folder, "check_setup.rpt", failures)
    if setup is not None:
        for line in setup.splitlines():
            if line.strip():
                failures.append(f"check_setup: {line.strip()}")

    # Macros
    macros = read(folder, "macros.rpt", failures)
    if macros is not None:
        lines = [line for line in macros.splitlines() if line.strip()]
        if len(lines) != macro_count:
            failures.append(f"macros.rpt: {len(lines)} macros, expected {macro_count}")
        failures += [f"macro {line}" for line in lines if not line.endswith(" legal")]

    # Supplies
    supplies = read(folder, "supplies.rpt", failures)
    if supplies is not None:
        for net in ("VDD", "VSS"):
            if f"{net} connected" not in supplies:
                failures.append(f"supply {net} not connected")
        if "open supply pins 0" not in supplies:
            failures.append("supply pins left open")

    # Placement legality
    placement = read(folder, "placement.rpt", failures)
    if placement is not None and placement.strip() != "legal":
        failures.append("check_placement: " + placement.strip())

    # Timing, reported and not judged: the flow stops before the clock tree
    summary = read(folder, "timing_summary.rpt", failures)
    if summary is not None:
        print(summary.strip())

    for failure in failures:
        print("FAIL", failure)
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed: placed-design checks ({len(failures)} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
