#!/usr/bin/env python3
"""Faulty copies of a netlist or DEF for the tests of the own checks.

    make_bad_inputs.py swapped_flops NETLIST CHAINS OUT
    make_bad_inputs.py broken_link NETLIST CHAINS OUT
    make_bad_inputs.py lost_reset NETLIST OUT
    make_bad_inputs.py bypassed_gates NETLIST OUT
    make_bad_inputs.py spare_on_clock NETLIST SPARES OUT
    make_bad_inputs.py unlisted_spare SPARES OUT
    make_bad_inputs.py small_core DEF OUT
    make_bad_inputs.py tall_core DEF OUT
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance_span(text, name):
    pattern = r"^[ \t]*(\w+)[ \t]+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(.*?\);"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"instance {name} not found")
    return match


def replace_pin(text, name, pin, value):
    match = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\s*\((?:[^()]*)\)", f".{pin}({value})", match.group(0))
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found")
    return text[:match.start()] + body + text[match.end():]


def read_chain(path, index):
    members = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 4 or int(fields[0]) != index:
            continue
        members.append(unescape(fields[3]))
    return members


def swapped_flops(netlist, chains, out):
    # Two flops of chain 0 trade names, so the netlist's order no longer
    # matches the chain file while every link still holds
    text = open(netlist).read()
    members = read_chain(chains, 0)
    first, second = members[len(members) // 4], members[3 * len(members) // 4]
    first_match, second_match = instance_span(text, first), instance_span(text, second)
    if first_match.group(1) != second_match.group(1):
        sys.exit(f"{first} and {second} are of different cells")
    marker = "\0swap\0"
    text = text.replace(verilog_name(first), marker).replace(verilog_name(second), verilog_name(first))
    text = text.replace(marker, verilog_name(second))
    open(out, "w").write(text)
    print(f"swapped {first} and {second}")


def broken_link(netlist, chains, out):
    members = read_chain(chains, 0)
    victim = members[len(members) // 2]
    open(out, "w").write(replace_pin(open(netlist).read(), victim, "SCD", "1'b0"))
    print(f"scan input of {victim} tied low")


def lost_reset(netlist, out):
    text = open(netlist).read()
    names = re.findall(r"^\s*sg13g2_s?dfrbp\w*\s+(\\u_cfg_regs\.awready_q\S*)", text, re.M)
    if len(names) != 1:
        sys.exit(f"expected one awready register, found {len(names)}")
    victim = unescape(names[0])
    open(out, "w").write(replace_pin(text, victim, "RESET_B", "1'b1"))
    print(f"reset of {victim} tied off")


def bypassed_gates(netlist, out):
    # Each unit gate becomes a buffer from its input clock to its output net.
    # The bypass must be made at the gate itself, because on a routed netlist
    # the gated net feeds the clock tree's buffers rather than the flops.
    text = open(netlist).read()
    gates = re.findall(r"^\s*sg13g2_s?lgcp_1\s+(\\\S*u_clock_gate\.u_cell)\s", text, re.M)
    if not gates:
        sys.exit("no unit clock gates found")
    for gate in gates:
        match = instance_span(text, unescape(gate))
        pins = {}
        for pin in ("CLK", "GCLK"):
            found = re.search(r"\." + pin + r"\s*\(\s*([^()\s][^()]*?)\s*\)", match.group(0))
            if not found:
                sys.exit(f"pin {pin} of {unescape(gate)} not connected")
            pins[pin] = found.group(1) + (" " if found.group(1).startswith("\\") else "")
        indent = re.match(r"[ \t]*", match.group(0)).group(0)
        buffer = f"{indent}sg13g2_buf_1 {verilog_name(unescape(gate))}(.A({pins['CLK']}),\n{indent}    .X({pins['GCLK']}));"
        text = text[:match.start()] + buffer + text[match.end():]
    open(out, "w").write(text)
    print(f"{len(gates)} unit gates replaced by buffers from their input clocks")


def read_spares(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def spare_on_clock(netlist, spares, out):
    # The busiest clock net among the other flops takes one spare's CLK
    text = open(netlist).read()
    names = read_spares(spares)
    if not names:
        sys.exit(f"{spares} names no flop")
    victim = names[len(names) // 2]
    listed = set(names)
    loads = {}
    for name, body in re.findall(r"^\s*sg13g2_s?df\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        clock = re.search(r"\.CLK\s*\(\s*([^()]*?)\s*\)", body)
        if clock and unescape(name) not in listed:
            loads[clock.group(1)] = loads.get(clock.group(1), 0) + 1
    if not loads:
        sys.exit("no clocked flops found")
    clock = max(loads, key=loads.get)
    value = clock + " " if clock.startswith("\\") else clock
    open(out, "w").write(replace_pin(text, victim, "CLK", value))
    print(f"CLK of {victim} moved to {clock}, the clock of {loads[clock]} flops")


def unlisted_spare(spares, out):
    lines = open(spares).read().splitlines(keepends=True)
    names = [line for line in lines if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"{spares} names no flop")
    victim = names[len(names) // 2]
    lines.remove(victim)
    open(out, "w").write("".join(lines))
    print(f"{victim.strip()} left off the spare list")


def small_core(path, out):
    # Rows in the top third go, so the core loses a third of its height
    text = open(path).read()
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    limit = min(map(int, rows)) + 2 * (max(map(int, rows)) - min(map(int, rows))) // 3
    kept = [line for line in text.splitlines(keepends=True)
            if not (line.startswith("ROW ") and int(line.split()[4]) > limit)]
    open(out, "w").write("".join(kept))
    print(f"rows above y = {limit} removed")


def tall_core(path, out):
    # Four more rows above the top one, so the core grows by about 1% and
    # utilization falls by as much, within the floorplan's band
    text = open(path).read()
    rows = [line for line in text.splitlines() if line.startswith("ROW ")]
    top = max(rows, key=lambda line: int(line.split()[4]))
    fields = top.split()
    pitch = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1)) * 378 // 100
    added = []
    for step in range(1, 5):
        copy = list(fields)
        copy[1] = f"{fields[1]}_tall{step}"
        copy[4] = str(int(fields[4]) + step * pitch)
        added.append(" ".join(copy) + "\n")
    index = text.index(top) + len(top) + 1
    open(out, "w").write(text[:index] + "".join(added) + text[index:])
    print(f"four rows added above y = {fields[4]}")


if __name__ == "__main__":
    kind, arguments = sys.argv[1], sys.argv[2:]
    {"swapped_flops": swapped_flops, "broken_link": broken_link, "lost_reset": lost_reset,
     "bypassed_gates": bypassed_gates, "spare_on_clock": spare_on_clock, "unlisted_spare": unlisted_spare,
     "small_core": small_core, "tall_core": tall_core}[kind](*arguments)
