#!/usr/bin/env python3
"""Congestion map of a global route, as a PNG, from the router's congestion report."""
import argparse
import os
import re
import struct
import zlib


def read_report(path):
    """Each entry of the report as (x0, y0, x1, y1, overflow in tracks)."""
    entries = []
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(-?\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                entries.append(tuple(float(value) for value in found.groups()) + (overflow,))
                overflow = None
    return entries


def read_layout(path):
    """Die width and height and the places of the placed cells, all in um,
    from a DEF's UNITS, DIEAREA and COMPONENTS."""
    units = None
    die = None
    places = []
    inside = False
    with open(path) as layout:
        for line in layout:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                die = ((x1 - x0) / units, (y1 - y0) / units)
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                if found:
                    places.append((int(found.group(1)) / units, int(found.group(2)) / units))
    if die is None:
        raise SystemExit(f"{path}: no UNITS and DIEAREA")
    return die[0], die[1], places


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed stage, for the die size and the cells")
    parser.add_argument("--pixel", type=float, default=3.6, help="um per pixel")
    arguments = parser.parse_args()

    die_width, die_height, places = read_layout(arguments.def_file)
    width = int(die_width / arguments.pixel) + 1
    height = int(die_height / arguments.pixel) + 1
    grid = [0] * (width * height)
    # The router writes no report when no edge is congested; the gate reads
    # the overflow from the router's log either way
    if os.path.exists(arguments.report):
        entries = read_report(arguments.report)
    else:
        print(f"{arguments.report} not written: no congested edge")
        entries = []
    for x0, y0, x1, y1, overflow in entries:
        for column in range(int(x0 / arguments.pixel), min(width, int(x1 / arguments.pixel) + 1)):
            for row in range(int(y0 / arguments.pixel), min(height, int(y1 / arguments.pixel) + 1)):
                grid[row * width + column] += overflow

    # Placed cells in grey, so that the macros show as white blocks
    occupied = [False] * (width * height)
    for x, y in places:
        column, row = int(x / arguments.pixel), int(y / arguments.pixel)
        if 0 <= column < width and 0 <= row < height:
            occupied[row * width + column] = True

    # Overflow from yellow to red, saturating at 10 tracks
    pixels = bytearray()
    for row in reversed(range(height)):
        for column in range(width):
            value = min(grid[row * width + column], 10) / 10.0
            if value > 0:
                pixels += bytes((255, int(220 * (1 - value)), 0))
            elif occupied[row * width + column]:
                pixels += bytes((200, 200, 200))
            else:
                pixels += bytes((255, 255, 255))
    write_png(arguments.image, pixels, width, height)
    total = sum(entry[4] for entry in entries)
    print(f"{len(entries)} congested gcell edges, {total} tracks over the adjusted capacity")


if __name__ == "__main__":
    main()
