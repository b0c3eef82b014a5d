#!/usr/bin/env python3
"""Spare-island check on the final layout, and on faulty copies of it.

usage: test_spare_islands.py FINAL.def ISLANDS.tsv CLOCK_REACH WORK_DIR
"""
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "spare_islands.py")
HOLE = 250.0


def lef_files():
    flow, pdk = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        sys.exit("FAIL FLOW_HOME and PDK_ROOT must be set")
    lef = os.path.join(flow, "platforms", "ihp-sg13g2", "lef")
    srams = sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    return [os.path.join(lef, "sg13g2_tech.lef"), os.path.join(lef, "sg13g2_stdcell.lef")] + srams


def read_islands(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    return header, rows


def write_islands(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        handle.writelines("\t".join(row[column] for column in header if column in row) + "\n" for row in rows)


def copy_without(source, target, islands=(), cells=()):
    """DEF copy without the named cells or every cell of the named islands, and without their connections."""
    pattern = re.compile(r"spare_(\d+)_(\w+)")

    def dropped(name):
        match = pattern.fullmatch(name)
        return match is not None and (match.group(1) in islands or name in cells)

    lines = []
    removed = set()
    section = None
    skipping = False
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS":
                if words[:1] == ["-"]:
                    skipping = dropped(words[1])
                    if skipping:
                        removed.add(words[1])
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif section == "NETS" and "spare_" in line:
                line = re.sub(r"\( (spare_\S+) \S+ \) ?", lambda m: "" if dropped(m.group(1)) else m.group(0), line)
            lines.append(line)
    for at, line in enumerate(lines):
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            lines[at] = f"COMPONENTS {int(match.group(1)) - len(removed)} ;\n"
            break
    with open(target, "w") as handle:
        handle.writelines(lines)
    return removed


def run_check(layout, islands, clock_reach, out):
    command = [sys.executable, CHECK, "--def", layout, "--lefs"] + lef_files() + [
        "--islands", islands, "--reach", "250", "--clock-reach", clock_reach, "--clock-fanout", "8", "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    layout, islands, clock_reach, work = sys.argv[1:5]
    os.makedirs(work, exist_ok=True)
    header, rows = read_islands(islands)
    results = []

    def expect_fail(kind, code, output, expected):
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        caught = [line for line in failures if re.match(expected, line)]
        if code == 0:
            results.append((False, f"{kind}: the check passed"))
        elif caught:
            results.append((True, f"{kind} is caught: {caught[0]}"))
        else:
            results.append((False, f"{kind}: failed for another reason: {' '.join(failures[:2]) or output[-200:]}"))

    # Good layout
    code, output = run_check(layout, islands, clock_reach, os.path.join(work, "good"))
    verdict = output.rstrip().splitlines()[-1] if output.strip() else ""
    if code == 0 and verdict.startswith("PASS"):
        results.append((True, f"layout passes: {verdict}"))
    else:
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        results.append((False, f"layout fails: {' '.join(failures[:3]) or output[-200:]}"))

    # A hole: every island within 250 um (each axis) of the grid point nearest the middle
    grid = [(float(row["point_x"]), float(row["point_y"])) for row in rows if row["kind"] == "grid"]
    middle = ((min(p[0] for p in grid) + max(p[0] for p in grid)) / 2,
              (min(p[1] for p in grid) + max(p[1] for p in grid)) / 2)
    chosen = min(grid, key=lambda p: abs(p[0] - middle[0]) + abs(p[1] - middle[1]))
    hole = {row["island"] for row in rows
            if abs(float(row["point_x"]) - chosen[0]) <= HOLE and abs(float(row["point_y"]) - chosen[1]) <= HOLE}
    target = os.path.join(work, "hole.def")
    removed = copy_without(layout, target, islands=hole)
    write_islands(os.path.join(work, "hole.tsv"), header, [row for row in rows if row["island"] not in hole])
    if not removed:
        results.append((False, "hole: faulty copy not made, no island cell removed"))
    else:
        code, output = run_check(target, os.path.join(work, "hole.tsv"), clock_reach, os.path.join(work, "hole"))
        expect_fail(f"hole ({len(hole)} islands around ({chosen[0]:.0f}, {chosen[1]:.0f}) removed)", code, output,
                    r"FAIL reach: standard cell .* over 250 um")

    # One island without its second spare flop
    island = rows[0]["island"]
    target = os.path.join(work, "missing_sdf1.def")
    removed = copy_without(layout, target, cells={f"spare_{island}_sdf1"})
    if len(removed) != 1:
        results.append((False, f"missing_sdf1: faulty copy not made, {len(removed)} cells removed"))
    else:
        code, output = run_check(target, islands, clock_reach, os.path.join(work, "missing_sdf1"))
        expect_fail("missing_sdf1", code, output, rf"FAIL island {island} incomplete: sdf1 missing")

    # Islands file with another clock leaf for one island
    changed = [dict(row) for row in rows]
    with_leaf = [row for row in changed if row["clock_net"] != "-"]
    if with_leaf:
        with_leaf[0].update(clock_net="-", clock_distance="-")
        island = with_leaf[0]["island"]
    else:
        changed[0].update(clock_net="no_such_leaf", clock_distance="1.0")
        island = changed[0]["island"]
    write_islands(os.path.join(work, "clock.tsv"), header, changed)
    code, output = run_check(layout, os.path.join(work, "clock.tsv"), clock_reach, os.path.join(work, "clock"))
    expect_fail("clock_column", code, output, rf"FAIL clock: island {island} ")

    # Islands file with a row cut short
    short = {column: rows[0][column] for column in header[:6]}
    write_islands(os.path.join(work, "short_row.tsv"), header, [short] + rows[1:])
    code, output = run_check(layout, os.path.join(work, "short_row.tsv"), clock_reach,
                             os.path.join(work, "short_row"))
    expect_fail("short_row", code, output, r"FAIL input not read: .*cannot read")

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    passed = sum(1 for ok, _ in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
