#!/usr/bin/env python3
"""Design description and file list of a patched RTL copy (the ECO, a grade).

    eco_design.py DESIGN_JSON SOURCE_DIR OUT_JSON OUT_FILE_LIST
                  [--clock PORT=NS ...] [--sdc FILE ...] [--add FILE ...]
                  [--macro NAME ...] [--run PLUSARGS ...]
                  [--bench FILE ...] [--data FOLDER ...]

The copy under SOURCE_DIR holds the same files as the project; the sign-off
reads them from there, by paths relative to the project's root. A grade
gives its own clock periods and functional constraints, and may add source
files (ahead of the others, as leaf modules), SRAM macros and bench runs.
A revision with a patched bench gives the bench's files in the copy and
the folders of its own case files.
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design_path")
parser.add_argument("source")
parser.add_argument("out_json")
parser.add_argument("out_list")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
parser.add_argument("--sdc", action="append", default=[])
parser.add_argument("--add", action="append", default=[], metavar="FILE")
parser.add_argument("--macro", action="append", default=[], metavar="NAME")
parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS")
parser.add_argument("--bench", action="append", default=[], metavar="FILE")
parser.add_argument("--data", action="append", default=[], metavar="FOLDER")
args = parser.parse_args()

root = os.path.dirname(os.path.abspath(args.design_path))
design = json.load(open(args.design_path))
files = []
for name in args.add + design["files"]:
    patched = os.path.join(os.path.abspath(args.source), name)
    if not os.path.isfile(patched):
        sys.exit(f"{patched} is missing from the patched copy")
    files.append(patched)
design["files"] = [os.path.relpath(path, root) for path in files]

periods = {}
for entry in args.clock:
    port, _, period = entry.partition("=")
    periods[port] = float(period)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
if periods:
    sys.exit(f"no clock {', '.join(periods)} in {args.design_path}")
if args.sdc:
    design["flow"]["sdc"] = args.sdc
for macro in args.macro:
    if macro in design["macros"]:
        sys.exit(f"macro {macro} is already in {args.design_path}")
    design["macros"].append(macro)
for run in args.run:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"bench run '{run}' is already in {args.design_path}")
    design["bench"]["plusargs"].append(run)

if args.bench:
    benches = []
    for name in args.bench:
        patched = os.path.join(os.path.abspath(args.source), name)
        if not os.path.isfile(patched):
            sys.exit(f"{patched} is missing from the patched copy")
        benches.append(os.path.relpath(patched, root))
    design["bench"]["files"] = benches
for folder in args.data:
    if not os.path.isdir(os.path.join(root, folder)):
        sys.exit(f"no folder {folder} in {root}")
    design["bench"]["data"].append(folder)

with open(args.out_json, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
with open(args.out_list, "w") as out:
    out.write("".join(path + "\n" for path in files))
