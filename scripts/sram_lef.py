#!/usr/bin/env python3
"""Run-time copy of an SRAM's LEF with its signal pins drawn as long as the metal.

    sram_lef.py --lef KIT.lef --gds KIT.gds --out COPY.lef [--layer Metal2 --gds-layer 10/0]

The kit's 256x16, 256x64, 512x64 and 2P 256x32 abstracts draw each signal
pin as a 0.26 um square on the macro's edge and obstruct Metal2 only from
0.52 um in, while the GDS runs the pin's metal on without a break. A router
that sees neither can end a wire 0.04 um from that hidden metal, which the
sign-off's DRC flags as a Metal2 notch. The copy extends every pin
rectangle on the layer that starts on the macro's lower edge up to the
lowest obstruction of that layer, where the GDS has metal over the whole
extension, and leaves the rest of the file as it is. Fails when a pin
rectangle cannot be extended that way or the file cannot be read.
"""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="Metal2")
    parser.add_argument("--gds-layer", default="10/0")
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    if not macro or not obs:
        sys.exit(f"FAIL {args.lef}: no MACRO or OBS section")
    obstruction = []
    for section in re.finditer(r"LAYER (\S+)[^;]*;((?:\s*RECT [^;]*;)+)", obs.group(1)):
        if section.group(1) == args.layer:
            obstruction += [tuple(float(value) for value in rect)
                            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", section.group(2))]
    # The obstruction over the macro's whole width, from just inside the pin edge
    wide = [y0 for x0, y0, x1, y1 in obstruction if x1 - x0 > 100]
    if not wide:
        sys.exit(f"FAIL {args.lef}: no {args.layer} obstruction across the macro")
    floor = min(wide)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(macro.group(1))
    if cell is None:
        sys.exit(f"FAIL {args.gds}: no cell {macro.group(1)}")
    number, datatype = (int(value) for value in args.gds_layer.split("/"))
    scale = round(1 / layout.dbu)
    # Only the strip along the pin edge matters, and merging the whole layer is slow
    edge = db.Box(cell.bbox().left, cell.bbox().bottom, cell.bbox().right, round(floor * scale) + 1)
    metal = db.Region(cell.begin_shapes_rec_touching(layout.find_layer(number, datatype), edge)).merged()

    extended = 0

    def extend(match):
        nonlocal extended
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if y0 != 0.0 or y1 >= floor:
            return match.group(0)
        strip = db.Region(db.Box(round(x0 * scale), round(y1 * scale), round(x1 * scale), round(floor * scale)))
        if not (strip - metal).is_empty():
            sys.exit(f"FAIL {args.gds}: no metal from {y1} to {floor} um above the pin at x {x0} to {x1} um")
        extended += 1
        return f"RECT {match.group(1)} {match.group(2)} {match.group(3)} {floor:g} ;"

    def pin_layer(match):
        return match.group(1) + re.sub(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", extend, match.group(2))

    def pin(match):
        return re.sub(rf"(LAYER {args.layer} ;\s*)((?:RECT [^;]*;\s*)+)", pin_layer, match.group(0))

    copy = re.sub(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$", pin, text, flags=re.M | re.S)
    if extended == 0:
        sys.exit(f"FAIL {args.lef}: no pin rectangle extended")
    with open(args.out, "w") as out:
        out.write(f"# Run-time copy of {args.lef} by scripts/sram_lef.py: "
                  f"{args.layer} pins extended to {floor:g} um as in the GDS\n")
        out.write(copy)
    print(f"{macro.group(1)}: {extended} {args.layer} pin rectangles extended to {floor:g} um")


if __name__ == "__main__":
    main()
