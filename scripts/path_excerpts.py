#!/usr/bin/env python3
"""Worst timing paths from sign-off's path reports, as short text excerpts.

    path_excerpts.py SIGNOFF_OUT [--count 5]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt in the sign-off run's folder
and prints, for setup and hold at every corner of each mode (slow, typical,
fast), the worst paths over all path groups: slack, start and end point,
and the data arrival time.
"""
import argparse
import re
import sys
from pathlib import Path


def read_paths(report):
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        arrival = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and arrival and slack):
            raise SystemExit(f"{report}: a path that could not be read, starting at {start}")
        paths.append((float(slack.group(1)), group.group(1), start, end.group(1), float(arrival.group(1))))
    if not paths:
        raise SystemExit(f"{report}: no path found")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    timing = arguments.signoff_out / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"{timing}: no modes")
    for mode in modes:
        corners = {path.name: path for path in (timing / mode).iterdir() if path.is_dir()}
        order = [name for prefix in ("slow", "typ", "fast") for name in sorted(corners) if name.startswith(prefix)]
        if not any(name.startswith("slow") for name in order) or not any(name.startswith("fast") for name in order):
            sys.exit(f"{timing / mode}: expected a slow and a fast corner, found {sorted(corners)}")
        for check, corner in [(check, corner) for corner in order for check in ("setup", "hold")]:
            paths = read_paths(corners[corner] / f"{check}.rpt")
            print(f"{mode} {corner} {check}: worst {min(arguments.count, len(paths))} of {len(paths)} reported paths")
            print(f"  {'slack':>8}  {'arrival':>8}  group         startpoint -> endpoint")
            for slack, group, start, end, arrival in paths[:arguments.count]:
                print(f"  {slack:8.4f}  {arrival:8.4f}  {group:<12}  {start} -> {end}")
            print()


if __name__ == "__main__":
    main()
