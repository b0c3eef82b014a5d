#!/usr/bin/env python3
"""Hold slack of the flow's global-route estimate against extraction.

Reads the endpoint reports of scripts/hold_endpoints.tcl for the two stages
(DIR/grt/CORNER.rpt and DIR/final/CORNER.rpt), pairs the endpoints, and
prints, per corner, how much the estimate's slack exceeds the extracted one
(estimate minus extracted) on the endpoints whose estimated slack lies under
--near ns, which are the ones hold repair works on.

    hold_correlation.py DIR [--corners slow fast] [--near 0.3]
"""

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)")
PORT = re.compile(r"^(\S+)\s+\(output\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)")


def read(path):
    slacks = {}
    unread = 0
    for line in open(path):
        line = line.rstrip("\n")
        match = LINE.match(line) or PORT.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif re.search(r"\((MET|VIOLATED)\)", line):
            unread += 1
    if unread:
        raise SystemExit(f"{path}: {unread} endpoint lines not read")
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--near", type=float, default=0.3)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    for corner in args.corners:
        estimate = read(f"{args.dir}/grt/{corner}.rpt")
        extracted = read(f"{args.dir}/final/{corner}.rpt")
        pairs = [(name, estimate[name], extracted[name]) for name in estimate
                 if name in extracted and estimate[name] < args.near]
        if not pairs:
            raise SystemExit(f"{corner}: no endpoint under {args.near} ns in both reports")
        deltas = [e - x for _, e, x in pairs]
        print(f"{corner}: {len(pairs)} endpoints under {args.near} ns at global route "
              f"(of {len(estimate)} and {len(extracted)} reported)")
        print(f"  estimate - extracted (ns): mean {statistics.mean(deltas):+.4f}, "
              f"median {statistics.median(deltas):+.4f}, 95% {quantile(deltas, 0.95):+.4f}, "
              f"99% {quantile(deltas, 0.99):+.4f}, max {max(deltas):+.4f}, min {min(deltas):+.4f}")
        print(f"  worst extracted slack among them: {min(x for _, _, x in pairs):+.4f} ns")
        for name, e, x in sorted(pairs, key=lambda p: p[1] - p[2], reverse=True)[:args.worst]:
            print(f"  {e - x:+.4f}  {name}  estimate {e:+.4f}  extracted {x:+.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
