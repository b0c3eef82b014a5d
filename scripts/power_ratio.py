#!/usr/bin/env python3
"""Idle and full-load standard-cell power from the bench's workload run.

    power_ratio.py --netlist N.v --def N.def [--spef N.spef] --out DIR --simulate "COMMAND"
                   --power "COMMAND" --lefs "..." --liberty "..." --rc setRC.tcl --sdc func.sdc

The first command simulates the netlist in the workload run, with the
bench wrapped in tb/workload_activity_tb.sv, which writes a VCD of the dut. The run's FIGURE lines give the idle and load windows. The
second command runs scripts/power_ratio.tcl, which reads the layout and
the typical-corner Liberty, estimates parasitics from placement (or reads
the SPEF) and reports power in each window. Standard-cell power is the
total less the macros. The idle figure must be at most MAX_RATIO of the
load figure.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_RATIO = 0.15
WINDOWS = [("idle", "idle_start_ns", "idle_end_ns"), ("load", "load_start_ns", "load_end_ns")]
VCD_STEPS_PER_NS = 1000


def run(command, log_path, timeout, environment=None):
    with open(log_path + ".cmd", "w") as out:
        out.write(shlex.join(command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.time() - start, open(log_path, errors="replace").read()


def read_power(text, name):
    """(total, macro) watts from the report of one window"""
    section = re.search(rf"=== window {name} begin\n(.*?)=== window {name} end", text, re.S)
    if not section:
        raise ValueError(f"no report for the {name} window")
    rows = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = [float(value) for value in fields[1:5]]
    if set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise ValueError(f"{name} window: groups {sorted(rows)} in the report")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, without sources")
    parser.add_argument("--power", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period-ns", default="8.51")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "koyukuk_tfp_tb.sv"),
                        help="the bench that the activity run wraps (a revision's patched copy)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    inputs = [args.netlist, args.def_path, args.rc, args.sdc, args.bench] + args.lefs.split() + args.liberty.split()
    missing = [path for path in inputs + ([args.spef] if args.spef else []) if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing input {missing[0]}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # Workload run with a VCD of the dut
    vcd = os.path.join(out, "workload.vcd")
    command = shlex.split(args.simulate) + [
        os.path.abspath(args.netlist), os.path.abspath(args.bench),
        os.path.join(ROOT, "tb", "workload_activity_tb.sv"),
        "+test=workload", f"+vcd_file={vcd}", f"+period_ns={args.period_ns}"]
    status, seconds, log = run(command, os.path.join(out, "workload.log"), args.timeout)
    print(f"workload simulation: {seconds:.0f} s, exit {status}")
    if status != 0 or not re.search(r"^BENCH PASS$", log, re.M) or not os.path.isfile(vcd):
        verdict = re.search(r"^BENCH FAIL.*$", log, re.M)
        print(f"FAIL workload run: {verdict.group(0) if verdict else 'no BENCH PASS or no VCD'}, see {out}/workload.log")
        return 1
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", log, re.M)}
    windows = []
    for name, begin, end in WINDOWS:
        if begin not in figures or end not in figures or figures[end] <= figures[begin]:
            print(f"FAIL the workload run gives no {name} window ({begin}, {end})")
            return 1
        windows += [name, str(round(figures[begin] * VCD_STEPS_PER_NS)), str(round(figures[end] * VCD_STEPS_PER_NS))]
        print(f"  {name} window {figures[begin]:.1f} to {figures[end]:.1f} ns")

    # Power in each window
    environment = dict(os.environ, POWER_LEFS=args.lefs, POWER_LIBERTY=args.liberty,
                       POWER_DEF=os.path.abspath(args.def_path), POWER_SDC=os.path.abspath(args.sdc),
                       POWER_RC=args.rc, POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       POWER_SCOPE="workload_activity_tb/bench/dut", POWER_VCD=vcd, POWER_WINDOWS=" ".join(windows))
    command = shlex.split(args.power) + [os.path.join(ROOT, "scripts", "power_ratio.tcl")]
    status, seconds, log = run(command, os.path.join(out, "power.log"), args.timeout, environment)
    print(f"power analysis: {seconds:.0f} s, exit {status}")
    if status != 0:
        print(f"FAIL power analysis, see {out}/power.log")
        return 1
    annotated = re.findall(r"^Annotated (\d+) pin activities", log, re.M)
    if len(annotated) != len(WINDOWS) or min(int(count) for count in annotated) == 0:
        print(f"FAIL the VCD annotated no pins, see {out}/power.log")
        return 1

    cells = {}
    try:
        for name, _, _ in WINDOWS:
            rows = read_power(log, name)
            cells[name] = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
            print(f"  {name}: standard cells {cells[name] * 1e3:.3f} mW (sequential {rows['Sequential'][3] * 1e3:.3f}, "
                  f"combinational {rows['Combinational'][3] * 1e3:.3f}, clock {rows['Clock'][3] * 1e3:.3f}), "
                  f"macros {rows['Macro'][3] * 1e3:.3f} mW, {annotated[0]} pins annotated")
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if cells["load"] <= 0:
        print("FAIL no load power")
        return 1
    ratio = cells["idle"] / cells["load"]
    verdict = "PASS" if ratio <= MAX_RATIO else "FAIL"
    parasitics = "SPEF" if args.spef else "estimated from placement"
    print(f"{verdict} idle/load standard-cell power {100 * ratio:.1f}% (at most {100 * MAX_RATIO:g}%), "
          f"typical corner, parasitics {parasitics}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
