#!/usr/bin/env python3
"""Placement density and global-route usage maps of a layout.

usage: layout_maps.py --def PLACED.def --lefs LEF... [--route-def GRT.def --guide route.guide]
                      [--adjust LAYER=SHARE ...] [--bin UM] [--window UM] [--pixel UM] --out PREFIX
"""
import argparse
import math
import os
import re
import sys

import numpy as np

from congestion_map import write_png

ROAD_TABLE = "u_road_loader"
CHANNEL_TABLES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")
# Tables that the banked grade builds from two stacked banks
STACKED_TABLES = [("road", "u_road_loader.u_table_ram"), ("coordinate", "u_fit_lane.u_coord_ram"),
                  ("matrix", "u_fit_lane.u_matrix_ram")]
BUS_ENTRY_DEPTH = 150.0
WEST_COLUMN_MARGIN = 100.0
THRESHOLDS = (0.7, 0.8, 0.9)
LEFT_OUT_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "PRE", "POST", "TOPLEFT", "TOPRIGHT",
                    "BOTTOMLEFT", "BOTTOMRIGHT"}
LEFT_OUT_NAMES = re.compile(r"fill|decap|tap", re.IGNORECASE)
MACRO_CLASSES = {"BLOCK", "RING", "PAD", "COVER"}
LEF_SECTIONS = {"VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY", "BEGINEXT"}

MACRO_COLOUR = (120, 130, 150)
NO_ROW_COLOUR = (225, 225, 225)
OUTSIDE_COLOUR = (255, 255, 255)
OUTLINE_COLOUR = (0, 0, 0)
DENSITY_RAMP = ((0.0, (40, 60, 140)), (0.5, (60, 170, 170)), (0.7, (240, 220, 60)),
                (0.8, (245, 150, 40)), (0.9, (215, 40, 30)), (1.0, (110, 0, 40)))
DENSITY_TICKS = (0.0, 0.5, 0.7, 0.8, 0.9, 1.0)

# Usage from covered gcells runs well past 100% on Metal2 and Metal3, so the
# usage scale goes on to 200% to keep the hot spots apart
USAGE_RAMP = ((0.0, (40, 60, 140)), (0.5, (60, 170, 170)), (0.7, (240, 220, 60)),
              (0.9, (245, 150, 40)), (1.0, (215, 40, 30)), (1.5, (110, 0, 40)), (2.0, (30, 0, 30)))
USAGE_TICKS = (0.0, 0.5, 0.7, 0.9, 1.0, 1.5, 2.0)


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# LEF

def read_lefs(paths):
    library = {"layers": {}, "masters": {}, "sites": {}}
    for path in paths:
        with open_text(path) as handle:
            found = read_lef(handle, path, library)
        if found == 0:
            raise InputError(f"{path}: no routing layer, site or macro")
    if not library["layers"]:
        raise InputError("no routing layer in the LEF files: the technology LEF is missing")
    return library["layers"], library["masters"], library["sites"]


def read_lef(handle, path, library):
    found = 0
    section = name = entry = None
    in_body = False
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("LAYER", "MACRO", "SITE") and len(words) == 2:
                section, name, entry, in_body = words[0], words[1], {}, False
            elif words[0] in LEF_SECTIONS and len(words) >= 2 and words[-1] != ";":
                section, name = "OTHER", words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                section, name = "OTHER", words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            if section == "LAYER" and entry.get("type") == "ROUTING":
                library["layers"][name] = entry
                found += 1
            elif section == "MACRO":
                if "size" not in entry:
                    raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                library["masters"][name] = entry
                found += 1
            elif section == "SITE" and "size" in entry:
                library["sites"][name] = entry["size"]
                found += 1
            section = None
            continue
        try:
            if section == "LAYER":
                if words[0] == "TYPE":
                    entry["type"] = words[1]
                elif words[0] == "DIRECTION":
                    entry["direction"] = words[1]
                elif words[0] == "PITCH":
                    entry["pitch"] = float(words[1])
            elif section == "SITE" and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif section == "MACRO" and not in_body:
                if words[0] in ("PIN", "OBS"):
                    in_body = True
                elif words[0] == "CLASS":
                    entry["class"] = [word for word in words[1:] if word != ";"]
                elif words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if section is not None:
        raise InputError(f"{path}: ends inside {section.lower()} {name}, the file is cut short")
    return found


# DEF

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def read_def(path, masters, sites):
    layout = {"path": path, "units": None, "die": None, "rows": [], "tracks": {}, "cells": [],
              "macros": [], "nets": set(), "gcell": None, "design": None}
    section = None
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                           "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES",
                           "PROPERTYDEFINITIONS", "SCANCHAINS"):
                    section = key
                    continue
                if key in ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID") and words[-1] != ";":
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                try:
                    if key == "DESIGN":
                        layout["design"] = words[1]
                    elif key == "UNITS":
                        layout["units"] = int(words[3])
                    elif key == "DIEAREA":
                        points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(points) != 4:
                            raise InputError(f"{path}:{number}: a DIEAREA that is not a rectangle")
                        layout["die"] = tuple(points)
                    elif key == "ROW":
                        layout["rows"].append(read_row(words, sites, layout["units"], path, number))
                    elif key == "TRACKS":
                        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                        for layer in words[words.index("LAYER") + 1:-1]:
                            layout["tracks"].setdefault(layer, {})[axis] = (start, count, step)
                    elif key == "GCELLGRID" and words[1] == "X":
                        layout["gcell"] = int(words[6])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    read_component(statement, layout, masters, path, number)
                    statement = []
            elif section == "NETS" and words[0] == "-":
                layout["nets"].add(words[1])
    if section is not None:
        raise InputError(f"{path}: ends inside {section}, the file is cut short")
    if layout["units"] is None or layout["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not layout["rows"]:
        raise InputError(f"{path}: no ROW, so no core")
    if not layout["cells"]:
        raise InputError(f"{path}: no placed standard cell")

    # Everything from here on is in um
    units = layout["units"]
    layout["die"] = tuple(value / units for value in layout["die"])
    layout["rows"] = [tuple(value / units for value in row) for row in layout["rows"]]
    layout["core"] = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
                      max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"]))
    return layout


def read_row(words, sites, units, path, number):
    site = words[2]
    if site not in sites:
        raise InputError(f"{path}:{number}: site {site} is in no LEF file")
    site_width, site_height = sites[site]
    x, y = int(words[3]), int(words[4])
    columns, rows, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        at = words.index("DO")
        columns, rows = int(words[at + 1]), int(words[at + 3])
    if "STEP" in words:
        at = words.index("STEP")
        step_x, step_y = int(words[at + 1]), int(words[at + 2])
    if units is None:
        raise InputError(f"{path}:{number}: ROW before UNITS")
    width = step_x * columns if step_x else round(site_width * units) * columns
    height = step_y * rows if step_y else round(site_height * units) * rows
    if words[5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_component(words, layout, masters, path, number):
    name, master = words[1], words[2]
    if master not in masters:
        raise InputError(f"{path}:{number}: master {master} of {name} is in no LEF file")
    location = None
    halo = None
    try:
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                location = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if "HALO" in words:
            at = words.index("HALO") + 1
            if words[at] == "SOFT":
                at += 1
            halo = tuple(int(value) for value in words[at:at + 4])
            if len(halo) != 4:
                raise ValueError
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: cannot read the place or halo of {name}")
    if location is None or location[2] not in ORIENTATIONS:
        raise InputError(f"{path}:{number}: {name} is not placed")
    units = layout["units"]
    width, height = masters[master]["size"]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location[0] / units, location[1] / units
    box = (x, y, x + width, y + height)
    kind = masters[master].get("class", ["CORE"])
    if kind[0] in MACRO_CLASSES:
        halo_um = None if halo is None else tuple(value / units for value in halo)
        layout["macros"].append({"name": name, "master": master, "box": box, "halo": halo_um})
    else:
        left_out = (len(kind) > 1 and kind[1] in LEFT_OUT_CLASSES) or kind[0] == "ENDCAP" \
            or bool(LEFT_OUT_NAMES.search(master))
        layout["cells"].append((box, left_out))


# Regions

def find_regions(layout, default_halo):
    macros = layout["macros"]
    road = [macro for macro in macros if macro["name"].startswith(ROAD_TABLE)]
    if len(road) not in (1, 2):
        raise InputError(f"{layout['path']}: {len(road)} macros named {ROAD_TABLE}*, expected one road table "
                         f"or a stack of two banks")
    channels = []
    for prefix in CHANNEL_TABLES:
        found = [macro for macro in macros if macro["name"].startswith(prefix + ".")]
        if len(found) != 1:
            raise InputError(f"{layout['path']}: {len(found)} macros named {prefix}.*, expected one")
        channels.append(found[0])

    core = layout["core"]
    table = (min(macro["box"][0] for macro in road), min(macro["box"][1] for macro in road),
             max(macro["box"][2] for macro in road), max(macro["box"][3] for macro in road))
    bus_entry = clip((table[0], table[1] - BUS_ENTRY_DEPTH, table[2], table[1]), core)
    west_edge = max(channel["box"][2] for channel in channels)
    west_column = clip((core[0], core[1], west_edge + WEST_COLUMN_MARGIN, core[3]), core)
    if bus_entry is None or west_column is None:
        raise InputError(f"{layout['path']}: a named region falls outside the core")
    regions = {"road array bus entry": bus_entry, "west column": west_column}

    # The channel between the two banks of each stacked table (banked grade)
    for name, prefix in STACKED_TABLES:
        banks = sorted((macro["box"] for macro in macros if macro["name"].startswith(prefix + ".")),
                       key=lambda box: box[1])
        if len(banks) == 2:
            lower, upper = banks
            regions[f"{name} stack channel"] = (min(lower[0], upper[0]), lower[3], max(lower[2], upper[2]), upper[1])

    keep_out = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        left, bottom, right, top = macro["halo"] or (default_halo,) * 4
        keep_out.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    return regions, keep_out


def clip(box, limit):
    x0, y0 = max(box[0], limit[0]), max(box[1], limit[1])
    x1, y1 = min(box[2], limit[2]), min(box[3], limit[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def overlap(box, other):
    inside = clip(box, other)
    return 0.0 if inside is None else (inside[2] - inside[0]) * (inside[3] - inside[1])


def inside(x, y, box):
    return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])


# Placement density

def spread(grid, box, origin, step):
    rows, columns = grid.shape
    first_column = max(int((box[0] - origin[0]) // step), 0)
    last_column = min(int(math.ceil((box[2] - origin[0]) / step)) - 1, columns - 1)
    first_row = max(int((box[1] - origin[1]) // step), 0)
    last_row = min(int(math.ceil((box[3] - origin[1]) / step)) - 1, rows - 1)
    for row in range(first_row, last_row + 1):
        low, high = origin[1] + row * step, origin[1] + (row + 1) * step
        height = min(box[3], high) - max(box[1], low)
        if height <= 0:
            continue
        for column in range(first_column, last_column + 1):
            left, right = origin[0] + column * step, origin[0] + (column + 1) * step
            width = min(box[2], right) - max(box[0], left)
            if width > 0:
                grid[row, column] += width * height


def density_maps(layout, regions, bin_size):
    core = layout["core"]
    origin = (core[0], core[1])
    shape = (int(math.ceil((core[3] - core[1]) / bin_size - 1e-9)),
             int(math.ceil((core[2] - core[0]) / bin_size - 1e-9)))
    free = np.zeros(shape)
    used = np.zeros(shape)
    for row in layout["rows"]:
        spread(free, row, origin, bin_size)
    counted = [box for box, left_out in layout["cells"] if not left_out]
    for box in counted:
        spread(used, box, origin, bin_size)

    region_density = {}
    for name, region in regions.items():
        row_area = sum(overlap(row, region) for row in layout["rows"])
        if row_area <= 0:
            raise InputError(f"{layout['path']}: no row in the {name}")
        region_density[name] = sum(overlap(box, region) for box in counted) / row_area
    return {"origin": origin, "step": bin_size, "free": free, "used": used,
            "counted": len(counted), "left_out": len(layout["cells"]) - len(counted),
            "regions": region_density}


# Route guides

def read_guides(path, layers):
    boxes = []
    layer_of = []
    layer_names = []
    index_of = {}
    nets = set()
    net = None
    state = "name"
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if state == "name":
                if text in ("(", ")") or len(text.split()) != 1:
                    raise InputError(f"{path}:{number}: expected a net name, read '{text}'")
                net = text
                state = "open"
            elif state == "open":
                if text != "(":
                    raise InputError(f"{path}:{number}: expected '(' after net {net}, read '{text}'")
                state = "body"
            elif text == ")":
                nets.add(net)
                state = "name"
            else:
                words = text.split()
                if len(words) != 5:
                    raise InputError(f"{path}:{number}: cannot read guide '{text}' of net {net}")
                try:
                    box = [int(word) for word in words[:4]]
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read guide '{text}' of net {net}")
                layer = words[4]
                if layer not in layers:
                    raise InputError(f"{path}:{number}: guide on layer {layer}, which the technology LEF "
                                     f"does not define as a routing layer")
                if box[2] <= box[0] or box[3] <= box[1]:
                    raise InputError(f"{path}:{number}: empty guide '{text}'")
                if layer not in index_of:
                    index_of[layer] = len(layer_names)
                    layer_names.append(layer)
                boxes.append(box)
                layer_of.append(index_of[layer])
    if state != "name":
        raise InputError(f"{path}: ends inside the guides of net {net}, the file is cut short")
    if not boxes:
        raise InputError(f"{path}: no guide")
    return np.array(boxes, dtype=np.int64), np.array(layer_of), layer_names, nets


def gcell_size(boxes, die_origin):
    sides = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
    values, counts = np.unique(sides, return_counts=True)
    size = int(values[np.argmax(counts)])
    off_grid = ((boxes[:, 0] - die_origin[0]) % size != 0) | ((boxes[:, 1] - die_origin[1]) % size != 0)
    if off_grid.any():
        first = boxes[np.argmax(off_grid)]
        raise InputError(f"{int(off_grid.sum())} guides start off a {size} grid, such as {first.tolist()}")
    return size


def route_usage(layout, lef_layers, guides, adjust, window_size):
    boxes, layer_of, layer_names, nets = guides
    units = layout["units"]
    die = tuple(int(round(value * units)) for value in layout["die"])
    outside = (boxes[:, 0] < die[0]) | (boxes[:, 1] < die[1]) | (boxes[:, 2] > die[2]) | (boxes[:, 3] > die[3])
    if outside.any():
        raise InputError(f"{int(outside.sum())} guides reach outside the die of {layout['path']}, "
                         f"such as {boxes[np.argmax(outside)].tolist()}")
    size = gcell_size(boxes, die)
    columns = max(1, (die[2] - die[0]) // size)
    rows = max(1, (die[3] - die[1]) // size)

    # Gcell edges, the last gcell reaching the die edge
    x_edges = np.append(die[0] + size * np.arange(columns), die[2])
    y_edges = np.append(die[1] + size * np.arange(rows), die[3])

    first_column = np.minimum((boxes[:, 0] - die[0]) // size, columns - 1)
    last_column = np.minimum((boxes[:, 2] - 1 - die[0]) // size, columns - 1)
    first_row = np.minimum((boxes[:, 1] - die[1]) // size, rows - 1)
    last_row = np.minimum((boxes[:, 3] - 1 - die[1]) // size, rows - 1)

    layer_set = list(layer_names)
    for layer in adjust:
        if layer not in layer_set:
            layer_set.append(layer)
    layer_set.sort(key=lambda name: list(lef_layers).index(name))

    usage = {}
    for layer in layer_set:
        direction = lef_layers[layer].get("direction")
        axis = {"HORIZONTAL": "Y", "VERTICAL": "X"}.get(direction)
        if axis is None:
            raise InputError(f"layer {layer} has no preferred direction in the technology LEF")
        if axis not in layout["tracks"].get(layer, {}):
            raise InputError(f"{layout['path']}: no TRACKS {axis} for {layer}, so its capacity is unknown")
        start, count, step = layout["tracks"][layer][axis]
        positions = start + step * np.arange(count)
        if axis == "Y":
            per_row, _ = np.histogram(positions, bins=y_edges)
            capacity = np.repeat(per_row[:, None], columns, axis=1).astype(float)
        else:
            per_column, _ = np.histogram(positions, bins=x_edges)
            capacity = np.repeat(per_column[None, :], rows, axis=0).astype(float)

        # Each guide adds one track in every gcell it covers
        demand = np.zeros((rows + 1, columns + 1))
        if layer in layer_names:
            chosen = layer_of == layer_names.index(layer)
            r0, r1 = first_row[chosen], last_row[chosen] + 1
            c0, c1 = first_column[chosen], last_column[chosen] + 1
            np.add.at(demand, (r0, c0), 1)
            np.add.at(demand, (r0, c1), -1)
            np.add.at(demand, (r1, c0), -1)
            np.add.at(demand, (r1, c1), 1)
        demand = demand.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]

        # The router's own demand is the gcell edges crossed along the
        # preferred direction, which leaves out via stacks and pin access
        edges = 0
        if layer in layer_names:
            along, across = (c1 - c0, r1 - r0) if axis == "Y" else (r1 - r0, c1 - c0)
            edges = int(((along - 1) * across).sum())

        pitch = lef_layers[layer].get("pitch")
        guide_count = int(np.count_nonzero(layer_of == layer_names.index(layer))) if layer in layer_names else 0
        usage[layer] = {"direction": direction[0], "demand": demand, "capacity": capacity, "edges": edges,
                        "share": adjust.get(layer), "guides": guide_count, "step": step / units,
                        "pitch": pitch, "pitch_note": pitch is not None and abs(step / units - pitch) > 1e-6}

    centre_x = (x_edges[:-1] + x_edges[1:]) / 2.0 / units
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2.0 / units
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)

    span = max(1, int(round(window_size * units / size)))
    window_columns = int(math.ceil(columns / span))
    window_rows = int(math.ceil(rows / span))
    window_x = np.append(x_edges[::span], die[2]) / units
    window_y = np.append(y_edges[::span], die[3]) / units
    window_x, window_y = window_x[:window_columns + 1], window_y[:window_rows + 1]

    def window_sum(grid):
        padded = np.zeros((window_rows * span, window_columns * span))
        padded[:rows, :columns] = grid
        return padded.reshape(window_rows, span, window_columns, span).sum(axis=(1, 3))

    for entry in usage.values():
        entry["window_demand"] = window_sum(entry["demand"])
        entry["window_capacity"] = window_sum(entry["capacity"])

    return {"size": size / units, "grid": (grid_x, grid_y), "usage": usage, "nets": nets,
            "span": span, "window_x": window_x, "window_y": window_y, "guides": len(boxes)}


def ratio(demand, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(capacity > 0, demand / np.where(capacity > 0, capacity, 1), np.nan)


# PNG

DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101",
}


def colour(values, ramp):
    stops = [stop for stop, _ in ramp]
    clipped = np.clip(values, 0.0, stops[-1])
    channels = [np.interp(clipped, stops, [rgb[channel] for _, rgb in ramp]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


class Canvas:
    def __init__(self, die, pixel):
        self.die = die
        self.pixel = pixel
        self.width = int(math.ceil((die[2] - die[0]) / pixel))
        self.height = int(math.ceil((die[3] - die[1]) / pixel))
        self.image = np.full((self.height, self.width, 3), OUTSIDE_COLOUR, dtype=np.uint8)
        columns = die[0] + (np.arange(self.width) + 0.5) * pixel
        rows = die[3] - (np.arange(self.height) + 0.5) * pixel
        self.x, self.y = np.meshgrid(columns, rows)

    def span(self, box):
        left = max(int(round((box[0] - self.die[0]) / self.pixel)), 0)
        right = min(int(round((box[2] - self.die[0]) / self.pixel)), self.width)
        top = max(int(round((self.die[3] - box[3]) / self.pixel)), 0)
        bottom = min(int(round((self.die[3] - box[1]) / self.pixel)), self.height)
        return left, right, top, bottom

    def fill(self, box, rgb):
        left, right, top, bottom = self.span(box)
        self.image[top:bottom, left:right] = rgb

    def outline(self, box, rgb, thickness=2):
        left, right, top, bottom = self.span(box)
        self.image[top:top + thickness, left:right] = rgb
        self.image[max(bottom - thickness, 0):bottom, left:right] = rgb
        self.image[top:bottom, left:left + thickness] = rgb
        self.image[top:bottom, max(right - thickness, 0):right] = rgb

    def with_scale(self, ramp, ticks):
        panel = 80
        bar_height = min(self.height - 40, 400)
        scale = np.full((self.height, panel, 3), OUTSIDE_COLOUR, dtype=np.uint8)
        top = (self.height - bar_height) // 2
        full = ramp[-1][0]
        values = full * (1.0 - (np.arange(bar_height) + 0.5) / bar_height)
        scale[top:top + bar_height, 8:28] = colour(values, ramp)[:, None, :]
        for value in ticks:
            row = top + int(round((1.0 - value / full) * (bar_height - 1)))
            scale[row, 28:34] = OUTLINE_COLOUR
            draw_text(scale, f"{int(round(value * 100))}%", 36, row - 5)
        return np.concatenate([self.image, scale], axis=1)


def draw_text(image, text, left, top, zoom=2):
    for character in text:
        pattern = DIGITS[character]
        for index, bit in enumerate(pattern):
            if bit == "1":
                row, column = top + (index // 3) * zoom, left + (index % 3) * zoom
                image[max(row, 0):row + zoom, column:column + zoom] = OUTLINE_COLOUR
        left += 4 * zoom


def finish(canvas, layout, regions, path, ramp, ticks):
    for macro in layout["macros"]:
        canvas.fill(macro["box"], MACRO_COLOUR)
    for region in regions.values():
        canvas.outline(region, OUTLINE_COLOUR)
    canvas.outline(layout["core"], (90, 90, 90), 1)
    image = canvas.with_scale(ramp, ticks)
    write_png(path, image.tobytes(), image.shape[1], image.shape[0])


def density_png(layout, regions, density, pixel, path):
    canvas = Canvas(layout["die"], pixel)
    canvas.fill(layout["core"], NO_ROW_COLOUR)
    on_row = np.zeros((canvas.height, canvas.width), dtype=bool)
    for row in layout["rows"]:
        left, right, top, bottom = canvas.span(row)
        on_row[top:bottom, left:right] = True
    step = density["step"]
    bins = density["free"].shape
    column = np.clip(((canvas.x - density["origin"][0]) // step).astype(int), 0, bins[1] - 1)
    row = np.clip(((canvas.y - density["origin"][1]) // step).astype(int), 0, bins[0] - 1)
    values = ratio(density["used"], density["free"])[row, column]
    shown = on_row & ~np.isnan(values)
    canvas.image[shown] = colour(values[shown], DENSITY_RAMP)
    finish(canvas, layout, regions, path, DENSITY_RAMP, DENSITY_TICKS)


def usage_png(layout, regions, fullest, route, pixel, path):
    canvas = Canvas(layout["die"], pixel)
    window_x, window_y = route["window_x"], route["window_y"]
    column = np.clip(np.searchsorted(window_x, canvas.x, side="right") - 1, 0, fullest.shape[1] - 1)
    row = np.clip(np.searchsorted(window_y, canvas.y, side="right") - 1, 0, fullest.shape[0] - 1)
    values = fullest[row, column]
    shown = inside(canvas.x, canvas.y, layout["core"]) & ~np.isnan(values)
    canvas.image[shown] = colour(values[shown], USAGE_RAMP)
    finish(canvas, layout, regions, path, USAGE_RAMP, USAGE_TICKS)


# Report

def percent(value):
    return "-" if value is None or np.isnan(value) else f"{100.0 * value:.1f}%"


def place(box):
    return f"({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f})"


def density_report(lines, layout, regions, density):
    free, used = density["free"], density["used"]
    values = ratio(used, free)
    valid = values[~np.isnan(values)]
    if valid.size == 0:
        raise InputError(f"{layout['path']}: no bin holds any row")
    lines.append(f"Placement density in {density['step']:.1f} um bins (standard cells over free row area)")
    lines.append(f"  {density['counted']} standard cells counted, {density['left_out']} fill, decap and tap "
                 f"cells and {len(layout['macros'])} macros left out")
    lines.append(f"  {used.sum():.0f} um2 of cells on {free.sum():.0f} um2 of rows: {percent(used.sum() / free.sum())}")
    lines.append(f"  {valid.size} bins hold rows; median {np.median(valid):.3f}, 90th percentile "
                 f"{np.percentile(valid, 90):.3f}, 99th percentile {np.percentile(valid, 99):.3f}, "
                 f"maximum {valid.max():.3f}")
    lines.append("  bins above " + ", ".join(f"{limit:.1f}: {percent(np.mean(valid > limit))}" for limit in THRESHOLDS))
    for name, value in density["regions"].items():
        lines.append(f"  {name}: {percent(value)}")
    lines.append("  densest bins:")
    lines.append(f"    {'bin (um)':<38} {'density':>8} {'cells um2':>10} {'rows um2':>9}  region")
    order = np.argsort(np.nan_to_num(values, nan=-1.0), axis=None)[::-1][:10]
    step, origin = density["step"], density["origin"]
    for flat in order:
        row, column = np.unravel_index(flat, values.shape)
        box = (origin[0] + column * step, origin[1] + row * step,
               origin[0] + (column + 1) * step, origin[1] + (row + 1) * step)
        lines.append(f"    {place(box):<38} {values[row, column]:8.3f} {used[row, column]:10.1f} "
                     f"{free[row, column]:9.1f}  {region_of(box, regions)}")


def region_of(box, regions):
    x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
    names = [name for name, region in regions.items() if inside(x, y, region)]
    return ", ".join(names) if names else "-"


def route_report(lines, layout, regions, keep_out, route, total_layers, notes):
    usage = route["usage"]
    grid_x, grid_y = route["grid"]
    core = layout["core"]
    masks = {"core": inside(grid_x, grid_y, core)}
    for name, region in regions.items():
        masks[name] = inside(grid_x, grid_y, region)
    outside = masks["core"].copy()
    for box in keep_out:
        outside &= ~inside(grid_x, grid_y, box)
    masks["core outside the SRAMs and halos"] = outside
    for name, mask in masks.items():
        if not mask.any():
            raise InputError(f"the {name} holds no gcell")

    lines.append(f"Route usage from the guides: gcells of {route['size']:.2f} um, {len(route['nets'])} nets, "
                 f"{route['guides']} guides")
    lines.extend(notes)
    lines.append("  usage is demand over the tracks the router may use after the adjustment, "
                 "and in brackets over all tracks")
    widths = [max(22, len(name)) for name in masks]
    header = f"  {'layer':<9} {'dir':>3} {'adjust':>6} {'guides':>8}" + "".join(
        f"  {name:>{width}}" for name, width in zip(masks, widths))
    lines.append(header)

    def cell(demand, capacity, share):
        adjusted = percent(demand / (capacity * (1.0 - share))) if share is not None else "-"
        return f"{adjusted} ({percent(demand / capacity)})"

    totals = {name: [0.0, 0.0, 0.0] for name in masks}
    for layer, entry in usage.items():
        line = f"  {layer:<9} {entry['direction']:>3} {entry['share'] if entry['share'] is not None else '-':>6} " \
               f"{entry['guides']:>8}"
        for (name, mask), width in zip(masks.items(), widths):
            demand = entry["demand"][mask].sum()
            capacity = entry["capacity"][mask].sum()
            if capacity <= 0:
                raise InputError(f"{layer} has no track in the {name}")
            line += f"  {cell(demand, capacity, entry['share']):>{width}}"
            if layer in total_layers:
                totals[name][0] += demand
                totals[name][1] += capacity
                totals[name][2] += capacity * (1.0 - (entry["share"] or 0.0))
        lines.append(line)
    line = f"  {'all':<29}"
    for (name, _), width in zip(masks.items(), widths):
        demand, capacity, adjusted = totals[name]
        line += f"  {percent(demand / adjusted) + ' (' + percent(demand / capacity) + ')':>{width}}"
    lines.append(line)
    lines.append(f"  all: {', '.join(total_layers)}")
    lines.append("  demand over the die in tracks, as counted here (covered gcells) and as the router counts it "
                 "(gcell edges crossed):")
    for layer, entry in usage.items():
        lines.append(f"    {layer:<9} {entry['demand'].sum():>9.0f} {entry['edges']:>9}")
    for layer, entry in usage.items():
        if entry["pitch_note"]:
            lines.append(f"  note: {layer} tracks step {entry['step']:.3f} um, the LEF pitch is {entry['pitch']:.3f} um")

    window_x, window_y = route["window_x"], route["window_y"]
    centre_x = (window_x[:-1] + window_x[1:]) / 2.0
    centre_y = (window_y[:-1] + window_y[1:]) / 2.0
    window_grid_x, window_grid_y = np.meshgrid(centre_x, centre_y)
    in_core = inside(window_grid_x, window_grid_y, core)
    size = route["span"] * route["size"]
    fullest = np.full(in_core.shape, np.nan)
    lines.append("")
    lines.append(f"Hottest {size:.1f} um windows of each layer ({int(in_core.sum())} windows in the core), "
                 f"usage after the adjustment (over all tracks)")
    for layer, entry in usage.items():
        share = entry["share"] or 0.0
        values = ratio(entry["window_demand"], entry["window_capacity"] * (1.0 - share))
        raw = ratio(entry["window_demand"], entry["window_capacity"])
        if layer in total_layers:
            fullest = np.fmax(fullest, values)
        ranked = np.where(in_core & ~np.isnan(values), values, -1.0)
        valid = values[in_core & ~np.isnan(values)]
        valid_raw = raw[in_core & ~np.isnan(raw)]
        basis = "after the adjustment" if entry["share"] is not None else "over all tracks, no adjustment given"
        lines.append(f"  {layer} ({basis}): windows above " + ", ".join(
            f"{int(limit * 100)}%: {percent(np.mean(valid > limit))} ({percent(np.mean(valid_raw > limit))})"
            for limit in THRESHOLDS))
        for flat in np.argsort(ranked, axis=None)[::-1][:10]:
            row, column = np.unravel_index(flat, ranked.shape)
            box = (window_x[column], window_y[row], window_x[column + 1], window_y[row + 1])
            lines.append(f"    {place(box):<38} {percent(values[row, column]):>7} ({percent(raw[row, column])})"
                         f"  {region_of(box, regions)}")
    return fullest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed (or later) DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--route-def", help="DEF written with the guides, for their tracks and nets (default: --def)")
    parser.add_argument("--guide", help="global route guides")
    parser.add_argument("--adjust", nargs="+", default=[], metavar="LAYER=SHARE",
                        help="share of a layer's tracks held back from global routing")
    parser.add_argument("--bin", type=float, default=28.8, help="density bin, um")
    parser.add_argument("--window", type=float, default=28.8, help="usage window, um")
    parser.add_argument("--halo", type=float, default=40.0, help="macro halo where the DEF gives none, um")
    parser.add_argument("--pixel", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True, help="output prefix")
    arguments = parser.parse_args()

    try:
        lef_layers, masters, sites = read_lefs(arguments.lefs)
        adjust = {}
        for item in arguments.adjust:
            layer, _, value = item.partition("=")
            try:
                share = float(value)
            except ValueError:
                raise InputError(f"cannot read --adjust {item}")
            if layer not in lef_layers or not 0.0 <= share < 1.0:
                raise InputError(f"--adjust {item}: not a routing layer, or a share outside 0 to 1")
            adjust[layer] = share
        if arguments.route_def and not arguments.guide:
            raise InputError("--route-def needs --guide")
        if arguments.bin <= 0 or arguments.window <= 0 or arguments.pixel <= 0:
            raise InputError("--bin, --window and --pixel must be positive")

        layout = read_def(arguments.def_file, masters, sites)
        regions, keep_out = find_regions(layout, arguments.halo)
        lines = [f"Layout maps of {layout['design']}",
                 f"  placement {arguments.def_file}",
                 f"  die {layout['die'][2] - layout['die'][0]:.2f} x {layout['die'][3] - layout['die'][1]:.2f} um, "
                 f"core (row extent) {place(layout['core'])}"]
        for macro in sorted(layout["macros"], key=lambda entry: entry["name"]):
            lines.append(f"  macro {macro['name']} {place(macro['box'])}")
        for name, region in regions.items():
            lines.append(f"  region {name} {place(region)}")
        lines.append(f"  maps at {arguments.pixel:.1f} um per pixel, macros in grey, regions in black outline")
        lines.append("")

        density = density_maps(layout, regions, arguments.bin)
        density_report(lines, layout, regions, density)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        density_png(layout, regions, density, arguments.pixel, arguments.out + "_density.png")

        if arguments.guide:
            route_layout = layout
            if arguments.route_def:
                route_layout = read_def(arguments.route_def, masters, sites)
                if route_layout["die"] != layout["die"] or sorted(
                        (macro["name"], macro["box"]) for macro in route_layout["macros"]) != sorted(
                        (macro["name"], macro["box"]) for macro in layout["macros"]):
                    raise InputError(f"{arguments.route_def}: die or macros differ from {arguments.def_file}")
            guides = read_guides(arguments.guide, lef_layers)
            route = route_usage(route_layout, lef_layers, guides, adjust, arguments.window)
            total_layers = [layer for layer in route["usage"] if layer in adjust] or list(route["usage"])
            missing = len(route["nets"] - route_layout["nets"])
            unguided = len(route_layout["nets"] - route["nets"])
            notes = [f"  guides {arguments.guide} with {route_layout['path']}",
                     f"  {missing} guided nets are not in the DEF, {unguided} DEF nets have no guide"]
            if route_layout["gcell"] is not None:
                grid_step = route_layout["gcell"] / route_layout["units"]
                if abs(grid_step - route["size"]) > 1e-6:
                    notes.append(f"  note: the DEF's GCELLGRID steps {grid_step:.2f} um")
            lines.append("")
            fullest = route_report(lines, layout, regions, keep_out, route, total_layers, notes)
            usage_png(layout, regions, fullest, route, arguments.pixel, arguments.out + "_usage.png")
    except InputError as error:
        print(f"layout_maps: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    with open(arguments.out + ".txt", "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
