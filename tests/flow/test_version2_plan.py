#!/usr/bin/env python3
"""Revision 2's plan on its real inputs, and on a synthesis copy whose ID[9]
input is inverted: the plan's simulation against the synthesis must catch it.

usage: test_version2_plan.py WORK_DIR PLAN_ARGUMENTS...

PLAN_ARGUMENTS are those of scripts/version2_plan.py without --tcl,
--chains-out, --spares-out and --report, which the test sets in WORK_DIR.
"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
# Cell swaps that invert a gate's output with the same pins
INVERSE = {"nand2": "and2", "and2": "nand2", "nor2": "or2", "or2": "nor2", "nand3": "and3", "and3": "nand3",
           "nor3": "or3", "or3": "nor3", "nand4": "and4", "and4": "nand4", "nor4": "or4", "or4": "nor4",
           "a21oi": "a21o", "a21o": "a21oi", "o21ai": "o21a", "o21a": "o21ai", "inv": "buf", "buf": "inv"}


def plan(work, name, arguments):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, os.path.join(SCRIPTS, "version2_plan.py")] + arguments + [
        "--tcl", os.path.join(folder, "edits.tcl"), "--chains-out", os.path.join(folder, "chains.tsv"),
        "--spares-out", os.path.join(folder, "spares.txt"), "--report", os.path.join(folder, "plan.txt")]
    result = subprocess.run(command, cwd=SCRIPTS, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def inverted_copy(path, out):
    """The synthesis with the gate in front of ID[9]'s read data register inverted."""
    text = open(path).read()
    flop = re.search(r"^\s*\w+\s+\\u_cfg_regs\.axi_rdata\[9\]\$\S*\s*\((.*?)\);", text, re.M | re.S)
    if not flop:
        sys.exit("no register u_cfg_regs.axi_rdata[9] in the synthesis")
    net = re.search(r"\.D\(\s*(\\?\S+?)\s*\)", flop.group(1)).group(1)
    for match in re.finditer(r"^(\s*)sg13g2_(\w+?)_(\d+)(\s+\S+\s*\()(.*?)\);", text, re.M | re.S):
        outputs = re.findall(r"\.(?:X|Y)\(\s*(\\?\S+?)\s*\)", match.group(5))
        if net in outputs and match.group(2) in INVERSE:
            kind = INVERSE[match.group(2)]
            body = match.group(5)
            body = re.sub(r"\.Y\(", ".X(", body) if kind in ("and2", "or2", "and3", "or3", "and4", "or4", "a21o",
                                                           "o21a", "buf") else re.sub(r"\.X\(", ".Y(", body)
            replaced = f"{match.group(1)}sg13g2_{kind}_1{match.group(4)}{body});"
            open(out, "w").write(text[:match.start()] + replaced + text[match.end():])
            return f"{match.group(2)} in front of ID[9] made {kind}"
    sys.exit(f"the driver of {net} has no inverse cell in this test")


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    work, arguments = os.path.abspath(sys.argv[1]), sys.argv[2:]
    os.makedirs(work, exist_ok=True)
    passed = failed = 0

    status, output = plan(work, "clean", arguments)
    if status == 0 and "inputs agree" in open(os.path.join(work, "clean", "plan.txt")).read():
        passed += 1
        print(f"PASS the plan on the real inputs: {output.splitlines()[-1]}")
    else:
        failed += 1
        print(f"FAIL the plan on the real inputs: {output.splitlines()[-1:] }")

    synthesis = arguments[arguments.index("--synthesis") + 1]
    copy = os.path.join(work, "inverted_id9.v")
    note = inverted_copy(synthesis, copy)
    bad = list(arguments)
    bad[bad.index("--synthesis") + 1] = copy
    status, output = plan(work, "inverted_id9", bad)
    if status != 0 and "differ from revision 2's synthesis" in output and "axi_rdata[9]" in output:
        passed += 1
        print(f"PASS {note}: {output.splitlines()[-1]}")
    else:
        failed += 1
        print(f"FAIL {note}: not caught ({output.splitlines()[-1:]})")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
