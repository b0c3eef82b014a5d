#!/usr/bin/env python3
"""Share of flip-flops whose clock pin is reached through a clock gate.

    gated_share.py --netlist koyukuk_tfp.v --lefs TECH.lef CELLS.lef ... [--min-share 90]

From each flop's CLK pin the clock is traced back through buffers and
inverters (and through assign aliases) to its source. A flop counts as gated
when a clock-gate cell (sg13g2_slgcp_1, sg13g2_lgcp_1) lies on that path.
A flop whose clock ends on a tie cell (a spare flop) counts as ungated and
has a line of its own. The netlist must be flat.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
TIED = "clock pin on a tie cell"
FLOP = re.compile(r"sg13g2_s?df\w*")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_lef_pins(paths):
    """Pin directions of every LEF macro: {cell: {pin: direction}}"""
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[macro.group(1)] = directions
    return pins


def net_name(tokens):
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, aliases {left: right} and inputs"""
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
    modules = 0
    instances = {}
    aliases = {}
    inputs = set()
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            words = words[words.index(")") + 1:] if ")" in words else []
            if not words:
                continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        keyword = words[0]
        if keyword in ("wire", "output", "inout", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "input":
            names = [word for word in words[1:] if re.match(r"\\|[A-Za-z_]", word)]
            inputs.update(net_name([name]) for name in names)
            continue
        if keyword == "assign":
            equal = words.index("=")
            aliases[net_name(words[1:equal])] = net_name(words[equal + 1:])
            continue
        # Instance: CELL [#(...)] NAME ( .PIN(net), ... )
        cell = keyword
        rest = words[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, word in enumerate(rest[1:], 1):
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        name = net_name([rest[0]])
        connections = {}
        index = 2
        while index < len(rest):
            if rest[index] == ".":
                pin = rest[index + 1]
                depth, start = 0, index + 2
                for end in range(start, len(rest)):
                    depth += rest[end] == "("
                    depth -= rest[end] == ")"
                    if depth == 0:
                        break
                connections[pin] = net_name(rest[start + 1:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (cell, connections)
    return modules, instances, aliases, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--min-share", type=float, default=90.0, help="percent")
    parser.add_argument("--list", type=int, default=10, help="ungated flops to name")
    args = parser.parse_args()

    try:
        pins = read_lef_pins(args.lefs)
        modules, instances, aliases, inputs = read_netlist(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL netlist or LEF not read: {error}")
        return 1
    problems = []
    if modules != 1:
        problems.append(f"{modules} modules in the netlist; a flat netlist has one")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in pins})
    if unknown:
        problems.append(f"{len(unknown)} cells without a LEF view, first {unknown[0]}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pins[cell].get(pin) == "OUTPUT":
                drivers[net] = (name, cell, pin)

    def source(net):
        """(gated, kind, gate) for the clock reaching net"""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in drivers:
                name, cell, _ = drivers[net]
                if cell in CLOCK_GATES:
                    return True, cell, name
                if cell in TIE_CELLS:
                    return False, TIED, name
                if not PASS_THROUGH.fullmatch(cell):
                    return False, f"driven by {cell}", name
                net = instances[name][1].get("A")
                if net is None:
                    return False, f"{cell} without input", name
            elif net in aliases:
                net = aliases[net]
            elif net in inputs:
                return False, "straight from a port", net
            else:
                return False, "undriven", net
        return False, "a loop", net

    flops = [(name, connections) for name, (cell, connections) in instances.items() if FLOP.fullmatch(cell)]
    if not flops:
        print("FAIL no flip-flops found")
        return 1
    gated = Counter()
    ungated = defaultdict(list)
    ungated[TIED] = []
    for name, connections in flops:
        clock = connections.get("CLK")
        if clock is None:
            ungated["clock pin open"].append(name)
            continue
        is_gated, kind, gate = source(clock)
        if is_gated:
            gated[kind] += 1
        else:
            ungated[f"{kind} ({gate})" if kind not in ("undriven", TIED) else kind].append(name)

    total = len(flops)
    share = 100.0 * sum(gated.values()) / total
    print(f"netlist {args.netlist}: {total} flip-flops, "
          f"{sum(1 for cell, _ in instances.values() if cell in CLOCK_GATES)} clock gates")
    for cell, count in sorted(gated.items()):
        print(f"  behind {cell}: {count}")
    for kind, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        print(f"  ungated, {kind}: {len(names)}")
        for name in sorted(names)[:args.list]:
            print(f"    {name}")
    verdict = "PASS" if share >= args.min_share else "FAIL"
    print(f"{verdict} gated-flop share {share:.1f}% (at least {args.min_share:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
