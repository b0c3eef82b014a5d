#!/usr/bin/env python3
"""Worst supply drop of the sign-off's IR results inside given boxes.

    ir_regions.py --ir SIGNOFF_DIR/ir --volts 1.2 --box NAME X0 Y0 X1 Y1 [--box ...] [--instance NAME PATTERN ...]

Reads NET.voltage.csv of each supply (VDD drops below the supply, VSS rises
above 0) and prints, for the whole block and for each box or instance
pattern, the worst drop in mV and percent and where it is. Fails on a
missing file, an unreadable line or a box that holds no terminal.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--instance", nargs=2, action="append", default=[], metavar=("NAME", "PATTERN"))
    args = parser.parse_args()

    regions = [("block", None)]
    regions += [(name, tuple(float(value) for value in box)) for name, *box in args.box]
    regions += [(name, re.compile(pattern)) for name, pattern in args.instance]
    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        path = args.ir / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"FAIL {path} missing")
            return 1
        worst = {name: None for name, _ in regions}
        with open(path) as stream:
            for row in csv.DictReader(stream):
                try:
                    x, y = float(row["X location"]), float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    print(f"FAIL {path}: unreadable line {row}")
                    return 1
                drop = volts if ground else args.volts - volts
                for name, where in regions:
                    if where is None:
                        inside = True
                    elif isinstance(where, tuple):
                        inside = where[0] <= x <= where[2] and where[1] <= y <= where[3]
                    else:
                        inside = bool(where.search(row["Instance"]))
                    if inside and (worst[name] is None or drop > worst[name][0]):
                        worst[name] = (drop, row["Instance"], x, y)
        for name, _ in regions:
            if worst[name] is None:
                print(f"FAIL {net} {name}: no terminal inside")
                failed = True
                continue
            drop, instance, x, y = worst[name]
            print(f"{net} {name}: worst {drop * 1000:.2f} mV ({100 * drop / args.volts:.3f}%) at {instance} ({x:.1f}, {y:.1f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
