#!/usr/bin/env python3
"""Writes and reads of each SRAM bank of the banked grade, summed over bench logs with the bank monitor.

    bank_counts.py LOG...

Every bank of the road, coordinate and matrix tables must be written and read
at least once over the runs. A log that is missing, has no BENCH PASS, or
lacks a bank's line fails the check.
"""
import re
import sys
from pathlib import Path

TABLES = ("road", "coordinate", "matrix")
BANKS = [(table, bank) for table in TABLES for bank in (0, 1)]
LINE = re.compile(r"^BANK (\w+) ([01]) writes (\d+) reads (\d+)$")


def read_log(path):
    """(counts by bank, problem or None) of one run's log."""
    if not path.is_file():
        return {}, "missing"
    counts = {}
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH FAIL"):
            return {}, line
        if line.startswith("BENCH PASS"):
            passed = True
        match = LINE.match(line)
        if match:
            counts[(match[1], int(match[2]))] = (int(match[3]), int(match[4]))
    if not passed:
        return {}, "no BENCH PASS"
    absent = [f"{table} bank {bank}" for table, bank in BANKS if (table, bank) not in counts]
    if absent:
        return {}, f"no monitor line for {', '.join(absent)}"
    return counts, None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    logs = [Path(name) for name in sys.argv[1:]]

    totals = {key: [0, 0, 0] for key in BANKS}
    problems = []
    for path in logs:
        counts, problem = read_log(path)
        if problem:
            problems.append(f"{path}: {problem}")
            continue
        for key, (writes, reads) in counts.items():
            if key in totals:
                totals[key][0] += writes
                totals[key][1] += reads
                totals[key][2] += 1 if writes or reads else 0

    print(f"bank accesses over {len(logs)} runs")
    print(f"{'table':12s} {'bank':>4s} {'writes':>8s} {'reads':>8s} {'runs':>5s}")
    for (table, bank), (writes, reads, runs) in totals.items():
        print(f"{table:12s} {bank:4d} {writes:8d} {reads:8d} {runs:5d}")

    for (table, bank), (writes, reads, _) in totals.items():
        if writes == 0:
            problems.append(f"{table} bank {bank} never written")
        if reads == 0:
            problems.append(f"{table} bank {bank} never read")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"bank coverage: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
