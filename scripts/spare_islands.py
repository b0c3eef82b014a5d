#!/usr/bin/env python3
"""Spare-cell islands of a routed layout: contents, area, reach and clock leaves.

usage: spare_islands.py --def FINAL.def --lefs LEF... --islands ISLANDS.tsv --clock-reach UM
                        [--reach 250] [--clock-fanout 8] [--pixel 2] --out DIR
"""
import argparse
import math
import os
import re
import sys
import time

from congestion_map import write_png

SPARE_ROLES = {"sdf0": "sg13g2_sdfrbpq_1", "sdf1": "sg13g2_sdfrbpq_1",
               "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
               "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
               "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
               "aoi": "sg13g2_a21oi_1", "oai": "sg13g2_o21ai_1", "mux": "sg13g2_mux2_1",
               "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_4"}
BUFFER_ROLES = {"rst_buf": "sg13g2_buf_1", "se_buf": "sg13g2_buf_1"}
TIE_ROLES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
ISLAND_CELL = re.compile(r"spare_(\d+)_(\w+)")
TIE_ROLE = re.compile(r"(tielo|tiehi)\d+")

REGISTER = re.compile(r"sg13g2_s?df\w*")
CLOCK_GATE, GATED_CLOCK_PIN = "sg13g2_slgcp_1", "GCLK"
CLOCK_BUFFER = re.compile(r"sg13g2_buf_\d+")
FILL = re.compile(r"sg13g2_(fill|decap)\w*")
TAP = re.compile(r"\w*tap\w*", re.IGNORECASE)
# Left out of the utilization figure, as the floorplan's utilization check does
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")

ISLANDS_HEADER = ["island", "kind", "point_x", "point_y", "reset_net", "reset_load",
                  "scan_en_net", "scan_en_load", "clock_net", "clock_distance"]
ISLAND_KINDS = ("grid", "reach")
GRID_OFFSET = 50.0
TIE_DISTANCE = 0.01

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_GROUPS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "STYLES",
               "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
WIRE_GROUP = re.compile(r"\(([^()]*)\)")
WIRE_POINT = re.compile(r" (?:-?\d+|\*)(?: (?:-?\d+|\*)){1,3} ")

WHITE = (255, 255, 255)
CORE_COLOUR = (236, 236, 236)
OUTLINE_COLOUR = (90, 90, 90)
HALO_COLOUR = (200, 206, 218)
MACRO_COLOUR = (120, 130, 150)
BLOCKAGE_COLOUR = (246, 222, 190)
POINT_COLOUR = (0, 0, 0)
CLOCKED_COLOUR = (30, 150, 60)
UNCLOCKED_COLOUR = (230, 120, 20)
WORST_COLOUR = (210, 20, 30)


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# LEF

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        with open_text(path) as handle:
            read_lef(handle, path, masters, sites)
    return masters, sites


def read_lef(handle, path, masters, sites):
    block = name = None
    entry = pin = None
    nested = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0].upper()
        try:
            if block is None:
                if key in LEF_BLOCKS and words[-1] != ";":
                    block, name = key, words[1]
                    entry = {"size": None, "class": [], "pins": {}}
                    pin = nested = None
                elif key in LEF_GROUPS and len(words) == 1:
                    block, name = key, key
                elif key == "END" and words[1:] == ["LIBRARY"]:
                    return
                elif words[-1] != ";":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue

            if key == "END" and len(words) == 2 and words[1] == name and pin is None:
                if block == "MACRO":
                    if entry["size"] is None:
                        raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                    masters[name] = entry
                elif block == "SITE" and entry["size"] is not None:
                    sites[name] = entry["size"]
                block = None
                continue
            if block not in ("MACRO", "SITE"):
                continue

            if pin is not None:
                if key == "END" and len(words) == 1:
                    nested = None
                elif key == "END" and words[1] == pin["name"]:
                    entry["pins"][pin["name"]] = pin
                    pin = None
                elif key == "PORT":
                    nested = "PORT"
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "RECT" and nested == "PORT":
                    values = [float(word) for word in words[1:] if word != ";"]
                    if len(values) != 4:
                        raise ValueError
                    pin["rects"].append(values)
            elif nested == "OBS":
                if key == "END" and len(words) == 1:
                    nested = None
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "rects": []}
            elif key == "OBS":
                nested = "OBS"
            elif key == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS":
                entry["class"] = [word for word in words[1:] if word != ";"]
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if block is not None:
        raise InputError(f"{path}: ends inside {block.lower()} {name}, the file is cut short")


def pin_offsets(masters):
    """Centre of each pin's port shapes, by master and pin."""
    offsets = {}
    for name, master in masters.items():
        width, height = master["size"]
        for pin_name, pin in master["pins"].items():
            rects = pin["rects"]
            if rects:
                offsets[name, pin_name] = ((min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2,
                                           (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2)
            else:
                offsets[name, pin_name] = (width / 2, height / 2)
    return offsets


def oriented(x, y, width, height, orientation):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "E":
        return y, width - x
    if orientation == "W":
        return height - y, x
    if orientation == "FE":
        return height - y, width - x
    return y, x


# DEF

def read_def(path, masters, sites):
    layout = {"path": path, "design": None, "units": None, "die": None, "rows": [], "components": {}, "fill": 0,
              "halos": {}, "blockages": [], "nets": {}, "outputs": {}}
    counts = {}
    section = None
    statement = []
    net = None
    net_state = None
    ended = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if net_state == "routing":
                text = line.strip()
                if not text.startswith(("NEW ", "+ ")) or text.count("(") != text.count(")") \
                        or not all(WIRE_POINT.fullmatch(point) for point in WIRE_GROUP.findall(text)):
                    raise InputError(f"{path}:{number}: cannot read the wiring of net {net}: '{text[:120]}'")
                if text.endswith(";"):
                    net_state = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section is None:
                key = words[0]
                if key == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if key in ("COMPONENTS", "NETS", "BLOCKAGES") or key in DEF_SKIPPED:
                    section = key
                    if len(words) == 3 and words[2] == ";":
                        counts[key] = int(words[1]) if words[1].isdigit() else None
                    continue
                if key not in DEF_HEADER or words[-1] != ";":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                read_header(words, layout, sites, path, number, line)
                continue

            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement or net_state is not None:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    read_component(statement, layout, masters, path, number)
                    statement = []
            elif section == "BLOCKAGES":
                statement.extend(words)
                if words[-1] == ";":
                    read_blockage(statement, layout, path, number)
                    statement = []
            elif section == "NETS":
                if net_state is None:
                    if words[0] != "-" or len(words) < 2:
                        raise InputError(f"{path}:{number}: expected a net, read '{line.strip()}'")
                    net = words[1]
                    if net in layout["nets"]:
                        raise InputError(f"{path}:{number}: net {net} is written twice")
                    layout["nets"][net] = []
                    net_state = "pins"
                    words = words[2:]
                net_state = read_net_words(words, net, layout, masters, path, number, line)

    if not ended:
        where = f"inside {section}" if section else "before END DESIGN"
        raise InputError(f"{path}: ends {where}, the file is cut short")
    if layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW")
    written = len(layout["components"]) + layout["fill"]
    if counts.get("COMPONENTS") != written:
        raise InputError(f"{path}: COMPONENTS gives {counts.get('COMPONENTS')} components, {written} are written")
    if counts.get("NETS") != len(layout["nets"]):
        raise InputError(f"{path}: NETS gives {counts.get('NETS')} nets, {len(layout['nets'])} are written")
    return layout


def read_header(words, layout, sites, path, number, line):
    key = words[0]
    try:
        if key == "DESIGN":
            layout["design"] = words[1]
        elif key == "UNITS":
            layout["units"] = int(words[3])
        elif key == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(points) != 4:
                raise InputError(f"{path}:{number}: a DIEAREA that is not a rectangle")
            layout["die"] = tuple(value / layout["units"] for value in points)
        elif key == "ROW":
            if words[2] not in sites:
                raise InputError(f"{path}:{number}: site {words[2]} is in no LEF file")
            x, y = int(words[3]), int(words[4])
            columns = rows = 1
            step_x = step_y = 0
            if "DO" in words:
                at = words.index("DO")
                columns, rows = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = int(words[at + 1]), int(words[at + 2])
            layout["rows"].append((x, y, columns, rows, step_x, step_y, sites[words[2]]))
    except (IndexError, ValueError, TypeError):
        raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")


def read_component(words, layout, masters, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: cannot read component '{' '.join(words)[:120]}'")
    name, master = words[1], words[2]
    if master not in masters:
        raise InputError(f"{path}:{number}: master {master} of {name} is in no LEF file")
    place = source = halo = None
    at = 3
    try:
        while at < len(words) - 1:
            if words[at] != "+":
                raise ValueError
            keyword = words[at + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTATIONS:
                    raise ValueError
                place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                at += 7
            elif keyword == "SOURCE":
                source = words[at + 2]
                at += 3
            elif keyword == "HALO":
                at += 3 if words[at + 2] == "SOFT" else 2
                halo = tuple(int(word) for word in words[at:at + 4])
                if len(halo) != 4:
                    raise ValueError
                at += 4
            else:
                at += 2
                while at < len(words) - 1 and words[at] != "+":
                    at += 1
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: cannot read component '{' '.join(words)[:120]}'")
    if place is None:
        raise InputError(f"{path}:{number}: {name} is not placed")

    units = layout["units"]
    width, height = masters[master]["size"]
    if FILL.fullmatch(master) or "SPACER" in masters[master]["class"]:
        layout["fill"] += 1
        return
    if name in layout["components"]:
        raise InputError(f"{path}:{number}: component {name} is written twice")
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / units, place[1] / units
    layout["components"][name] = (master, x, y, place[2], (x, y, x + width, y + height), source)
    if halo is not None:
        layout["halos"][name] = tuple(value / units for value in halo)


def read_blockage(words, layout, path, number):
    if words[:2] != ["-", "PLACEMENT"]:
        return
    rects = [at for at, word in enumerate(words) if word == "RECT"]
    if not rects:
        raise InputError(f"{path}:{number}: cannot read blockage '{' '.join(words)}'")
    for at in rects:
        try:
            if words[at + 1] != "(" or words[at + 4:at + 6] != [")", "("] or words[at + 8] != ")":
                raise ValueError
            values = [int(words[at + offset]) / layout["units"] for offset in (2, 3, 6, 7)]
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read blockage '{' '.join(words)}'")
        layout["blockages"].append(((min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])), "SOFT" in words))


def read_net_words(words, net, layout, masters, path, number, line):
    """Connections of a net, up to its first option or its end."""
    at = 0
    while at < len(words):
        word = words[at]
        if word == ";":
            return None
        if word == "+":
            return None if words[-1] == ";" else "routing"
        if word != "(" or at + 3 >= len(words) or words[at + 3] != ")":
            raise InputError(f"{path}:{number}: cannot read the connections of net {net}: '{line.strip()}'")
        instance, pin = words[at + 1], words[at + 2]
        if instance == "PIN":
            direction = "PORT"
        else:
            component = layout["components"].get(instance)
            if component is None:
                raise InputError(f"{path}:{number}: net {net} connects {instance}, which is not a component")
            found = masters[component[0]]["pins"].get(pin)
            if found is None:
                raise InputError(f"{path}:{number}: net {net} connects pin {pin}, which {component[0]} has not")
            direction = found["direction"]
            if direction == "OUTPUT":
                layout["outputs"].setdefault(instance, []).append(net)
        layout["nets"][net].append((instance, pin, direction))
        at += 4
    return "pins"


def core_of(layout):
    """Bounding box of the rows, the top row taken at its full height."""
    units = layout["units"]
    boxes = []
    for x, y, columns, rows, step_x, step_y, site in layout["rows"]:
        boxes.append((x, y, x + columns * step_x, y + max(rows - 1, 0) * step_y))
    height = layout["rows"][0][6][1]
    return (min(box[0] for box in boxes) / units, min(box[1] for box in boxes) / units,
            max(box[2] for box in boxes) / units, max(box[3] for box in boxes) / units + height)


# Islands file

def read_islands(path):
    islands = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ISLANDS_HEADER:
            raise InputError(f"{path}:1: header is not '{' '.join(ISLANDS_HEADER)}'")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(ISLANDS_HEADER):
                    raise ValueError
                row = dict(zip(ISLANDS_HEADER, fields))
                island = int(row["island"])
                row["point"] = (float(row["point_x"]), float(row["point_y"]))
                if row["kind"] not in ISLAND_KINDS:
                    raise ValueError
                if (row["clock_net"] == "-") != (row["clock_distance"] == "-"):
                    raise ValueError
                row["clock_distance"] = None if row["clock_net"] == "-" else float(row["clock_distance"])
                for column in ("reset_load", "scan_en_load"):
                    row[column] = tuple(row[column].rsplit("/", 1))
                    if len(row[column]) != 2:
                        raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if island in islands:
                raise InputError(f"{path}:{number}: island {island} is listed twice")
            islands[island] = row
    if not islands:
        raise InputError(f"{path}: no island listed")
    return islands


# Islands in the DEF

def find_island_cells(layout):
    cells = {}
    for name, component in layout["components"].items():
        match = ISLAND_CELL.fullmatch(name)
        if match:
            cells.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return cells


def expected_master(role):
    if role in SPARE_ROLES:
        return SPARE_ROLES[role]
    if role in BUFFER_ROLES:
        return BUFFER_ROLES[role]
    tie = TIE_ROLE.fullmatch(role)
    return TIE_ROLES[tie.group(1)] if tie else None


def check_island(island, cells):
    problems = []
    for role in list(SPARE_ROLES) + list(BUFFER_ROLES):
        if role not in cells:
            problems.append(f"{role} missing")
    for kind in TIE_ROLES:
        if not any(role.startswith(kind) and TIE_ROLE.fullmatch(role) for role in cells):
            problems.append(f"no {kind} cell")
    for role, component in sorted(cells.items()):
        master = expected_master(role)
        if master is None:
            problems.append(f"unexpected cell spare_{island}_{role} ({component[0]})")
        elif component[0] != master:
            problems.append(f"{role} is {component[0]}, expected {master}")
    return problems


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def is_standard(master, entry):
    """CORE cells other than fill, decap and tap."""
    classes = entry["class"] or ["CORE"]
    return classes[0] == "CORE" and "SPACER" not in classes and "WELLTAP" not in classes \
        and not FILL.fullmatch(master) and not TAP.fullmatch(master)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = re.match(r"((?:[^.\\]|\\.)+)\.", name)
    return match.group(1) if match else None


# Clock leaves

def gated_clock_leaves(layout, masters, fanout):
    """Nets fed by a clock gate's GCLK through buffers only that drive flop CLK pins."""
    offsets = pin_offsets(masters)
    components = layout["components"]
    nets = layout["nets"]
    gates = sorted(name for name, component in components.items() if component[0] == CLOCK_GATE)
    queue = []
    for gate in gates:
        queue.extend(net for net in layout["outputs"].get(gate, [])
                     if (gate, GATED_CLOCK_PIN, "OUTPUT") in nets[net])
    seen = set(queue)
    leaves = {}
    while queue:
        net = queue.pop()
        connections = nets[net]
        sinks = [entry for entry in connections if entry[2] != "OUTPUT"]
        flops = 0
        for instance, pin, direction in sinks:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if REGISTER.fullmatch(master) and pin == "CLK":
                flops += 1
            elif CLOCK_BUFFER.fullmatch(master) and direction == "INPUT":
                for next_net in layout["outputs"].get(instance, []):
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
        if flops:
            pins = [pin_place(components[instance], masters, offsets, pin)
                    for instance, pin, _ in connections if instance != "PIN"]
            leaves[net] = {"sinks": len(sinks), "flops": flops, "pins": pins, "free": len(sinks) < fanout}
    return gates, leaves


def pin_place(component, masters, offsets, pin):
    master, x, y, orientation, _, _ = component
    width, height = masters[master]["size"]
    offset_x, offset_y = offsets[master, pin]
    dx, dy = oriented(offset_x, offset_y, width, height, orientation)
    return (x + dx, y + dy)


def leaf_distance(place, leaf):
    return min(manhattan(place, pin) for pin in leaf["pins"])


def nearest_leaf(place, leaves, reach):
    found = sorted((leaf_distance(place, leaf), net) for net, leaf in leaves.items() if leaf["free"])
    if not found or found[0][0] > reach:
        return None
    return found[0][1], found[0][0]


# Map

class Canvas:
    def __init__(self, die, pixel):
        self.die = die
        self.pixel = pixel
        self.width = int(math.ceil((die[2] - die[0]) / pixel))
        self.height = int(math.ceil((die[3] - die[1]) / pixel))
        self.pixels = bytearray(bytes(WHITE) * (self.width * self.height))

    def column(self, x):
        return int((x - self.die[0]) / self.pixel)

    def row(self, y):
        return int((self.die[3] - y) / self.pixel)

    def fill_pixels(self, left, right, top, bottom, rgb):
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if right <= left:
            return
        run = bytes(rgb) * (right - left)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(run)] = run

    def fill(self, box, rgb):
        self.fill_pixels(self.column(box[0]), self.column(box[2]) + 1, self.row(box[3]), self.row(box[1]) + 1, rgb)

    def outline(self, box, rgb, thickness=1):
        left, right = self.column(box[0]), self.column(box[2]) + 1
        top, bottom = self.row(box[3]), self.row(box[1]) + 1
        self.fill_pixels(left, right, top, top + thickness, rgb)
        self.fill_pixels(left, right, bottom - thickness, bottom, rgb)
        self.fill_pixels(left, left + thickness, top, bottom, rgb)
        self.fill_pixels(right - thickness, right, top, bottom, rgb)

    def mark(self, place, rgb, size):
        column, row = self.column(place[0]), self.row(place[1])
        self.fill_pixels(column - size, column + size + 1, row - size, row + size + 1, rgb)

    def cross(self, place, rgb, size):
        column, row = self.column(place[0]), self.row(place[1])
        self.fill_pixels(column - size, column + size + 1, row, row + 1, rgb)
        self.fill_pixels(column, column + 1, row - size, row + size + 1, rgb)

    def line(self, start, end, rgb):
        first = (self.column(start[0]), self.row(start[1]))
        last = (self.column(end[0]), self.row(end[1]))
        steps = max(abs(last[0] - first[0]), abs(last[1] - first[1]), 1)
        for step in range(steps + 1):
            column = first[0] + round((last[0] - first[0]) * step / steps)
            row = first[1] + round((last[1] - first[1]) * step / steps)
            self.fill_pixels(column, column + 1, row, row + 1, rgb)

    def write(self, path):
        write_png(path, self.pixels, self.width, self.height)


def island_map(path, layout, core, macros, islands, file_rows, worst, pixel):
    canvas = Canvas(layout["die"], pixel)
    canvas.fill(core, CORE_COLOUR)
    for box, _ in layout["blockages"]:
        canvas.fill(box, BLOCKAGE_COLOUR)
    for macro in macros:
        canvas.fill(macro["halo"], HALO_COLOUR)
    for macro in macros:
        canvas.fill(macro["box"], MACRO_COLOUR)
    canvas.outline(core, OUTLINE_COLOUR)
    for island, row in sorted(file_rows.items()):
        if row["kind"] == "grid":
            canvas.cross(row["point"], POINT_COLOUR, 7)
        if island in islands:
            canvas.line(row["point"], islands[island]["centre"], POINT_COLOUR)
    for island, entry in sorted(islands.items()):
        colour = CLOCKED_COLOUR if entry["leaf"] else UNCLOCKED_COLOUR
        if file_rows.get(island, {}).get("kind") == "reach":
            canvas.mark(entry["centre"], POINT_COLOUR, 4)
        canvas.mark(entry["centre"], colour, 3)
    if worst is not None:
        canvas.cross(worst, WORST_COLOUR, 8)
    canvas.write(path)


# Report

def report_contents(lines, failures, island_cells, file_rows, masters):
    kinds = {kind: sum(1 for row in file_rows.values() if row["kind"] == kind) for kind in ISLAND_KINDS}
    lines.append(f"Islands: {len(island_cells)} in the layout, {len(file_rows)} in the islands file "
                 f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())})")
    for island in sorted(set(island_cells) - set(file_rows)):
        failures.append(f"island {island} is placed but not in the islands file")
    for island in sorted(set(file_rows) - set(island_cells)):
        failures.append(f"island {island} of the islands file has no cell in the layout")

    # Roles and masters
    by_role = {}
    for cells in island_cells.values():
        for role, component in cells.items():
            tie = TIE_ROLE.fullmatch(role)
            key = (tie.group(1) if tie else role, component[0])
            by_role[key] = by_role.get(key, 0) + 1
    order = list(SPARE_ROLES) + list(TIE_ROLES) + list(BUFFER_ROLES)
    lines.append("")
    lines.append("Island cells by role (the ties of every number together)")
    lines.append(f"  {'role':<8} {'master':<20} {'cells':>6}")
    for (role, master), count in sorted(by_role.items(), key=lambda item: (
            order.index(item[0][0]) if item[0][0] in order else len(order), item[0])):
        lines.append(f"  {role:<8} {master:<20} {count:>6}")
    by_master = {}
    for (_, master), count in by_role.items():
        by_master[master] = by_master.get(master, 0) + count
    lines.append("  by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))

    # Areas
    spare_area = support_area = 0.0
    for cells in island_cells.values():
        for role, component in cells.items():
            width, height = masters[component[0]]["size"]
            if role in SPARE_ROLES:
                spare_area += width * height
            else:
                support_area += width * height
    lines.append(f"  spare cells {spare_area:.1f} um2, support cells (ties and buffers) {support_area:.1f} um2, "
                 f"{(spare_area + support_area) / len(island_cells):.1f} um2 per island")


def report_utilization(lines, layout, masters, core, island_names):
    """Utilization as the floorplan check takes it: netlist cells and SRAMs over the core, with
    the cells that placement and repair add (SOURCE TIMING) given apart."""
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sums = {key: 0.0 for key in ("netlist", "added", "macro", "island netlist", "island added")}
    counted = {"cells": 0, "islands": 0, "srams": 0}
    for name, component in layout["components"].items():
        master = component[0]
        entry = masters[master]
        width, height = entry["size"]
        kind = " ".join(entry["class"]) or "CORE"
        in_island = name in island_names
        if kind.startswith("BLOCK"):
            sums["macro"] += width * height
            counted["srams"] += 1
            continue
        if is_standard(master, entry):
            counted["cells"] += 1
            counted["islands"] += in_island
        if PHYSICAL.fullmatch(master) or kind != "CORE":
            continue
        bucket = "added" if component[5] == "TIMING" else "netlist"
        sums[bucket] += width * height
        if in_island:
            sums["island " + bucket] += width * height

    def percent(*keys, without=()):
        return 100.0 * (sum(sums[key] for key in keys) - sum(sums[key] for key in without)) / core_area

    lines.append("")
    lines.append(f"Utilization over the core of {core_area:.0f} um2 (fill, decap and antenna cells left out)")
    lines.append(f"  {'':<48} {'without islands':>15} {'with islands':>13}")
    lines.append(f"  {'netlist cells and SRAMs':<48} "
                 f"{percent('netlist', 'macro', without=['island netlist']):>14.2f}% "
                 f"{percent('netlist', 'macro'):>12.2f}%")
    lines.append(f"  {'the same with the cells of placement and repair':<48} "
                 f"{percent('netlist', 'added', 'macro', without=['island netlist', 'island added']):>14.2f}% "
                 f"{percent('netlist', 'added', 'macro'):>12.2f}%")
    lines.append(f"  island cells taken as netlist cells {sums['island netlist']:.1f} um2, "
                 f"as cells of placement and repair {sums['island added']:.1f} um2")
    lines.append(f"  standard cells: {counted['cells'] - counted['islands']} without islands, "
                 f"{counted['cells']} with them")
    lines.append(f"  (every placed CORE cell counts, ties and antenna diodes included; the {layout['fill']} fill "
                 f"and decap cells, tap cells and the {counted['srams']} SRAMs do not)")


def place_islands(island_cells, failures):
    islands = {}
    for island, cells in sorted(island_cells.items()):
        problems = check_island(island, cells)
        failures.extend(f"island {island} incomplete: {problem}" for problem in problems)
        box = bounding_box(component[4] for component in cells.values())
        islands[island] = {"centre": centre(box), "complete": not problems,
                           "ties": (sum(1 for role in cells if role.startswith("tielo")),
                                    sum(1 for role in cells if role.startswith("tiehi")))}
    return islands


def report_islands(lines, failures, layout, islands, file_rows, leaves, clock_reach):
    """Table of the islands, and the islands file's clock, reset and scan-enable columns checked."""
    lines.append("")
    lines.append("Islands: ties (low/high), centre, offset from the grid point and nearest gated clock leaf "
                 "with a free load (Manhattan, um)")
    lines.append(f"  {'island':>6} {'kind':<5} {'ties':>5} {'centre':>18} {'point':>18} {'offset':>7}  "
                 f"{'clock leaf':<28} {'um':>6}  {'islands file':<28} {'um':>6}")
    # The islands file may write names without the DEF's escapes
    plain_leaves = {plain(net): leaf for net, leaf in leaves.items()}
    net_names = {plain(net) for net in layout["nets"]}
    cell_names = {plain(name) for name in layout["components"]}
    largest_offset = None
    agree = 0
    for island, entry in sorted(islands.items()):
        place = entry["centre"]
        leaf = entry["leaf"]
        found = ("-", "-") if leaf is None else (leaf[0], f"{leaf[1]:.1f}")
        ties = "%d/%d" % entry["ties"]
        row = file_rows.get(island)
        if row is None:
            lines.append(f"  {island:>6} {'-':<5} {ties:>5} {'(%.1f, %.1f)' % place:>18} {'-':>18} {'-':>7}  "
                         f"{found[0]:<28} {found[1]:>6}")
            continue
        offset = manhattan(place, row["point"])
        if row["kind"] == "grid" and (largest_offset is None or offset > largest_offset[0]):
            largest_offset = (offset, island)
        listed = (row["clock_net"], "-" if row["clock_distance"] is None else f"{row['clock_distance']:.1f}")
        lines.append(f"  {island:>6} {row['kind']:<5} {ties:>5} {'(%.1f, %.1f)' % place:>18} "
                     f"{'(%.1f, %.1f)' % row['point']:>18} {offset:>7.1f}  {found[0]:<28} {found[1]:>6}  "
                     f"{listed[0]:<28} {listed[1]:>6}")

        # A leaf of the file at the same distance as ours is a tie, not a disagreement
        other = plain_leaves.get(plain(row["clock_net"]))
        if plain(row["clock_net"]) == plain(found[0]) or (
                leaf is not None and other is not None and other["free"]
                and leaf_distance(place, other) <= leaf[1] + TIE_DISTANCE):
            agree += 1
        else:
            mine = "none" if leaf is None else f"{found[0]} at {found[1]} um"
            theirs = "none" if row["clock_net"] == "-" else f"{listed[0]} at {listed[1]} um"
            if other is not None:
                theirs += f" ({leaf_distance(place, other):.1f} um here{'' if other['free'] else ', no free load'})"
            elif row["clock_net"] != "-":
                theirs += " (not a gated clock leaf here)"
            failures.append(f"clock: island {island} leaf {mine} here, {theirs} in the islands file (nearest gated "
                            f"clock leaf with a free load within {clock_reach:g} um)")
        for column, load_column in (("reset_net", "reset_load"), ("scan_en_net", "scan_en_load")):
            if plain(row[column]) not in net_names:
                failures.append(f"island {island}: {column} {row[column]} of the islands file is not a net")
            if plain(row[load_column][0]) not in cell_names:
                failures.append(f"island {island}: {load_column} {'/'.join(row[load_column])} of the islands "
                                f"file is not a cell")

    complete = sum(1 for entry in islands.values() if entry["complete"])
    lines.append(f"  {complete} of {len(islands)} islands complete (the thirteen spares, rst_buf, se_buf and at "
                 f"least one tielo and one tiehi, each on its own master)")
    if largest_offset is not None:
        lines.append(f"  largest offset of a grid island from its point {largest_offset[0]:.1f} um "
                     f"(island {largest_offset[1]})")
        if largest_offset[0] > GRID_OFFSET:
            lines.append(f"  note: over the {GRID_OFFSET:g} um that the spare stage allows, though measured here "
                         f"from the centre of the island's cells")
    return agree


def report_reach(lines, failures, layout, masters, islands, island_names, reach):
    components = layout["components"]
    centres = [(place["centre"], island) for island, place in islands.items()]
    standard = [name for name, component in components.items()
                if is_standard(component[0], masters[component[0]]) and name not in island_names]
    worst = {"standard cell": None, "register": None}
    total = {"standard cell": 0, "register": 0}
    over = {"standard cell": 0, "register": 0}
    for name in standard:
        place = centre(components[name][4])
        distance, island = min((manhattan(place, where), island) for where, island in centres)
        labels = ["standard cell", "register"] if REGISTER.fullmatch(components[name][0]) else ["standard cell"]
        for label in labels:
            total[label] += 1
            over[label] += distance > reach
            if worst[label] is None or distance > worst[label][0]:
                worst[label] = (distance, island, name, place)

    lines.append("")
    lines.append(f"Reach (Manhattan, cell centre to the nearest island centre, limit {reach:g} um; "
                 f"island cells left out)")
    for label, check in (("standard cell", "reach"), ("register", "register reach")):
        if worst[label] is None:
            raise InputError(f"{layout['path']}: no {label} outside the islands")
        distance, island, name, place = worst[label]
        lines.append(f"  {total[label]} {label}s: farthest {name} ({components[name][0]}) at "
                     f"({place[0]:.1f}, {place[1]:.1f}), {distance:.1f} um from island {island}; "
                     f"{over[label]} over the limit")
        if distance > reach:
            failures.append(f"{check}: {label} {name} is {distance:.1f} um from the nearest island ({island}), "
                            f"over {reach:g} um ({over[label]} {label}s over)")
    return standard, worst


def report_units(lines, layout, standard, islands):
    units = {}
    for name in standard:
        unit = unit_of(name)
        if unit is not None:
            units.setdefault(unit, []).append(layout["components"][name][4])
    lines.append("")
    lines.append("Islands in each unit's region (bounding box of the unit's standard cells; the regions overlap, "
                 "so an island can count in several)")
    lines.append(f"  {'unit':<16} {'cells':>6} {'region (um)':<36} {'islands':>7}")
    for unit, boxes in sorted(units.items()):
        region = bounding_box(boxes)
        inside = sum(1 for entry in islands.values()
                     if region[0] <= entry["centre"][0] <= region[2] and region[1] <= entry["centre"][1] <= region[3])
        lines.append(f"  {unit:<16} {len(boxes):>6} {'(%.1f, %.1f)-(%.1f, %.1f)' % region:<36} {inside:>7}")
    lines.append(f"  {len(standard) - sum(len(boxes) for boxes in units.values())} standard cells have "
                 f"top-level names and belong to no unit")


def measure(arguments, layout, masters, file_rows):
    core = core_of(layout)
    lines = [f"Spare-cell islands of {layout['design']}",
             f"  layout {arguments.def_file}",
             f"  islands file {arguments.islands}",
             f"  core ({core[0]:.2f}, {core[1]:.2f})-({core[2]:.2f}, {core[3]:.2f}) um",
             ""]
    failures = []

    island_cells = find_island_cells(layout)
    if not island_cells:
        raise InputError(f"{arguments.def_file}: no island cell (spare_<k>_<role>)")
    island_names = {f"spare_{island}_{role}" for island, cells in island_cells.items() for role in cells}
    report_contents(lines, failures, island_cells, file_rows, masters)
    report_utilization(lines, layout, masters, core, island_names)

    # Island places and clock leaves
    islands = place_islands(island_cells, failures)
    gates, leaves = gated_clock_leaves(layout, masters, arguments.clock_fanout)
    if not gates:
        raise InputError(f"{arguments.def_file}: no clock gate ({CLOCK_GATE}), so no gated clock leaf")
    for entry in islands.values():
        entry["leaf"] = nearest_leaf(entry["centre"], leaves, arguments.clock_reach)
    agree = report_islands(lines, failures, layout, islands, file_rows, leaves, arguments.clock_reach)

    standard, worst = report_reach(lines, failures, layout, masters, islands, island_names, arguments.reach)
    report_units(lines, layout, standard, islands)

    free = sum(1 for leaf in leaves.values() if leaf["free"])
    reached = sum(1 for entry in islands.values() if entry["leaf"])
    listed = sum(1 for island in islands if island in file_rows)
    lines.append("")
    lines.append(f"Gated clock leaves: {len(gates)} clock gates, {len(leaves)} leaf nets driving "
                 f"{sum(leaf['flops'] for leaf in leaves.values())} flop CLK pins, {free} of them with fewer "
                 f"than {arguments.clock_fanout} sinks")
    lines.append(f"  {reached} of {len(islands)} islands have such a leaf within {arguments.clock_reach:g} um "
                 f"(Manhattan, island centre to any pin of the net), the islands file agrees on {agree} of {listed}")

    map_path = os.path.join(arguments.out, "spare_islands.png")
    macros = []
    for name, component in layout["components"].items():
        if masters[component[0]]["class"][:1] == ["BLOCK"]:
            box = component[4]
            left, bottom, right, top = layout["halos"].get(name, (0.0,) * 4)
            macros.append({"box": box, "halo": (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)})
    island_map(map_path, layout, core, macros, islands, file_rows, worst["standard cell"][3], arguments.pixel)
    lines.append(f"  map {map_path}: grid points as black crosses joined to their islands, islands green with "
                 f"a leaf in reach and orange without, reach islands ringed in black, the farthest standard cell "
                 f"as a red cross, SRAMs dark grey in their halos, placement blockages light orange")

    if arguments.rst:
        write_island_table(arguments.rst, islands, file_rows, arguments)

    verdict = (f"PASS {len(islands)} islands complete, farthest standard cell {worst['standard cell'][0]:.1f} um "
               f"and register {worst['register'][0]:.1f} um from an island (limit {arguments.reach:g} um), "
               f"clock leaves agree on {agree} islands")
    return lines, failures, verdict


def write_island_table(path, islands, file_rows, arguments):
    """The islands as a reStructuredText table for the integration notes"""
    rows = []
    for island, entry in sorted(islands.items()):
        row = file_rows.get(island, {})
        leaf = entry["leaf"]
        rows.append([str(island), row.get("kind", "-"), "%.1f, %.1f" % entry["centre"],
                     "/".join(row["reset_load"]) if row else "-", "/".join(row["scan_en_load"]) if row else "-",
                     "combinational only" if leaf is None else f"``{plain(leaf[0])}``, {leaf[1]:.1f} um"])
    with open(path, "w") as out:
        out.write(f".. Generated by scripts/spare_islands.py --rst from {os.path.basename(arguments.def_file)} "
                  f"and the islands file; do not edit\n\n")
        out.write(".. list-table:: Spare-cell islands of the 117.5 MHz grade\n   :header-rows: 1\n"
                  "   :widths: 6 6 14 30 30 24\n\n")
        header = ["Island", "Kind", "Centre (um)", "Core-reset load behind ``rst_buf``",
                  "``scan_en`` load behind ``se_buf``",
                  f"Gated clock leaf with a free load within {arguments.clock_reach:g} um"]
        for line in [header] + rows:
            out.write("   * - " + "\n     - ".join(text if text == "-" or "``" in text or line is header
                                                   or not any(c in text for c in "[]$\\") else f"``{text}``"
                                                   for text in line) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the islands")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--islands", required=True, help="islands file of the spare stage")
    parser.add_argument("--reach", type=float, default=250.0, help="largest cell to island distance, um")
    parser.add_argument("--clock-reach", type=float, required=True, help="clock leaf to island distance, um")
    parser.add_argument("--clock-fanout", type=int, default=8, help="a leaf with fewer sinks has a free load")
    parser.add_argument("--pixel", type=float, default=2.0, help="um per map pixel")
    parser.add_argument("--out", required=True, help="directory for the report and the map")
    parser.add_argument("--rst", help="also write the islands as a table for the integration notes")
    arguments = parser.parse_args()
    started = time.time()

    try:
        if min(arguments.reach, arguments.clock_reach, arguments.clock_fanout, arguments.pixel) <= 0:
            raise InputError("--reach, --clock-reach, --clock-fanout and --pixel must be positive")
        masters, sites = read_lefs(arguments.lefs)
        if not sites:
            raise InputError("no SITE in the LEF files: the cell LEF is missing")
        file_rows = read_islands(arguments.islands)
        layout = read_def(arguments.def_file, masters, sites)
        os.makedirs(arguments.out, exist_ok=True)
        lines, failures, verdict = measure(arguments, layout, masters, file_rows)
    except InputError as error:
        print(f"FAIL input not read: {error}")
        return 1

    lines.append(f"  run time {time.time() - started:.1f} s")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    if not failures:
        lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "spare_islands.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
