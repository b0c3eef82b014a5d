#!/usr/bin/env python3
"""Gate between global and detailed routing: no overflow, setup nearly met, hold met, no broken limit.

Reads the global-route log (the final congestion table), and the slack and
limits reports that flow/global_route_post.tcl writes (the limits with
scan_mode free). Exits 1 when a figure is missing or misses its limit.
"""
import argparse
import re
import sys


def final_overflow(log_path):
    """Total overflow in tracks from the last congestion table, or None."""
    total = None
    in_table = False
    with open(log_path) as log:
        for line in log:
            if "Final congestion report" in line:
                in_table = True
                continue
            if in_table and line.startswith("Total"):
                total = int(line.split()[-1])
                in_table = False
    return total


def slacks(slack_path):
    """{(corner, check): wns} from the stage slack report."""
    found = {}
    with open(slack_path) as report:
        for line in report:
            match = re.match(r"(\S+)\s+(setup|hold)\s+wns\s+(-?[\d.]+) ns", line)
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


def limit_violations(limits_path):
    """Pins over a slew, capacitance or fanout limit in the stage limits report."""
    text = open(limits_path).read()
    return [line.split()[0] for line in text.splitlines() if "VIOLATED" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--limits", required=True, help="slew, capacitance and fanout report of the stage")
    parser.add_argument("--setup-limit", type=float, required=True, help="least setup WNS in ns")
    parser.add_argument("--overflow-limit", type=int, default=0,
                        help="most overflow in tracks; above 0 only for a first pass that must reach GDS")
    arguments = parser.parse_args()

    failures = []
    overflow = final_overflow(arguments.log)
    if overflow is None:
        failures.append("no final congestion table in the global-route log")
    else:
        print(f"overflow {overflow} tracks")
        if overflow > arguments.overflow_limit:
            failures.append(f"overflow of {overflow} tracks")

    found = slacks(arguments.slack)
    if not any(check == "setup" for _, check in found) or not any(check == "hold" for _, check in found):
        failures.append("setup or hold slack missing from the slack report")
    for (corner, check), wns in sorted(found.items()):
        limit = arguments.setup_limit if check == "setup" else 0.0
        print(f"{corner} {check} wns {wns:.3f} ns (limit {limit:.3f})")
        if wns < limit:
            failures.append(f"{corner} {check} WNS {wns:.3f} ns under {limit:.3f} ns")

    try:
        violations = limit_violations(arguments.limits)
    except OSError as error:
        failures.append(f"no limits report: {error}")
    else:
        print(f"pins over a slew, capacitance or fanout limit: {len(violations)}")
        if violations:
            failures.append(f"{len(violations)} pins over a limit, first {violations[0]}")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    print("global route: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
