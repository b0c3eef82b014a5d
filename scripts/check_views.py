#!/usr/bin/env python3
"""Holds the hand-off views to the layout and to the flat timing.

    check_views.py --cell koyukuk_tfp --views build/views --def 6_final.def --sdc constraints/koyukuk_tfp_func.sdc
                   --signoff build/signoff/koyukuk_tfp --slow-libs LIB ... --fast-libs LIB ... --work DIR

Every view must carry the cell name (--cell) and be named after it, or
after --name where a configuration keeps the cell name of another. The LEF
must match the DEF's die and ports, each Liberty view must hold every port
with the arcs that the flat timing of the functional SDC calls for, and the
fast view must be faster than the slow one at every output. Last, the
block is timed from each Liberty view inside a wrapper, with the port budgets
of the SDC, and each port's worst slack is compared with the flat figure:
sign-off's for the outputs, and for the inputs, which sign-off's report
gives only where an input starts an endpoint's worst path, a flat run of our
own on the final netlist and the views' SPEF.
"""
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

from check_report import Checks

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Wrapper against flat: 2% of the clk period, which the functional SDC
# gives (set clk_period). The view's arcs are tables read at the wrapper's
# slews and loads, its pin capacitances stand in for the nets behind the
# pins, and the views' SPEF follows sign-off's own extraction only to some
# tens of picoseconds. Slack itself is no scale, since it can lie near zero.
TOLERANCE_SHARE = 0.02

# Operating point of the clock-to-output comparison: the integration load of
# 20 fF on every output and a 0.1 ns clock edge at the block's pin.
LOAD_PF = 0.020
CLOCK_SLEW_NS = 0.1

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def liberty_tokens(text):
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise ValueError(f"unreadable Liberty text at offset {at}: {text[at:at + 40]!r}")
        at = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    at = 0

    def statement(parent):
        nonlocal at
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            value = tokens[at + 1]
            at += 2
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            parent.attrs[name] = value
            return
        if tokens[at] != "(":
            raise ValueError(f"{path}: unexpected '{tokens[at]}' after {name}")
        at += 1
        args = []
        while tokens[at] != ")":
            if tokens[at] != ",":
                args.append(tokens[at])
            at += 1
        at += 1
        if at < len(tokens) and tokens[at] == "{":
            at += 1
            group = Group(name, args)
            while tokens[at] != "}":
                statement(group)
            at += 1
            parent.groups.append(group)
        else:
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while at < len(tokens):
        statement(root)
    libraries = root.named("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(strings):
    return [float(word) for text in strings for word in text.replace(",", " ").split()]


def table_of(group, templates):
    """The table as (variables, indices, values) with values[i][j]."""
    template = templates.get(group.args[0] if group.args else "scalar")
    variables = []
    indices = []
    for number in (1, 2):
        key = f"index_{number}"
        source = group.complex.get(key) or (template.complex.get(key) if template else None)
        if source:
            indices.append(numbers(source[0]))
            variables.append(template.attrs.get(f"variable_{number}", "") if template else "")
    rows = [numbers([row]) for row in group.complex.get("values", [[]])[0]]
    return variables, indices, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def evaluate(table, point):
    variables, indices, rows = table
    if not indices:
        return rows[0][0]
    coordinates = [point.get(variable, 0.0) for variable in variables]
    if len(indices) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = interpolate(indices[0], coordinates[0])
        return flat[low] + share * (flat[high] - flat[low])
    low1, high1, share1 = interpolate(indices[0], coordinates[0])
    low2, high2, share2 = interpolate(indices[1], coordinates[1])
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def liberty_view(path):
    """Names of the library and of its one cell, the cell's pins
    ({name: {direction, clock, arcs: [...]}}) and its supply pins."""
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.named("lu_table_template") if group.args}
    cells = library.named("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}

    def add(pin, inherited):
        arcs = []
        for timing in inherited + pin.named("timing"):
            tables = {group.kind: table_of(group, templates) for group in timing.groups}
            arcs.append({
                "related": timing.attrs.get("related_pin", ""),
                "type": timing.attrs.get("timing_type", "combinational"),
                "condition": timing.attrs.get("sdf_cond", "") + timing.attrs.get("when", ""),
                "tables": tables,
            })
        pins[pin.args[0]] = {
            "direction": pin.attrs.get("direction", inherited_direction),
            "clock": pin.attrs.get("clock", "false") == "true",
            "arcs": arcs,
        }

    for pin in cell.named("pin"):
        inherited_direction = ""
        add(pin, [])
    for bus in cell.named("bus"):
        inherited_direction = bus.attrs.get("direction", "")
        for pin in bus.named("pin"):
            add(pin, bus.named("timing"))
    supplies = {group.args[0]: group.attrs.get("pg_type", "") for group in cell.named("pg_pin")}
    return " ".join(library.args), " ".join(cell.args), pins, supplies


# LEF and DEF

def edges(box, die):
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    sides = set()
    if x1 <= dx1 + 1e-3:
        sides.add("W")
    if x2 >= dx2 - 1e-3:
        sides.add("E")
    if y1 <= dy1 + 1e-3:
        sides.add("S")
    if y2 >= dy2 - 1e-3:
        sides.add("N")
    return "".join(sorted(sides)) or "inside"


def bound(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_lef(path):
    text = Path(path).read_text()
    names = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(names) != 1:
        raise ValueError(f"{path}: MACRO sections {names}, expected one")
    name = re.escape(names[0])
    macro = re.search(rf"^MACRO\s+{name}\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no END {names[0]} after MACRO {names[0]}")
    body = macro.group(1)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin = match.group(1), match.group(2)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    obstructed = set()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        obstructed = set(re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1)))
    return {"name": names[0], "foreign": foreign.group(1) if foreign else None,
            "size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
            "obstructed": obstructed}


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            px, py, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (float(value) for value in corners)
                ax, ay = transform(x1, y1, orient)
                bx, by = transform(x2, y2, orient)
                shapes.append((layer, ((px + min(ax, bx)) / units, (py + min(ay, by)) / units,
                                       (px + max(ax, bx)) / units, (py + max(ay, by)) / units)))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M)) if components else set()
    return {"die": die, "pins": pins, "masters": masters}


def check_lef(checks, lef, layout):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    checks.expect(lef["size"] is not None and abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3,
                  "LEF SIZE equals the DEF's die", f"LEF {lef['size']}, DEF die {width:.3f} x {height:.3f} um")

    # The abstract's coordinates start at the die's lower left corner
    origin = die[0], die[1]
    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    for name in missing:
        checks.fail(f"LEF pin {name}", "port of the DEF missing from the LEF")
    for name in extra:
        checks.fail(f"LEF pin {name}", "not a port of the DEF")
    wrong = 0
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if not ours["shapes"]:
            checks.fail(f"LEF pin {name}", "no shapes")
            wrong += 1
            continue
        shifted = [(layer, (b[0] + origin[0], b[1] + origin[1], b[2] + origin[0], b[3] + origin[1]))
                   for layer, b in ours["shapes"]]
        problems = []
        lef_layers = sorted({layer for layer, _ in shifted})
        def_layers = sorted({layer for layer, _ in theirs["shapes"]})
        if lef_layers != def_layers:
            problems.append(f"layers {lef_layers} against the DEF's {def_layers}")
        lef_edge = edges(bound([b for _, b in shifted]), die)
        def_edge = edges(bound([b for _, b in theirs["shapes"]]), die) if theirs["shapes"] else "none"
        if lef_edge != def_edge:
            problems.append(f"edge {lef_edge} against the DEF's {def_edge}")
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems.append(f"{ours['direction']} {ours['use']} against the DEF's {theirs['direction']} {theirs['use']}")
        if problems:
            checks.fail(f"LEF pin {name}", ", ".join(problems))
            wrong += 1
    signals = [name for name in layout["pins"] if name not in SUPPLIES]
    checks.expect(not missing and not extra and not wrong,
                  f"LEF pins equal the DEF's {len(layout['pins'])} ports ({len(signals)} signals) in name, edge and layer")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        checks.expect(pin is not None and pin["use"] == use and layers == {"TopMetal1"},
                      f"LEF supply pin {name} is {use} on TopMetal1",
                      f"USE {pin['use']} on {sorted(layers)}" if pin else "missing")
    missing_obs = [layer for layer in OBSTRUCTED if layer not in lef["obstructed"]]
    checks.expect(not missing_obs, "LEF obstructions on Metal1 to Metal5 and TopMetal1", f"none on {missing_obs}")


def check_gds(checks, path, masters, cell):
    layout = db.Layout()
    layout.read(str(path))
    tops = [top.name for top in layout.top_cells()]
    checks.expect(tops == [cell], f"GDS top cell {cell}", f"top cells {tops}")
    empty = sorted(name for name in masters
                   if layout.cell(name) is None or layout.cell(name).is_empty() or layout.cell(name).bbox().empty())
    checks.expect(not empty, f"GDS holds a layout for each of the {len(masters)} masters in the DEF",
                  f"{len(empty)} missing or empty, such as {empty[:4]}")


def verilog_modules(path):
    return re.findall(r"^\s*module\s+([^\s(;]+)", Path(path).read_text(), re.M)


def spef_design(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN"):
                match = re.fullmatch(r'\*DESIGN\s+"([^"]*)"\s*', line)
                if not match:
                    raise ValueError(f"unparsed line {line.strip()!r}")
                return match.group(1)
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    raise ValueError("no *DESIGN line in the header")


# Timing runs

PORT_PATHS = r"""
proc emit_port_paths {out} {
    # The port budgets count from this pin's arrival, late on the launch
    # side and early on the capture side
    foreach clock [all_clocks] {
        set reference [lindex [at_mean_arrival [get_name $clock]] 3]
        if {$reference eq ""} { error "no reference pin for [get_name $clock]" }
        puts $out [join [list clock [get_name $clock] [get_full_name [lindex [$clock sources] 0]] \
            [get_full_name $reference] [get_property $reference arrival_min_rise] \
            [get_property $reference arrival_max_rise]] \t]
    }
    set sources {}
    foreach clock [all_clocks] { foreach pin [$clock sources] { lappend sources [get_full_name $pin] } }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || $name in $sources} continue
        set key [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set launch [get_property $end startpoint_clock]
                set capture [$end target_clk]
                puts $out [join [list path $name $direction $side [format %.6f [expr {[$end slack] * 1e9}]] \
                    [expr {$launch in {NULL {}} ? "-" : [get_name $launch]}] \
                    [expr {$capture in {NULL {}} ? "-" : [get_name $capture]}] \
                    [$end is_path_delay] [$end check_role]] \t]
            }
        }
    }
    puts $out end
}
"""


def sta_script(libs, reads, sdc, after, out):
    lines = [f"read_liberty {{{lib}}}" for lib in libs] + reads + [
        "set ::clock_tree_built 1",
        f"source {{{sdc}}}",
        "set_propagated_clock [all_clocks]",
        "sta::set_recovery_removal_checks_enabled 1",
    ] + after + [PORT_PATHS, f"set out [open {{{out}}} w]", "emit_port_paths $out", "close $out", "exit 0"]
    return "\n".join(lines) + "\n"


def run_sta(name, script, work, timeout):
    tcl = work / f"{name}.tcl"
    log = work / f"{name}.log"
    tcl.write_text(script)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(tcl)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s (log {log})"
    except OSError as error:
        return f"cannot run sta: {error}"
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        return f"exit {result.returncode}: {' | '.join(tail)}"
    return None


def read_paths(path):
    clocks, paths = {}, {}
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock":
            clocks[words[1]] = {"source": words[2], "reference": words[3],
                                "early": float(words[4]), "late": float(words[5])}
        elif words[0] == "path":
            name, direction, side, slack, launch, capture, bounded, role = words[1:9]
            paths.setdefault((name, side), []).append({
                "direction": direction, "slack": float(slack), "launch": launch, "capture": capture,
                "bounded": bounded == "1", "role": role})
        elif words[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}: unread line {line!r}")
    if not ended:
        raise ValueError(f"{path}: cut short")
    return clocks, paths


def wrapper_verilog(view, cell):
    """A top with the block's ports, buses whole, and one instance of the block."""
    buses = {}
    singles = []
    for name, pin in view.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {"direction": pin["direction"], "bits": []})["bits"].append(int(match.group(2)))
        else:
            singles.append((name, pin["direction"]))
    names = sorted(buses) + [name for name, _ in sorted(singles)]
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    for bus, info in sorted(buses.items()):
        lines.append(f"  {info['direction']} [{max(info['bits'])}:{min(info['bits'])}] {bus};")
    for name, direction in sorted(singles):
        lines.append(f"  {direction} {name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def signoff_outputs(folder, corner):
    """Sign-off's worst slack at each output port of the functional mode: {(port, side): ns}."""
    path = Path(folder) / "timing" / "func" / CORNERS[corner] / "sta.tsv"
    found = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[2].startswith("output") and words[3] == "1":
            key = (words[5], words[1])
            found[key] = min(found.get(key, math.inf), float(words[4]))
    return found


def interface(name):
    return re.match(r"[a-z]+\d?", name).group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="koyukuk_tfp", help="cell name that every view carries")
    parser.add_argument("--name", help="file name of the views (default: the cell name)")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="functional-mode SDC with the port budgets")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder for this layout")
    parser.add_argument("--slow-libs", required=True, nargs="+", help="cells and SRAMs, cells first")
    parser.add_argument("--fast-libs", required=True, nargs="+", help="cells and SRAMs, cells first")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--flat-cache", type=Path, help="folder of earlier flat runs to reuse; default WORK")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    period = re.search(r"^set clk_period ([0-9.]+)\s*$", args.sdc.read_text(), re.M)
    if not period:
        sys.exit(f"FAIL no 'set clk_period' in {args.sdc}")
    tolerance_ns = TOLERANCE_SHARE * float(period.group(1))

    checks = Checks()
    args.work.mkdir(parents=True, exist_ok=True)
    cache = args.flat_cache or args.work
    cache.mkdir(parents=True, exist_ok=True)
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    cell = args.cell
    stem = args.name or cell
    files = {
        "gds": args.views / f"{stem}.gds",
        "lef": args.views / f"{stem}.lef",
        "netlist": args.views / f"{stem}.v",
        "power netlist": args.views / f"{stem}_power.v",
        "func sdc": args.views / f"{stem}_func.sdc",
        "shift sdc": args.views / f"{stem}_shift.sdc",
    }
    for corner in CORNERS:
        files[f"{corner} lib"] = args.views / f"{stem}_{corner}.lib"
        files[f"{corner} spef"] = args.views / f"{stem}_{corner}.spef"
    absent = [f"{label} ({path})" for label, path in files.items() if not path.is_file() or path.stat().st_size == 0]
    for path in [args.layout, args.sdc, *libs["slow"], *libs["fast"]]:
        if not Path(path).is_file():
            absent.append(str(path))
    if not checks.expect(not absent, f"views named {stem} and inputs present", ", ".join(absent)):
        print(f"{checks.passed} passed, {checks.failed} failed")
        print("VIEWS CHECK FAIL")
        return 1

    # Abstract and GDS against the layout
    layout = read_def(args.layout)
    try:
        lef = read_lef(files["lef"])
    except ValueError as error:
        checks.fail("LEF readable", str(error))
        lef = None
    if lef:
        checks.expect(lef["name"] == cell and lef["foreign"] == cell, f"LEF MACRO and FOREIGN {cell}",
                      f"MACRO {lef['name']}, FOREIGN {lef['foreign']}")
        check_lef(checks, lef, layout)
    check_gds(checks, files["gds"], layout["masters"], cell)

    # Cell name of the netlists and parasitics
    for label in ("netlist", "power netlist"):
        modules = verilog_modules(files[label])
        checks.expect(modules == [cell], f"{label} module {cell}", f"modules {modules}")
    for corner in CORNERS:
        try:
            name = spef_design(files[f"{corner} spef"])
        except ValueError as error:
            checks.fail(f"{corner} SPEF *DESIGN {cell}", f"{files[f'{corner} spef']}: {error}")
            continue
        checks.expect(name == cell, f"{corner} SPEF *DESIGN {cell}", f"*DESIGN {name}")

    # Liberty views
    views = {}
    for corner in CORNERS:
        try:
            library_name, cell_name, views[corner], supplies = liberty_view(files[f"{corner} lib"])
        except (ValueError, IndexError) as error:
            checks.fail(f"{corner} Liberty readable", str(error))
            continue
        checks.expect(library_name == f"{cell}_{corner}" and cell_name == cell,
                      f"{corner} Liberty library {cell}_{corner} and cell {cell}",
                      f"library {library_name}, cell {cell_name}")
        checks.expect(supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
                      f"{corner} Liberty supplies VDD and VSS", str(supplies))
        ports = {name for name in layout["pins"] if name not in SUPPLIES}
        missing = sorted(ports - set(views[corner]))
        extra = sorted(set(views[corner]) - ports)
        for name in missing:
            checks.fail(f"{corner} Liberty pin {name}", "port of the DEF missing")
        for name in extra:
            checks.fail(f"{corner} Liberty pin {name}", "not a port of the DEF")
        wrong = [name for name in sorted(ports & set(views[corner]))
                 if views[corner][name]["direction"] != layout["pins"][name]["direction"].lower()]
        for name in wrong:
            checks.fail(f"{corner} Liberty pin {name}",
                        f"direction {views[corner][name]['direction']}, DEF {layout['pins'][name]['direction']}")
        checks.expect(not missing and not extra and not wrong, f"{corner} Liberty holds the {len(ports)} ports")

    # Flat runs: which arcs each port needs, the inputs' flat slack, and the
    # mean clock arrival that the port budgets count from
    # Real paths, so that copies of the views that link to these files
    # reuse the same flat runs
    netlist = Path(os.path.realpath(files["netlist"]))
    sdc_inputs = sorted(args.sdc.parent.glob("*.sdc")) + [Path("/opt/signoff/sdc.tcl")]
    flat_files = {}
    jobs = []
    for corner in CORNERS:
        spef = Path(os.path.realpath(files[f"{corner} spef"]))
        reads = [f"read_verilog {{{netlist}}}", f"link_design {cell}", f"read_spef {{{spef}}}"]
        out = cache / f"flat_{corner}.tsv"
        script = sta_script(libs[corner], reads, args.sdc, [], out)
        inputs = [netlist, spef, *libs[corner], *[path for path in sdc_inputs if path.is_file()]]
        stamp = hashlib.sha256((script + digest(inputs)).encode()).hexdigest()
        flat_files[corner] = out
        if out.is_file() and (cache / f"flat_{corner}.digest").is_file() \
                and (cache / f"flat_{corner}.digest").read_text().strip() == stamp:
            print(f"flat {corner}: reused {out}")
            continue
        (cache / f"flat_{corner}.digest").unlink(missing_ok=True)
        jobs.append((f"flat_{corner}", script, cache, stamp))

    wrappers = {}
    for corner in CORNERS:
        if corner not in views:
            continue
        verilog = args.work / f"wrapper_{corner}.v"
        verilog.write_text(wrapper_verilog(views[corner], cell))
        reads = [f"read_liberty {{{files[f'{corner} lib']}}}", f"read_verilog {{{verilog}}}",
                 f"link_design {cell}_wrapper"]
        # The views were written with the SDC's derates, so the wrapper
        # leaves the block's arcs underated.
        after = ["set_timing_derate -cell_delay -early 1.0 [get_cells u_block]",
                 "set_timing_derate -cell_delay -late 1.0 [get_cells u_block]"]
        out = args.work / f"wrapper_{corner}.tsv"
        wrappers[corner] = out
        out.unlink(missing_ok=True)
        jobs.append((f"wrapper_{corner}", sta_script(libs[corner][:1], reads, args.sdc, after, out), args.work, None))

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        results = {name: pool.submit(run_sta, name, script, work, args.timeout) for name, script, work, _ in jobs}
    for name, script, work, stamp in jobs:
        error = results[name].result()
        checks.expect(error is None, f"timing run {name}", error or "")
        if error is None and stamp:
            (work / f"{name}.digest").write_text(stamp + "\n")

    flat, wrapped = {}, {}
    for corner in CORNERS:
        for label, path, store in (("flat", flat_files[corner], flat), ("wrapper", wrappers.get(corner), wrapped)):
            if path is None or not path.is_file():
                checks.fail(f"{label} {corner} timing", "no result")
                continue
            try:
                store[corner] = read_paths(path)
            except ValueError as error:
                checks.fail(f"{label} {corner} timing", str(error))

    # Arcs that the flat timing calls for
    for corner, view in views.items():
        if corner not in flat:
            continue
        clocks, paths = flat[corner]
        source = {name: clock["source"] for name, clock in clocks.items()}
        problems = 0
        counted = {"setup": 0, "hold": 0, "clock-to-output": 0}
        untimed = []
        for name in sorted(view):
            pin = view[name]
            if name in source.values():
                if not pin["clock"]:
                    checks.fail(f"{corner} Liberty pin {name}", "a clock in the SDC, not marked clock in the view")
                    problems += 1
                continue
            needed = set()
            for side in ("max", "min"):
                for path in paths.get((name, side), []):
                    clock = path["capture"] if path["direction"] == "input" else path["launch"]
                    if clock == "-":
                        continue
                    if path["direction"] == "input":
                        needed.add(("setup" if side == "max" else "hold", source[clock]))
                    else:
                        needed.add(("clock-to-output", source[clock]))
            if not needed:
                untimed.append(name)
            for kind in {kind for kind, _ in needed}:
                counted[kind] += 1
            kinds = {"setup": SETUP_TYPES, "hold": HOLD_TYPES, "clock-to-output": OUTPUT_TYPES}
            absent = [f"{kind} to {clock}" for kind, clock in sorted(needed)
                      if not any(arc["type"] in kinds[kind] and arc["related"] == clock for arc in pin["arcs"])]
            if absent:
                checks.fail(f"{corner} Liberty pin {name}", f"no {', '.join(absent)} arc")
                problems += 1
        clock_pins = sorted(name for name in view if name in source.values())
        checks.expect(not problems, f"{corner} Liberty arcs as the flat timing of the SDC has them: "
                                    f"{counted['setup']} inputs with setup, {counted['hold']} with hold, "
                                    f"{counted['clock-to-output']} outputs with clock to output, "
                                    f"clocks {', '.join(clock_pins)}")
        if corner == "slow":
            print(f"note: no timed path in the functional mode, so no arc asked for: {', '.join(untimed)}")

    # Fast clock-to-output below slow, at each output and each arc
    if "slow" in views and "fast" in views:
        point = {"input_net_transition": CLOCK_SLEW_NS, "total_output_net_capacitance": LOAD_PF}
        outputs = 0
        slower = 0
        for name, pin in sorted(views["slow"].items()):
            if pin["direction"] != "output" or name not in views["fast"]:
                continue
            fast_arcs = {(arc["related"], arc["type"], arc["condition"]): arc
                         for arc in views["fast"][name]["arcs"] if arc["type"] in OUTPUT_TYPES}
            counted = False
            for arc in pin["arcs"]:
                if arc["type"] not in OUTPUT_TYPES:
                    continue
                counted = True
                key = (arc["related"], arc["type"], arc["condition"])
                other = fast_arcs.get(key)
                label = f"{arc['type']} from {arc['related']}" + (f" [{arc['condition']}]" if arc["condition"] else "")
                if other is None:
                    checks.fail(f"clock to output {name}", f"the fast view lacks the {label} arc")
                    slower += 1
                    continue
                for kind in ("cell_rise", "cell_fall"):
                    if kind not in arc["tables"] or kind not in other["tables"]:
                        continue
                    slow_ns = evaluate(arc["tables"][kind], point)
                    fast_ns = evaluate(other["tables"][kind], point)
                    if not fast_ns < slow_ns:
                        checks.fail(f"clock to output {name}",
                                    f"{label} {kind}: fast {fast_ns:.3f} ns, slow {slow_ns:.3f} ns")
                        slower += 1
            outputs += counted
        checks.expect(not slower, f"fast clock to output below slow at all {outputs} timed outputs "
                                  f"({CLOCK_SLEW_NS} ns clock edge, {LOAD_PF * 1000:.0f} fF)")

    # Sign-off's report must be of this layout and these constraints
    report = args.signoff / "report.json"
    signoff = {}
    try:
        inputs = json.loads(report.read_text())["inputs"]
        # an ECO's report also names the layout that it started from
        layouts = [value for key, value in inputs.items()
                   if key.endswith(".def") and Path(key).resolve() == args.layout.resolve()]
        constraints = [value for key, value in inputs.items() if Path(key).name == args.sdc.name]
        layout_sum = hashlib.sha256(args.layout.read_bytes()).hexdigest()
        sdc_sum = hashlib.sha256(args.sdc.read_bytes()).hexdigest()
        same = checks.expect(layouts == [layout_sum] and constraints == [sdc_sum],
                             "sign-off's report is of this DEF and this functional SDC",
                             f"DEF {layouts} against {layout_sum[:12]}, SDC {constraints} against {sdc_sum[:12]}")
        if same:
            for corner in CORNERS:
                signoff[corner] = signoff_outputs(args.signoff, corner)
                checks.expect(len({port for port, _ in signoff[corner]}) > 0,
                              f"sign-off's {CORNERS[corner]} output slacks read", "none found")
    except (OSError, KeyError, ValueError) as error:
        checks.fail("sign-off's report read", f"{report}: {error}")

    # Wrapper against flat
    # The wrapper's only clock sink is the block's pin, so its budgets count
    # from there. The block counts them from the register nearest the mean
    # arrival, later by the insertion delay, so each wrapper slack is moved
    # by the difference of the two references' arrivals: late where the
    # reference launches (input setup, output hold) and early where it
    # captures (input hold, output setup). A later reference takes from
    # input setup and output hold, and adds to input hold and output setup.
    sign = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}
    edge = {("input", "max"): "late", ("input", "min"): "early", ("output", "max"): "early", ("output", "min"): "late"}
    table = []
    bounded = set()
    for corner in CORNERS:
        if corner not in flat or corner not in wrapped or corner not in signoff:
            continue
        flat_clocks, flat_paths = flat[corner]
        wrap_clocks, wrap_paths = wrapped[corner]
        print(f"{corner}: budget references, early / late arrival (ns): " + "; ".join(
            f"{name} flat {clock['reference']} {clock['early']:.3f} / {clock['late']:.3f}, wrapper "
            f"{wrap_clocks[name]['reference']} {wrap_clocks[name]['early']:.3f} / {wrap_clocks[name]['late']:.3f}"
            for name, clock in sorted(flat_clocks.items()) if name in wrap_clocks))
        off = 0
        compared = 0
        for (name, side) in sorted(set(flat_paths) | set(wrap_paths) | set(signoff[corner])):
            flat_list = flat_paths.get((name, side), [])
            wrap_list = wrap_paths.get((name, side), [])
            direction = (flat_list or wrap_list)[0]["direction"] if flat_list or wrap_list else "output"
            if any(path["bounded"] for path in flat_list):
                # set_max_delay -ignore_clock_latency bounds the reset pins
                # without their clock tree, while the view's checks hold it
                bounded.add(name)
                continue
            if direction == "output":
                reference = signoff[corner].get((name, side))
                source_label = "sign-off"
            else:
                reference = min((path["slack"] for path in flat_list), default=None)
                source_label = "own flat"
            if reference is None and not wrap_list:
                continue
            if reference is None or not wrap_list:
                checks.fail(f"{corner} {side} slack at {name}",
                            f"{source_label} {reference}, wrapper {'no path' if not wrap_list else 'has a path'}")
                off += 1
                continue
            worst = min(wrap_list, key=lambda path: path["slack"])
            clock = worst["launch"] if direction == "input" else worst["capture"]
            if clock not in flat_clocks or clock not in wrap_clocks:
                checks.fail(f"{corner} {side} slack at {name}", f"budget clock {clock} unknown")
                off += 1
                continue
            key = edge[(direction, side)]
            moved = worst["slack"] + sign[(direction, side)] * (flat_clocks[clock][key] - wrap_clocks[clock][key])
            difference = moved - reference
            compared += 1
            table.append((corner, side, name, direction, source_label, reference, moved, difference))
            if abs(difference) > tolerance_ns:
                checks.fail(f"{corner} {side} slack at {name}",
                            f"wrapper {moved:.3f} ns, {source_label} {reference:.3f} ns, off by {difference:+.3f}")
                off += 1
        checks.expect(compared > 0 and not off,
                      f"{corner} wrapper slack within {tolerance_ns * 1000:.0f} ps of flat at {compared} port checks")

    if bounded:
        print(f"note: slack not compared at {', '.join(sorted(bounded))}, bounded by set_max_delay")
    with open(args.work / "slack_table.tsv", "w") as stream:
        stream.write("corner\tside\tport\tdirection\tflat from\tflat ns\twrapper ns\tdifference ns\n")
        for row in table:
            stream.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in row) + "\n")
    if table:
        print("worst slack by interface (ns): corner side interface | flat | wrapper | largest difference")
        groups = {}
        for corner, side, name, _, _, reference, moved, difference in table:
            entry = groups.setdefault((corner, side, interface(name)), [math.inf, math.inf, 0.0])
            entry[0] = min(entry[0], reference)
            entry[1] = min(entry[1], moved)
            entry[2] = max(entry[2], difference, key=abs)
        for (corner, side, group), (reference, moved, difference) in sorted(groups.items()):
            print(f"  {corner:4} {side} {group:7} | {reference:7.3f} | {moved:7.3f} | {difference:+.3f}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    print("VIEWS CHECK PASS" if not checks.failed else "VIEWS CHECK FAIL")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
