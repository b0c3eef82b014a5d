#!/usr/bin/env python3
"""Worst setup and hold slack of each path class, from a sign-off run.

    path_classes.py SIGNOFF_DIR [--near NS] [--worst N]

Reads the endpoint slacks that the sign-off's timing check leaves in
SIGNOFF_DIR/timing/MODE/CORNER/sta.tsv and sorts each endpoint into one of
the classes below by its endpoint and startpoint. Prints, for each mode,
corner, check and class, the worst slack and the endpoints within --near
of failing. Fails when a mode or corner has no report or a line can't be
read.
"""
import argparse
import pathlib
import re
import sys

CLASSES = [
    ("status", "status unit: counts and clock-gate enable",
     lambda end, start: end.startswith("u_core_status.")),
    ("sram_read", "SRAM read data to registers",
     lambda end, start: "u_macro/" in start),
    ("sram_input", "SRAM inputs",
     lambda end, start: "u_macro/" in end),
    ("fit_multiply", "fit lane multipliers and accumulators",
     lambda end, start: end.startswith("u_fit_lane.") and re.search(r"multiplier|acc|partial|chi|sum", end)),
    ("port", "ports under their budgets",
     lambda end, start: "/" not in end or "/" not in start),
    ("fit_other", "fit lane, other",
     lambda end, start: end.startswith("u_fit_lane.")),
    ("other", "the rest",
     lambda end, start: True),
]


def classify(end, start):
    for name, _, test in CLASSES:
        if test(end, start):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=pathlib.Path)
    parser.add_argument("--near", type=float, default=0.3)
    parser.add_argument("--worst", type=int, default=0, help="also list the N worst endpoints of each class")
    args = parser.parse_args()

    reports = sorted(args.signoff_dir.glob("timing/*/*/sta.tsv"))
    modes = {report.parent.parent.name for report in reports}
    if not reports or not {"func", "shift"} <= modes:
        sys.exit(f"FAIL timing reports of both modes missing under {args.signoff_dir}/timing")

    print(f"{'mode':6} {'corner':16} {'check':6} {'class':13} {'worst':>8} {'near':>6}  worst endpoint")
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        worst = {}
        for number, line in enumerate(report.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL {report}:{number}: unread slack line")
            side, kind, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if kind not in ("setup", "hold", "output setup", "output hold"):
                continue
            check = "setup" if side == "max" else "hold"
            entry = worst.setdefault((check, classify(end, start)), [])
            entry.append((slack, end, start))
        if not worst:
            sys.exit(f"FAIL {report}: no setup or hold slack")
        for check in ("setup", "hold"):
            for name, _, _ in CLASSES:
                paths = sorted(worst.get((check, name), []))
                if not paths:
                    continue
                slack, end, start = paths[0]
                near = sum(1 for path in paths if path[0] < args.near)
                print(f"{mode:6} {corner:16} {check:6} {name:13} {slack:8.3f} {near:6}  {end} from {start}")
                for slack, end, start in paths[1:args.worst]:
                    print(f"{'':6} {'':16} {'':6} {'':13} {slack:8.3f} {'':6}  {end} from {start}")
    print("classes: " + "; ".join(f"{name} = {text}" for name, text, _ in CLASSES))
    print(f"near: endpoints with less than {args.near} ns of slack")


if __name__ == "__main__":
    main()
