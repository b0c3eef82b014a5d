#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan plan.

    check_floorplan.py --def placed.def --config flow/config.mk [GRADE.mk] --chains scan_chains.tsv

A grade's settings file, given after flow/config.mk, overrides its settings.
A setting that names a make variable of neither file (SRAM_MACROS) takes it
from the environment.

Utilization counts standard cells (no fill or decap) and macros over the core,
which is the bounding box of the rows. It may lie within UTILIZATION_TOLERANCE
points of the floorplan's target, because placement adds buffers to the
scan-replaced netlist that the outline was sized for.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

from check_report import Checks

UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    (r"strip\d_", "west"),
    (r"road_", "north"),
    (r"result_", "east"),
    (r"(axi_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)", "south"),
]
# Role of each macro: name pattern, DEF orientation, core edges it touches
MACRO_PLAN = [
    ("channel", r"^u_channel(\d)[./]", "N", {"west"}),
    ("road table", r"^u_road_loader[./]", "N", {"north"}),
    ("result buffer", r"^u_result_out[./]", "N", {"north", "east"}),
    ("coordinate table", r"^u_fit_lane[./].*coord", "E", {"east"}),
    ("matrix table", r"^u_fit_lane[./].*matrix", "FS", {"south"}),
]
# The banked grade: each 512x64 table a stack of two banks, bank 0 on the
# core edge; bank 1 is mirrored when both face the stack channel
BANKED_PLAN = [
    ("channel", r"^u_channel(\d)[./]", "N", {"west"}),
    ("road bank 0", r"^u_road_loader[./]u_table_ram[./]u_bank0$", "N", {"north"}),
    ("road bank 1", r"^u_road_loader[./]u_table_ram[./]u_bank1$", ("FS", "N"), set()),
    ("coordinate bank 0", r"^u_fit_lane[./]u_coord_ram[./]u_bank0$", "N", {"north"}),
    ("coordinate bank 1", r"^u_fit_lane[./]u_coord_ram[./]u_bank1$", ("FS", "N"), set()),
    ("matrix bank 0", r"^u_fit_lane[./]u_matrix_ram[./]u_bank0$", "FS", {"south"}),
    ("matrix bank 1", r"^u_fit_lane[./]u_matrix_ram[./]u_bank1$", ("N", "FS"), set()),
    ("result buffer", r"^u_result_out[./]", "E", {"east"}),
]
ROTATED = {"E", "W", "FE", "FW"}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), os.environ.get(m.group(1), m.group(0))),
                                value)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "PLACEMENT" in entry and "SOFT" in entry and rect:
            blockages.append(tuple(int(value) for value in rect.groups()))
    design["soft_blockages"] = blockages

    connections = defaultdict(dict)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            connections[unescape(instance)][unescape(pin)] = match.group(1)
    design["connections"] = connections
    return design


def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def check_banked_places(checks, settings, roles, boxes, core, column, units):
    """The stacks, the result buffer in the straps' gap, and the channels' rows."""
    if not all(len(found) == 1 for found in roles.values() if found is not roles["channel"]):
        return
    box = {role: boxes[found[0]] for role, found in roles.items() if role != "channel" and found}
    halo = float(settings["MACRO_HALO"]) * units
    row = round(3.78 * units)
    rows = int(settings["STACK_CHANNEL_ROWS"])
    tolerance = 0.01 * units

    # Banks of a stack one above the other, the channel between their halos
    # holding the set number of whole rows, with less than a row to spare
    for table, edge in (("road", "north"), ("coordinate", "north"), ("matrix", "south")):
        outer, inner = box[f"{table} bank 0"], box[f"{table} bank 1"]
        checks.expect(outer[0] == inner[0] and outer[2] == inner[2], f"{table} banks stacked",
                      f"x {outer[0] / units:.2f} and {inner[0] / units:.2f}")
        channel = outer[1] - inner[3] if edge == "north" else inner[1] - outer[3]
        room = channel - 2 * halo
        checks.expect(rows * row <= room < (rows + 1) * row + tolerance,
                      f"{table} stack channel holds {rows} rows between the halos",
                      f"{channel / units:.2f} um between the banks")
    road, coordinate = box["road bank 0"], box["coordinate bank 0"]
    checks.expect(abs(road[0] - column) <= 0.01 * units, "road stack a fifth of the core east of the west edge",
                  f"at {road[0] / units:.2f} um")
    checks.expect(abs(core[2] - coordinate[2] - halo) <= tolerance, "coordinate stack one halo short of the east edge",
                  f"ends at {coordinate[2] / units:.2f} um")
    checks.expect(coordinate[0] - road[2] >= 2 * halo, "road and coordinate stacks two halos apart")
    matrix = box["matrix bank 0"]
    checks.expect(abs(core[2] - matrix[2] - halo) <= tolerance, "matrix stack one halo short of the east edge",
                  f"ends at {matrix[2] / units:.2f} um")

    # Result buffer in the straps' gap, clear of both stacks beside it
    result = box["result buffer"]
    gap_x0 = float(settings["STRAP_GAP_X0"]) * units
    gap_y0, gap_y1 = float(settings["STRAP_GAP_Y0"]) * units, float(settings["STRAP_GAP_Y1"]) * units
    checks.expect(result[0] >= gap_x0 and abs(result[1] - gap_y0) <= tolerance and result[3] <= gap_y1,
                  "result buffer in the straps' gap, flush with its lower end",
                  f"{result[0] / units:.2f},{result[1] / units:.2f} to {result[2] / units:.2f},{result[3] / units:.2f}")
    checks.expect(result[3] + halo <= box["coordinate bank 1"][1], "coordinate stack above the result buffer's halo",
                  f"stack from {box['coordinate bank 1'][1] / units:.2f} um, buffer to {result[3] / units:.2f} um")
    checks.expect(result[1] - box["matrix bank 1"][3] >= 2 * halo, "result buffer two halos above the matrix stack")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    srams = settings["SRAMS"].split()
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                           + [os.path.join(sram, name + ".lef") for name in srams])
    design = read_def(arguments.def_file)
    units = design["units"]
    checks = Checks()

    # Core from the rows
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + round(3.78 * units) for r in rows))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    # Utilization and aspect
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    checks.expect(not unknown, "every master has a LEF size", ", ".join(unknown[:5]))
    macros = {name: c for name, c in components.items() if c["master"] in srams}
    cells = {name: c for name, c in components.items()
             if c["master"] not in srams and c["master"] in sizes
             and not re.search(r"fill|decap", c["master"])}
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    print(f"core {core_width:.2f} x {core_height:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization within {UTILIZATION_TOLERANCE} points of {target}%", f"{utilization:.1f}%")
    # The fixed outline sets the die; the rows start on the row grid inside it
    if "FROZEN_CORE_WIDTH" in settings:
        margin = float(settings["CORE_MARGIN"])
        fixed = (float(settings["FROZEN_CORE_WIDTH"]) + 2 * margin, float(settings["FROZEN_CORE_HEIGHT"]) + 2 * margin)
        die = design["die"]
        die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        checks.expect(abs(die_size[0] - fixed[0]) < 0.01 and abs(die_size[1] - fixed[1]) < 0.01,
                      f"die {fixed[0]:.2f} x {fixed[1]:.2f} um from the fixed core", f"{die_size[0]:.2f} x {die_size[1]:.2f}")
    aspect = float(settings["FLOORPLAN_ASPECT"])
    checks.expect(abs(core_width / core_height - aspect) <= ASPECT_TOLERANCE,
                  f"core aspect {aspect}", f"{core_width / core_height:.3f}")

    # Macros: count, orientation, edges
    banked = "BANK_FACING" in settings
    plan = MACRO_PLAN
    if banked:
        facing = settings["BANK_FACING"]
        plan = [(role, pattern, orient[0 if facing == "channel" else 1] if isinstance(orient, tuple) else orient, edges)
                for role, pattern, orient, edges in BANKED_PLAN]
    expected_macros = 11 if banked else 8
    checks.expect(len(macros) == expected_macros, f"{expected_macros} SRAM macros", f"{len(macros)} found")
    boxes = {name: box_of(c, sizes, units) for name, c in macros.items() if c["location"]}
    # The road table may stand ROAD_TABLE_DROP below the north edge
    drop = round(float(settings.get("ROAD_TABLE_DROP", "0")) * units)
    edges_of = {}
    for name, box in boxes.items():
        top = core[3] - drop if re.search(r"^u_road_loader[./]", name) else core[3]
        edges_of[name] = {side for side, touch in (("west", box[0] == core[0]), ("south", box[1] == core[1]),
                                                   ("east", box[2] == core[2]), ("north", box[3] == top)) if touch}
    for role, pattern, orient, edges in plan:
        found = [name for name in macros if re.search(pattern, name)]
        expected = 4 if role == "channel" else 1
        checks.expect(len(found) == expected, f"{role}: {expected} found", f"{len(found)}")
        for name in found:
            checks.expect(macros[name]["orient"] == orient, f"{name} orientation {orient}", macros[name]["orient"])
            if edges:
                checks.expect(edges <= edges_of.get(name, set()), f"{name} flush with the {' and '.join(sorted(edges))} edge",
                              f"touches {sorted(edges_of.get(name, set()))}")

    # Plan order: channels top to bottom in the west fifth, road table east of them
    channels = sorted((int(re.search(r"u_channel(\d)", n).group(1)), n) for n in macros if re.search(r"^u_channel\d", n))
    tops = [boxes[name][3] for _, name in channels]
    checks.expect(tops == sorted(tops, reverse=True), "channel 0 at the top, then 1 to 3")
    column = core[0] + (core[2] - core[0]) / 5
    checks.expect(all(boxes[name][2] <= column for _, name in channels), "channel SRAMs in the west fifth")
    roles = {role: [n for n in macros if re.search(pattern, n)] for role, pattern, _, _ in plan}
    if banked:
        check_banked_places(checks, settings, roles, boxes, core, column, units)
    elif roles["road table"] and roles["coordinate table"] and roles["matrix table"] and roles["result buffer"]:
        road, coord = boxes[roles["road table"][0]], boxes[roles["coordinate table"][0]]
        matrix, result = boxes[roles["matrix table"][0]], boxes[roles["result buffer"][0]]
        channel_edge = max(boxes[name][2] for _, name in channels)
        halo_dbu = float(settings["MACRO_HALO"]) * units
        if "ROAD_TABLE_GAP" in settings:
            gap_dbu = float(settings["ROAD_TABLE_GAP"]) * units
            placed = abs(result[0] - road[2] - gap_dbu) <= 0.01 * units and road[0] - channel_edge >= 2 * halo_dbu
            planned = f"{settings['ROAD_TABLE_GAP']} um west of the result buffer, two halos east of the channels"
        else:
            placed = road[0] >= column - units
            planned = "a fifth of the core east of the west edge"
        checks.expect(placed, f"road table in its planned place ({planned})",
                      f"from {road[0] / units:.2f} to {road[2] / units:.2f} um, result buffer at {result[0] / units:.2f}")
        checks.expect(coord[3] < result[1], "coordinate table below the result buffer")
        checks.expect(matrix[2] < coord[0], "matrix table ends short of the coordinate table")

    # Halos and keep-outs
    halo = float(settings["MACRO_HALO"])
    checks.expect(halo >= 40, "halo setting at least 40 um", f"{halo}")
    for name, c in macros.items():
        declared = c["halo"]
        checks.expect(declared is not None and min(declared) >= 40 * units, f"{name} halo at least 40 um", f"{declared}")
    intruders = []
    for name, c in cells.items():
        if not c["location"]:
            continue
        cell_box = box_of(c, sizes, units)
        for macro, box in boxes.items():
            if gap(cell_box, box) < 40 * units - 1:
                intruders.append(f"{name} near {macro}")
    checks.expect(not intruders, "no standard cell within 40 um of an SRAM", "; ".join(intruders[:3]))

    # Soft blockages over the narrow channels, by the facing-edge rule of flow/macro_channels.tcl: a macro and
    # another macro or a core edge (a line) face each other where their spans overlap on one axis and are apart on
    # the other, on any side, and a gap narrower than the limit is a channel
    limit = float(settings["MACRO_CHANNEL_LIMIT"]) * units
    core_edges = [(core[0], core[1], core[0], core[3]), (core[2], core[1], core[2], core[3]),
                  (core[0], core[1], core[2], core[1]), (core[0], core[3], core[2], core[3])]
    for name, a in boxes.items():
        for b in list(boxes.values()) + core_edges:
            if b == a:
                continue
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            if x1 > x0 and y0 > y1 and y0 - y1 < limit:
                middle = ((x0 + x1) // 2, (y1 + y0) // 2)
            elif y1 > y0 and x0 > x1 and x0 - x1 < limit:
                middle = ((x1 + x0) // 2, (y0 + y1) // 2)
            else:
                continue
            covered = any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in design["soft_blockages"])
            checks.expect(covered, f"soft blockage over the channel beside {name} at {middle[0] / units:.0f},{middle[1] / units:.0f}")

    # Pin sides and layers
    die = design["die"]
    wrong_side, wrong_layer, unplaced = [], [], []
    for pin, data in design["pins"].items():
        if not data["location"]:
            unplaced.append(pin)
            continue
        x, y = data["location"]
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        expected = next((want for pattern, want in PIN_SIDES if re.match(pattern, pin)), None)
        if expected is None or side != expected:
            wrong_side.append(f"{pin} on {side}")
        if data["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{pin} on {data['layer']}")
    checks.expect(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    checks.expect(not wrong_side, "pins on their planned sides", ", ".join(wrong_side[:5]))
    checks.expect(not wrong_layer, "pins on Metal1 to Metal5", ", ".join(wrong_layer[:5]))

    # Routing layers in the flow settings
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.expect(low in SIGNAL_LAYERS and high == "Metal5", "signal routing within Metal1 to Metal5",
                  f"{low} to {high}")

    # Scan chains
    chains = defaultdict(list)
    clocks = {}
    for line in open(arguments.chains):
        if line.startswith("#") or not line.strip():
            continue
        index, position, clock, instance = line.split("\t")
        chains[int(index)].append(unescape(instance.strip()))
        clocks[int(index)] = clock
    count = int(settings["SCAN_CHAIN_COUNT"])
    config_chains = {int(value) for value in settings["SCAN_CONFIG_CHAINS"].split()}
    checks.expect(sorted(chains) == list(range(count)) and all(chains.values()), f"{count} scan chains, none empty",
                  f"{sorted(chains)}")
    checks.expect(all((clocks[i] == "cfg_clk") == (i in config_chains) for i in chains),
                  "cfg_clk flops only on their own chains", f"{clocks}")
    connections = design["connections"]
    loads = defaultdict(list)
    for instance, pins in connections.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))

    # Nets that a flop's Q reaches through buffers that repair put in
    def reached(net):
        found, frontier = {net}, [net]
        while frontier:
            for instance, pin in loads[frontier.pop()]:
                master = components.get(instance, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    output = connections[instance].get("X")
                    if output and output not in found:
                        found.add(output)
                        frontier.append(output)
        return found

    broken = []
    for index, members in chains.items():
        port = connections["PIN"].get(f"scan_in[{index}]")
        if port is None or connections[members[0]].get("SCD") not in reached(port):
            broken.append(f"chain {index} does not start at scan_in[{index}]")
        for previous, current in zip(members, members[1:]):
            q_net = connections[previous].get("Q")
            if q_net is None or connections[current].get("SCD") not in reached(q_net):
                broken.append(f"chain {index} at {current}")
                break
        tail = connections[members[-1]].get("Q")
        gate = f"u_scan_out_gate{index}"
        if tail is None or connections[gate].get("B") not in reached(tail):
            broken.append(f"chain {index} does not end at {gate}")
    checks.expect(not broken, "chains stitched from scan_in through every flop into their scan_out gates", "; ".join(broken[:3]))
    first_stage_ends = []
    for index, members in chains.items():
        tail = members[-1]
        if re.search(r"u_rst_sync_", tail):
            q_net = connections[tail].get("Q")
            if any(pins.get("D") == q_net for name, pins in connections.items() if name != tail):
                first_stage_ends.append(f"chain {index} ends on {tail}")
    checks.expect(not first_stage_ends, "no chain ends on a synchronizer's first stage", "; ".join(first_stage_ends))

    # Chains follow the placement: each hop from a flop to the next is on
    # average shorter than one serpentine band
    band = float(settings["SCAN_BAND_HEIGHT"]) * units
    hops = []
    for members in chains.values():
        for previous, current in zip(members, members[1:]):
            (x0, y0), (x1, y1) = components[previous]["location"], components[current]["location"]
            hops.append(abs(x1 - x0) + abs(y1 - y0))
    hops.sort()
    total = sum(hops) / units
    checks.expect(hops and sum(hops) <= band * len(hops),
                  f"scan hops within one band of {settings['SCAN_BAND_HEIGHT']} um on average",
                  f"{total / 1000:.0f} mm over {len(hops)} hops, median {hops[len(hops) // 2] / units:.0f} um"
                  if hops else "no hops")
    print(f"scan hops: {len(hops)}, {total / 1000:.1f} mm in all, median {hops[len(hops) // 2] / units:.1f} um, "
          f"longest {hops[-1] / units:.0f} um" if hops else "scan hops: none")

    # scan_en reaches every scan flop and clock gate through its own buffer tree
    tree = reached(connections["PIN"].get("scan_en"))
    enabled = [name for name, c in components.items() if re.match(r"sg13g2_(sdfrbp|sdfrbpq|slgcp)_", c["master"])]
    missed = [name for name in enabled if connections[name].get("SCE") not in tree]
    checks.expect(enabled and not missed, f"scan_en drives the test enable of all {len(enabled)} scan flops and clock gates",
                  f"{len(missed)} missed, such as {missed[:2]}")
    crowded = [net for net in tree if sum(1 for instance, pin in loads[net] if instance != "PIN" and pin != "X") > 8]
    checks.expect(not crowded, "scan_en tree within a fanout of 8", f"{len(crowded)} nets over, such as {crowded[:2]}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
