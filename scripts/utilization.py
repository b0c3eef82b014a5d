#!/usr/bin/env python3
"""Utilization of a placed or routed DEF, as the floorplan defines it.

    utilization.py --def placed.def --lefs TECH.lef CELLS.lef SRAM.lef ... [--target 46 --tolerance 1]

Utilization is (standard-cell area of the netlist after scan + macro area)
over the core area, the core being the bounding box of the rows. Cells that
the placer and repair add carry SOURCE TIMING in the DEF; they are reported
apart and left out of that figure, as are fill, decap, tap and other
physical-only cells.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", macro.group(2))
            if size and kind:
                cells[macro.group(1)] = (float(size.group(1)) * float(size.group(2)),
                                         " ".join(word for word in kind.groups() if word))
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not section:
        raise ValueError("no rows or no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            placed = re.search(r"\+ (PLACED|FIXED|COVER)", match.group(3)) is not None
            added = re.search(r"\+ SOURCE TIMING", match.group(3)) is not None
            components.append((match.group(1), match.group(2), placed, added))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=46.0, help="percent at the floorplan")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points")
    parser.add_argument("--minimum", type=float, help="percent that the figure must reach as well")
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lefs)
        units, rows, components = read_def(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL DEF or LEF not read: {error}")
        return 1

    # Core: bounding box of the rows
    boxes = []
    for _, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, count_y, step_x, step_y = map(int, (x, y, count_x, count_y, step_x, step_y))
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
    lef_text = "".join(open(path).read() for path in args.lefs)
    heights = {site: float(match) for site, match in
               re.findall(r"^SITE\s+(\S+).*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", lef_text, re.S | re.M)}
    row_height = heights.get(rows[0][0])
    if row_height is None:
        print(f"FAIL site {rows[0][0]} has no size in the LEFs")
        return 1
    x_min = min(box[0] for box in boxes) / units
    y_min = min(box[1] for box in boxes) / units
    x_max = max(box[2] for box in boxes) / units
    y_max = max(box[3] for box in boxes) / units + row_height
    core_area = (x_max - x_min) * (y_max - y_min)

    # Areas by kind
    problems = []
    netlist_area = added_area = macro_area = physical_area = 0.0
    netlist_count = added_count = 0
    unknown = sorted({master for _, master, _, _ in components if master not in cells})
    if unknown:
        problems.append(f"{len(unknown)} cells without a LEF view, first {unknown[0]}")
    unplaced = [name for name, master, placed, _ in components if not placed]
    if unplaced:
        problems.append(f"{len(unplaced)} components not placed, first {unplaced[0]}")
    for name, master, _, added in components:
        if master not in cells:
            continue
        area, kind = cells[master]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif PHYSICAL.fullmatch(master) or kind != "CORE":
            physical_area += area
        elif added:
            added_area += area
            added_count += 1
        else:
            netlist_area += area
            netlist_count += 1

    utilization = 100.0 * (netlist_area + macro_area) / core_area
    placed_utilization = 100.0 * (netlist_area + added_area + macro_area) / core_area
    print(f"DEF {args.def_path}")
    print(f"  core {x_max - x_min:.2f} x {y_max - y_min:.2f} um = {core_area:.0f} um2")
    print(f"  macros {macro_area:.0f} um2")
    print(f"  standard cells of the netlist {netlist_area:.0f} um2 ({netlist_count} cells)")
    print(f"  standard cells added by placement and repair {added_area:.0f} um2 ({added_count} cells)")
    print(f"  physical-only cells {physical_area:.0f} um2, not counted")
    print(f"  with the added cells: {placed_utilization:.2f}%")
    for problem in problems:
        print(f"FAIL {problem}")
    in_band = abs(utilization - args.target) <= args.tolerance
    print(f"{'PASS' if in_band else 'FAIL'} utilization {utilization:.2f}% "
          f"(floorplan {args.target:g}%, within {args.tolerance:g} points)")
    if args.minimum is not None:
        reached = utilization >= args.minimum
        in_band = in_band and reached
        print(f"{'PASS' if reached else 'FAIL'} utilization {utilization:.2f}% at least {args.minimum:g}%")
    return 0 if in_band and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
