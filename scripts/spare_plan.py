#!/usr/bin/env python3
"""Spare-cell islands for the routed layout: places, ties and the split loads.

    spare_plan.py --def 6_final.def --lef CELLS.lef --tcl edits.tcl --islands islands.tsv
                  --flops spare_flops.txt --fill removed_fill.txt

Reads the routed DEF and writes the edits that flow/spares.tcl applies to
its database: fill cells taken out, island cells with their places, tie
nets, and the reset and scan_en loads that move behind each island's
buffers. Nothing in the layout moves. Fails on any island that can't be
placed within the rules.
"""
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

from check_floorplan import read_lef_sizes, unescape

PITCH = 200.0
POINT_RADIUS = 50.0
HALO = 40.0
REACH = 250.0
CLOCK_FANOUT = 8
TIE_FANOUT = 8
# Island cells go where no routed Metal1 wire or via crosses the cell, and
# no Metal2 wire or via lies over one of its signal pins: the held nets'
# Metal2 would shut the pin in (no access point), and a foreign Metal1
# wire would meet the cell's own. Keep-out around each, um: spacing plus
# half a via's landing.
METAL1_MARGIN = 0.3
METAL2_MARGIN = 0.35

# Island content: role, master, inputs tied low, inputs tied high
SPARES = [
    ("sdf0", "sg13g2_sdfrbpq_1", ["D", "SCD", "CLK"], []),
    ("sdf1", "sg13g2_sdfrbpq_1", ["D", "SCD", "CLK"], []),
    ("mux", "sg13g2_mux2_1", ["A0", "A1", "S"], []),
    ("xor", "sg13g2_xor2_1", ["A", "B"], []),
    ("buf", "sg13g2_buf_4", ["A"], []),
    ("aoi", "sg13g2_a21oi_1", [], ["A1", "A2", "B1"]),
    ("oai", "sg13g2_o21ai_1", ["A1", "A2", "B1"], []),
    ("nand0", "sg13g2_nand2_1", ["A", "B"], []),
    ("nand1", "sg13g2_nand2_1", ["A", "B"], []),
    ("nor0", "sg13g2_nor2_1", [], ["A", "B"]),
    ("nor1", "sg13g2_nor2_1", [], ["A", "B"]),
    ("inv0", "sg13g2_inv_1", ["A"], []),
    ("inv1", "sg13g2_inv_1", ["A"], []),
]
FLOP_ROLES = ("sdf0", "sdf1")
SPLIT_BUFFER = "sg13g2_buf_1"
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
# Loads per tie net, one under the fanout limit so that every tie net has
# a free load; one more tie of each polarity is left with none
TIE_LOADS = TIE_FANOUT - 1

CORE_RESET_LEAF = re.compile(r"tree_u_rst_sync_core_u_bypass_l1_\d+_net$")
SCAN_EN_LEAF = re.compile(r"tree_scan_en_l1_\d+_net$")
FLOP = re.compile(r"sg13g2_s?df\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|clkbuf)_\d+")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+")


class PlanError(Exception):
    pass


def read_lef_pins(paths):
    """Signal pin boxes of every macro, um, in the cell's own frame, by pin"""
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            boxes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                boxes[pin.group(1)] = [tuple(float(value) for value in rect.groups()) for rect in
                                       re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins[macro.group(1)] = boxes
    return pins


def pin_place(layout, sizes, pins, inst, pin):
    """Centre of a pin's shapes, um, as placed"""
    master, x, y, orient = layout.components[inst]
    width, height = sizes[master]
    rects = pins.get(master, {}).get(pin)
    if not rects:
        return centre(layout, sizes, inst)
    px = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
    py = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return (x / layout.units + px, y / layout.units + py)


class Metal2Index:
    """Metal2 shapes by row band and 10 um column"""

    def __init__(self, shapes, row_ys, height, margin):
        self.bins = defaultdict(list)
        self.step = 10000
        for x0, y0, x1, y1 in shapes:
            box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            first = bisect.bisect_left(row_ys, box[1] - height)
            for row_y in row_ys[first:]:
                if row_y > box[3]:
                    break
                for column in range(box[0] // self.step, box[2] // self.step + 1):
                    self.bins[(row_y, column)].append(box)

    def clear(self, row_y, box):
        for column in range(box[0] // self.step, box[2] // self.step + 1):
            for other in self.bins.get((row_y, column), ()):
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    return False
        return True


class Layout:
    def shapes(self, layer):
        return self.metal1 if layer == "Metal1" else self.metal2

    def __init__(self):
        self.units = None
        self.core = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.metal1 = []
        self.metal2 = []


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    layout.rows.append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, layout, path, number)
            elif section == "BLOCKAGES":
                if "PLACEMENT" in statement and "RECT" in statement:
                    at = statement.index("RECT")
                    box = [int(statement[at + k]) for k in (2, 3, 6, 7)]
                    layout.blockages.append(tuple(box))
            elif section == "NETS":
                read_net(statement, layout, path, number)
            statement = []
    if layout.units is None or not layout.rows or not layout.components or not layout.nets:
        raise PlanError(f"{path}: units, rows, components or nets missing")
    return layout


def read_component(words, layout, path, number):
    if words[0] != "-":
        raise PlanError(f"{path}:{number}: unparsed component {' '.join(words[:4])}")
    name, master = words[1], words[2]
    place = None
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
    if place is None:
        raise PlanError(f"{path}:{number}: component {name} is not placed")
    layout.components[name] = (master, *place)


def read_net(words, layout, path, number):
    if words[0] != "-":
        raise PlanError(f"{path}:{number}: unparsed net {' '.join(words[:4])}")
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layout.nets[name] = pins
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            if index < len(words) and words[index] == "TAPER":
                index += 1
            continue
        if word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            closing = words.index(")", index)
            if layer in ("Metal1", "Metal2") and last is not None:
                layout.shapes(layer).append(segment_box(last, (x, y), layout.units))
            last = (x, y)
            index = closing + 1
            continue
        if word == "RECT":
            if layer in ("Metal1", "Metal2") and last is not None:
                dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 4, 5))
                layout.shapes(layer).append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if word.lower().startswith(("via1_", "via2_")) and last is not None:
            half = int(0.15 * layout.units)
            box = (last[0] - half, last[1] - half, last[0] + half, last[1] + half)
            if word.lower().startswith("via1_"):
                layout.metal1.append(box)
            layout.metal2.append(box)
        index += 1


def segment_box(start, end, units):
    half = int(0.1 * units)
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def centre(layout, sizes, name):
    master, x, y, _ = layout.components[name]
    width, height = sizes[master]
    return (x / layout.units + width / 2, y / layout.units + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Free segments
# A row's free space is its runs of fill cells, less every place that a
# Metal1 wire or a via of the routed nets crosses
def free_segments(layout, sizes):
    units = layout.units
    site = None
    rows = {}
    for name, x, y, orient, count, step in layout.rows:
        site = step
        rows.setdefault(y, []).append((x, x + count * step, orient))
    height = int(round(sizes["sg13g2_inv_1"][1] * units))
    row_ys = sorted(rows)

    fills = defaultdict(list)
    for name, (master, x, y, orient) in layout.components.items():
        if FILL.fullmatch(master):
            fills[y].append((x, x + int(round(sizes[master][0] * units)), name))

    blocked = defaultdict(list)
    margin = int(METAL1_MARGIN * units)
    for x0, y0, x1, y1 in layout.metal1:
        first = bisect.bisect_left(row_ys, y0 - margin - height)
        for row_y in row_ys[first:]:
            if row_y > y1 + margin:
                break
            if y0 - margin <= row_y + height:
                blocked[row_y].append((x0 - margin, x1 + margin))
    segments = []
    for row_y, cells in fills.items():
        orient = rows[row_y][0][2] if row_y in rows else None
        if orient is None:
            raise PlanError(f"fill cells at y {row_y} lie on no row")
        cells.sort()
        runs = []
        for x0, x1, name in cells:
            if runs and runs[-1][1] == x0:
                runs[-1][1] = x1
                runs[-1][2].append((x0, x1, name))
            else:
                runs.append([x0, x1, [(x0, x1, name)]])
        cuts = sorted(blocked.get(row_y, []))
        for x0, x1, members in runs:
            start = x0
            for cut0, cut1 in cuts:
                if cut1 <= start or cut0 >= x1:
                    continue
                if cut0 > start:
                    segments.append([row_y, orient, start, cut0, members])
                start = max(start, cut1)
            if start < x1:
                segments.append([row_y, orient, start, x1, members])
    return segments, site, height


# Island placement
# Each cell goes, widest first, to the free place nearest the island's
# point, inside the allowed radius, with its signal pins clear of Metal2;
# its sites are taken out of the free list
def pins_clear(master, x, row_y, orient, context):
    pins, metal2, units, height, _ = context
    for px0, py0, px1, py1 in (box for boxes in pins[master].values() for box in boxes):
        if orient == "FS":
            py0, py1 = height / units - py1, height / units - py0
        box = (x + int(px0 * units), row_y + int(py0 * units), x + int(px1 * units), row_y + int(py1 * units))
        if not metal2.clear(row_y, box):
            return False
    return True


def place_island(point, cells, segments, sizes, context, site, radius):
    pins, metal2, units, height, origin = context
    px, py = point[0] * units, point[1] * units
    limit = radius * units
    near = [s for s in segments if abs(s[0] + height / 2 - py) <= limit and s[2] <= px + limit and s[3] >= px - limit]
    placed = []
    for role, master in sorted(cells, key=lambda cell: -sizes[cell[1]][0]):
        width = int(round(sizes[master][0] * units))
        best = None
        for segment in near:
            row_y, orient, x0, x1, members = segment
            first = x0 + (-(x0 - origin) % site)
            last = x1 - width
            last -= (last - origin) % site
            if last < first:
                continue
            want = min(max(px - width / 2, first), last)
            ideal = first + int(round((want - first) / site)) * site
            dy = abs(row_y + height / 2 - py)
            candidates = sorted(range(first, last + 1, site), key=lambda x: abs(x - ideal))
            for x in candidates:
                cost = abs(x + width / 2 - px) + dy
                if cost > limit or (best is not None and cost >= best[0]):
                    break
                if pins_clear(master, x, row_y, orient, context):
                    best = (cost, segment, x)
                    break
        if best is None:
            return None
        cost, segment, x = best
        row_y, orient, x0, x1, members = segment
        near.remove(segment)
        segments.remove(segment)
        for piece in ((x0, x), (x + width, x1)):
            if piece[1] - piece[0] >= site:
                new = [row_y, orient, piece[0], piece[1], members]
                near.append(new)
                segments.append(new)
        removed = [name for f0, f1, name in members if f0 < x + width and f1 > x]
        placed.append((role, master, x, row_y, orient, removed))
    return placed


def nearest_load(layout, sizes, nets, point, taken):
    best = None
    for net in nets:
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or (inst, pin) in taken or inst not in layout.components:
                continue
            if not FLOP.fullmatch(layout.components[inst][0]):
                continue
            gap = distance(centre(layout, sizes, inst), point)
            if best is None or gap < best[0]:
                best = (gap, net, inst, pin)
    if best is None:
        raise PlanError("no free load found on the leaf nets")
    return best


def gated_leaf_nets(layout, sizes, pins):
    """Gated clock leaf nets with a free load: name -> pin places"""
    by_inst = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            by_inst[inst].append((pin, net))
    leaves = {}
    start = [net for inst, (master, *_) in layout.components.items() if CLOCK_GATE.fullmatch(master)
             for pin, net in by_inst[inst] if pin == "GCLK"]
    seen = set(start)
    while start:
        net = start.pop()
        flops = 0
        loads = 0
        places = []
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            places.append(pin_place(layout, sizes, pins, inst, pin))
            if CLOCK_BUFFER.fullmatch(master) and pin == "X":
                continue
            loads += 1
            if FLOP.fullmatch(master) and pin == "CLK":
                flops += 1
            elif CLOCK_BUFFER.fullmatch(master) and pin == "A":
                for output, next_net in by_inst[inst]:
                    if output == "X" and next_net not in seen:
                        seen.add(next_net)
                        start.append(next_net)
        if flops and loads < CLOCK_FANOUT:
            leaves[net] = places
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--clock-reach", type=float, required=True, help="um from an island to a clock leaf's pin")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_path)
    units = layout.units
    origin = min(row[1] for row in layout.rows)
    core = (origin / units, min(row[2] for row in layout.rows) / units,
            max(row[1] + row[4] * row[5] for row in layout.rows) / units,
            (max(row[2] for row in layout.rows)) / units + sizes["sg13g2_inv_1"][1])
    segments, site, height = free_segments(layout, sizes)
    row_ys = sorted({row[2] for row in layout.rows})
    metal2 = Metal2Index(layout.metal2, row_ys, height, int(METAL2_MARGIN * units))
    context = (read_lef_pins(args.lef), metal2, units, height, origin)

    # Keep-out: SRAMs with their halos and the channel blockages
    keep_out = []
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("RM_IHPSG13"):
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            keep_out.append((x / units - HALO, y / units - HALO, x / units + width + HALO, y / units + tall + HALO))
    for box in layout.blockages:
        keep_out.append(tuple(value / units for value in box))

    # Grid points, centred on the core
    columns = int((core[2] - core[0]) // PITCH)
    lines = int((core[3] - core[1]) // PITCH)
    left = core[0] + ((core[2] - core[0]) - columns * PITCH) / 2
    bottom = core[1] + ((core[3] - core[1]) - lines * PITCH) / 2
    points = [(left + i * PITCH, bottom + j * PITCH) for j in range(lines + 1) for i in range(columns + 1)]
    kept = [p for p in points if not any(inside(p, box) for box in keep_out)]
    print(f"grid: {len(points)} points at {PITCH:.0f} um, {len(points) - len(kept)} in SRAMs, halos or channel blockages")

    island_cells = [(role, master) for role, master, _, _ in SPARES]
    low_inputs = [(role, pin) for role, _, low, _ in SPARES for pin in low]
    high_inputs = [(role, pin) for role, _, _, high in SPARES for pin in high]
    low_ties = math.ceil(len(low_inputs) / TIE_LOADS) + 1
    high_ties = math.ceil(len(high_inputs) / TIE_LOADS) + 1
    island_cells += [(f"tielo{n}", TIE_LOW[0]) for n in range(low_ties)]
    island_cells += [(f"tiehi{n}", TIE_HIGH[0]) for n in range(high_ties)]
    island_cells += [("rst_buf", SPLIT_BUFFER), ("se_buf", SPLIT_BUFFER)]

    # An island goes within POINT_RADIUS of its point, or else within twice
    # that; a failed try gives its sites back
    def island_at(point):
        for radius in (POINT_RADIUS, 2 * POINT_RADIUS):
            saved = [list(segment) for segment in segments]
            placed = place_island(point, island_cells, segments, sizes, context, site, radius)
            if placed is not None:
                if radius > POINT_RADIUS:
                    print(f"no room within {POINT_RADIUS:.0f} um of ({point[0]:.1f}, {point[1]:.1f}); "
                          f"island within {radius:.0f} um")
                return placed
            segments[:] = saved
        return None

    # Islands on the grid, then where cells are still out of reach
    islands = []
    for point in kept:
        placed = island_at(point)
        if placed is None:
            raise PlanError(f"no room for an island within {2 * POINT_RADIUS:.0f} um of ({point[0]:.1f}, {point[1]:.1f})")
        islands.append(("grid", point, placed))

    logic = [name for name, (master, *_) in layout.components.items()
             if not FILL.fullmatch(master) and not master.startswith("RM_IHPSG13") and master in sizes]
    logic_places = {name: centre(layout, sizes, name) for name in logic}

    def island_centre(placed):
        xs = [x / units for _, m, x, _, _, _ in placed] + [x / units + sizes[m][0] for _, m, x, _, _, _ in placed]
        ys = [y / units for _, _, _, y, _, _ in placed]
        return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys) + height / units) / 2)

    while True:
        centres = [island_centre(placed) for _, _, placed in islands]
        far = []
        for name, place in logic_places.items():
            gap = min(distance(place, c) for c in centres)
            if gap > REACH:
                far.append((gap, name, place))
        if not far:
            break
        far.sort(reverse=True)
        _, name, place = far[0]
        group = [p for _, _, p in far if distance(p, place) <= REACH / 2]
        point = (sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
        placed = island_at(point)
        if placed is None:
            raise PlanError(f"no room for a reach island near ({point[0]:.1f}, {point[1]:.1f}) for {name}")
        print(f"reach: {len(far)} cells beyond {REACH:.0f} um, farthest {name} at {far[0][0]:.0f} um; island at ({point[0]:.1f}, {point[1]:.1f})")
        islands.append(("reach", point, placed))

    # Split loads and clock leaves
    reset_nets = sorted(n for n in layout.nets if CORE_RESET_LEAF.match(n))
    scan_nets = sorted(n for n in layout.nets if SCAN_EN_LEAF.match(n))
    if not reset_nets or not scan_nets:
        raise PlanError("no core-reset or scan_en leaf nets found")
    leaves = gated_leaf_nets(layout, sizes, context[0])
    print(f"leaf nets: {len(reset_nets)} core reset, {len(scan_nets)} scan_en, {len(leaves)} gated clock with a free load")
    taken = set()

    tcl = ["# Spare islands, written by scripts/spare_plan.py from the routed DEF; do not edit"]
    table = ["island\tkind\tpoint_x\tpoint_y\treset_net\treset_load\tscan_en_net\tscan_en_load\tclock_net\tclock_distance"]
    flops = ["# Spare flops outside the scan chains, written by scripts/spare_plan.py"]
    removed_fill = []
    for number, (kind, point, placed) in enumerate(islands):
        prefix = f"spare_{number}"
        here = island_centre(placed)
        for role, master, x, y, orient, removed in placed:
            removed_fill.extend(removed)
            tcl.append(f"spare_cell {prefix}_{role} {master} {x} {y} {orient} {{{' '.join(removed)}}}")
            if role in FLOP_ROLES:
                flops.append(f"{prefix}_{role}")
        for ties, inputs, (master, output) in ((low_ties, low_inputs, TIE_LOW), (high_ties, high_inputs, TIE_HIGH)):
            kind_name = "tielo" if master == TIE_LOW[0] else "tiehi"
            for n in range(ties):
                loads = inputs[n * TIE_LOADS:(n + 1) * TIE_LOADS]
                pins = " ".join(f"{prefix}_{role}/{pin}" for role, pin in loads)
                tcl.append(f"spare_tie {prefix}_{kind_name}{n} {output} {{{pins}}}")
        _, reset_net, reset_inst, reset_pin = nearest_load(layout, sizes, reset_nets, here, taken)
        taken.add((reset_inst, reset_pin))
        _, scan_net, scan_inst, scan_pin = nearest_load(layout, sizes, scan_nets, here, taken)
        taken.add((scan_inst, scan_pin))
        tcl.append(f"spare_split {{{unescape(reset_net)}}} {{{unescape(reset_inst)}}} {reset_pin} {prefix}_rst_buf "
                   f"{{{prefix}_sdf0/RESET_B {prefix}_sdf1/RESET_B}}")
        tcl.append(f"spare_split {{{unescape(scan_net)}}} {{{unescape(scan_inst)}}} {scan_pin} {prefix}_se_buf "
                   f"{{{prefix}_sdf0/SCE {prefix}_sdf1/SCE}}")
        clock = min(((min(distance(here, p) for p in places), net) for net, places in leaves.items()),
                    default=None)
        clock_net, clock_gap = ("-", "-")
        if clock is not None and clock[0] <= args.clock_reach:
            clock_net, clock_gap = clock[1], f"{clock[0]:.1f}"
        table.append(f"{number}\t{kind}\t{point[0]:.2f}\t{point[1]:.2f}\t{unescape(reset_net)}\t{unescape(reset_inst)}/{reset_pin}\t"
                     f"{unescape(scan_net)}\t{unescape(scan_inst)}/{scan_pin}\t{unescape(clock_net)}\t{clock_gap}")
        spread = max(distance(point, ((x + sizes[m][0] * units / 2) / units, (y + height / 2) / units))
                     for _, m, x, y, _, _ in placed)
        print(f"island {number} ({kind}) at ({here[0]:.1f}, {here[1]:.1f}), {len(placed)} cells within {spread:.1f} um of "
              f"({point[0]:.1f}, {point[1]:.1f}); clock leaf {clock_net} {clock_gap}")

    open(args.tcl, "w").write("\n".join(tcl) + "\n")
    open(args.islands, "w").write("\n".join(table) + "\n")
    open(args.flops, "w").write("\n".join(flops) + "\n")
    open(args.fill, "w").write("\n".join(sorted(set(removed_fill))) + "\n")
    clocked = sum(1 for line in table[1:] if line.split("\t")[8] != "-")
    print(f"islands: {len(islands)} ({sum(1 for k, _, _ in islands if k == 'grid')} on the grid), "
          f"{sum(len(p) for _, _, p in islands)} cells, {len(set(removed_fill))} fill cells taken out, "
          f"{clocked} with a gated clock leaf within {args.clock_reach:.0f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"FAIL {error}")
        sys.exit(1)
