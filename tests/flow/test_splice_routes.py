#!/usr/bin/env python3
"""The splice of routed nets, on a metal stage's files and on faulty copies.

usage: test_splice_routes.py PATCHED.def ROUTED.def NETS.txt DRC.rpt WORK_DIR
"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SPLICE = os.path.join(HERE, "..", "..", "scripts", "splice_routes.py")


def run(work, name, patched, routed, nets, drc):
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run([sys.executable, SPLICE, "--into", patched, "--from", routed, "--nets", nets,
                                 "--drc", drc, "--out", os.path.join(work, name + ".def")],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, open(log).read()


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip())
        return 2
    patched, routed, nets, drc, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    first = next(line.strip() for line in open(nets) if line.strip())
    passed = failed = 0

    status, log = run(work, "clean", patched, routed, nets, drc)
    if status == 0 and "0 of them on a routed net" in log:
        passed += 1
        print("PASS the stage's files splice")
    else:
        failed += 1
        print(f"FAIL the stage's files: {log.strip().splitlines()[-1:]}")

    # A violation that names a routed net
    bad_drc = os.path.join(work, "routed_net_violation.rpt")
    with open(bad_drc, "w") as out:
        out.write(open(drc).read())
        out.write(f"violation type: Short\n\tsrcs: net:{first} net:_000001_\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n")
    status, log = run(work, "routed_net_violation", patched, routed, nets, bad_drc)
    if status != 0 and "violations on routed nets" in log:
        passed += 1
        print(f"PASS a violation on {first} is caught")
    else:
        failed += 1
        print("FAIL a violation on a routed net is not caught")

    # A routed net whose wiring is lost
    text = open(routed).read()
    entry = re.search(r"^    - " + re.escape(first) + r" .*?;\n", text, re.M | re.S)
    bare = re.sub(r"\s*\+ ROUTED.*?(?=;\n$)", " ", entry.group(0), flags=re.S)
    bad_routed = os.path.join(work, "unrouted.def")
    open(bad_routed, "w").write(text[:entry.start()] + bare + text[entry.end():])
    status, log = run(work, "unrouted", patched, bad_routed, nets, drc)
    if status != 0 and "has no wiring" in log:
        passed += 1
        print(f"PASS {first} without wiring is caught")
    else:
        failed += 1
        print("FAIL a routed net without wiring is not caught")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
