#!/usr/bin/env python3
"""Each own check on a faulty copy of its input: it has to fail, on that fault.

    test_own_checks.py --make "make -f Makefile" --netlist placed.v --synth-netlist synth.v
                       --def placed.def --chains scan_chains.tsv --out DIR [--spares FILE]

The faulty copies come from make_bad_inputs.py; each check runs through its
make target with the copy in place of the real input. A netlist with spare
flops needs their list (--spares), which also adds the cases of the spare
flops.
"""
import argparse
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--minimum-case", action="store_true",
                        help="also a core 1% taller, for a utilization check with a minimum")
    parser.add_argument("--spares", help="spare flop list of the netlist")
    parser.add_argument("--only", help="comma-separated cases to run, by name")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # name, fault, its inputs, target, make variable for the copy, expected line
    cases = [
        ("swapped_flops", [args.netlist, args.chains], "own-scan", "OWN_NETLIST", "position"),
        ("broken_link", [args.netlist, args.chains], "own-scan", "OWN_NETLIST", "scan_out is"),
        ("lost_reset", [args.synth_netlist], "own-known", "OWN_KNOWN_NETLIST", "axi_awready is"),
        ("bypassed_gates", [args.netlist], "own-gated", "OWN_NETLIST", "gated-flop share"),
        ("small_core", [args.def_path], "own-utilization", "OWN_DEF", "utilization"),
    ]
    if args.minimum_case:
        cases.append(("tall_core", [args.def_path], "own-utilization", "OWN_DEF", "at least"))
    if args.spares:
        cases.append(("spare_on_clock", [args.netlist, args.spares], "own-scan", "OWN_NETLIST", "no tie cell drives"))
        cases.append(("unlisted_spare", [args.spares], "own-scan", "OWN_SPARES", "not on the spare list"))
    if args.only:
        names = args.only.split(",")
        unknown = sorted(set(names) - {case[0] for case in cases})
        if unknown:
            print(f"FAIL unknown cases {' '.join(unknown)}")
            return 1
        cases = [case for case in cases if case[0] in names]
    passed = failed = 0
    for kind, inputs, target, variable, expected in cases:
        suffix = {"OWN_DEF": ".def", "OWN_SPARES": ".txt"}.get(variable, ".v")
        copy = os.path.join(out, kind + suffix)
        log_path = os.path.join(out, kind + ".log")
        with open(log_path, "w") as log:
            made = subprocess.run([sys.executable, os.path.join(HERE, "make_bad_inputs.py"), kind] + inputs + [copy],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
            if made != 0:
                failed += 1
                print(f"FAIL {kind}: faulty copy not made, see {log_path}")
                continue
            # The chain file goes to every check, since a layout's chains
            # may not be the flow's (a revision that stitched a spare flop)
            settings = {"OWN_CHAINS": os.path.abspath(args.chains),
                        variable: copy, "OWN_DIR": os.path.join(out, kind), "OWN_KNOWN_RUNS": "workload"}
            if args.spares:
                settings = {"OWN_NETLIST": os.path.abspath(args.netlist), "OWN_SPARES": os.path.abspath(args.spares),
                            **settings}
            command = shlex.split(args.make) + ["-C", ROOT, target] + [f"{name}={value}" for name, value in settings.items()]
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        lines = open(log_path, errors="replace").read().splitlines()
        caught = [line for line in lines if line.startswith("FAIL") and expected in line]
        if status == 0:
            failed += 1
            print(f"FAIL {kind}: {target} passed")
        elif caught:
            passed += 1
            print(f"PASS {kind} is caught by {target}: {caught[0]}")
        else:
            failed += 1
            reasons = [line for line in lines if line.startswith("FAIL")][:2]
            print(f"FAIL {kind}: {target} failed for another reason: {' '.join(reasons) or lines[-1:]}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
