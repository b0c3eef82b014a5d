#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the routed layout's netlist and a
synthesis of the changed RTL.

Registers, macros and ports keep their names in both, but synthesis maps the
logic between them anew, and the layout's repair may have rebuilt it too, so
the two are compared by function: both netlists are simulated on the same
random values at every register output, macro output and input port, with
the test inputs held as in functional mode, and each register, macro and
output port whose input computes something else in the new netlist is an
input to patch. For each, the gates of the new cone are written as a Tcl
script of netlist edits for the routed database. A net of the new cone that
computes the same values as a net of the layout is taken from the layout
instead of being built again.

Random simulation can miss a difference that few patterns excite, and can
pair nets that agree on every pattern without being equal. Neither passes
unseen: the sign-off's equivalence checks prove the patched netlist against
the new synthesis and the new RTL.
"""

import argparse
import functools
import hashlib
import random
import re
import sys

PATTERNS = 1024
# Shares of ones at the leaves in the three passes (one half, one eighth,
# seven eighths), so that wide ANDs and ORs are excited too
BIASES = (0.5, 0.125, 0.875)
# Clock gates that synthesis inferred from register enables. Their number
# and grouping follow small changes anywhere in a module, so a register is
# compared by what it stores on an edge: its D where the gate is open, its
# old value where it is shut.
INFERRED_GATE = "clockgate$"
CLOCK_PINS = ("CLK",)
# Test inputs held as in functional mode
FUNCTIONAL_MODE = {"scan_en": 0, "scan_mode": 0}
TEST_OUTPUTS = ("scan_out",)


# Liberty: pin directions and functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = {"inputs": set(), "outputs": set(), "function": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text):
                        cell["sequential"] = True
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", text)
                        if match:
                            (cell["inputs"] if match.group(1) == "input" else cell["outputs"]).add(pin)
                        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["function"][pin] = match.group(1).strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if cell["outputs"] - set(cell["function"]):
            cell["sequential"] = True
        cell["evaluate"] = {pin: compile_function(text, cell["inputs"])
                            for pin, text in cell["function"].items() if not cell["sequential"]}
    return cells


def compile_function(text, inputs):
    """Liberty function as Python on ints that hold one pattern a bit."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]" if m.group(1) in inputs else m.group(1),
                        expression)
    if re.fullmatch(r"\s*[01]\s*", expression):
        expression = "MASK" if expression.strip() == "1" else "0"
    return compile(f"({expression}) & MASK", text, "eval")


# Structural Verilog as written by synthesis: one flat module

def clean(name):
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    return pin.split("[")[0]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    token = r"(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])"
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", body.strip(), re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = re.findall(token, value[1:-1])
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            else:
                connections[pin] = clean(value)
        instances[clean(name)] = (cell, connections)
    return ports, instances


@functools.lru_cache(maxsize=None)
def leaf_value(name, bias, pass_index):
    seed = int.from_bytes(hashlib.sha1(f"{pass_index}:{name}".encode()).digest()[:8], "big")
    generator = random.Random(seed)
    words = [generator.getrandbits(PATTERNS) for _ in range(3)]
    if bias < 0.5:
        return words[0] & words[1] & words[2]
    if bias > 0.5:
        return words[0] | words[1] | words[2]
    return words[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, connections) in self.instances.items():
            if cell not in cells:
                sys.exit(f"{path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in connections.items():
                if base_pin(pin) in cells[cell]["outputs"]:
                    self.driver[net] = (name, pin)
        self.values = {}
        for pass_index, bias in enumerate(BIASES):
            self.simulate(pass_index, bias)

    def combinational(self, name):
        return not self.cells[self.instances[name][0]]["sequential"]

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if base_pin(pin) in self.cells[cell]["inputs"])

    def simulate(self, pass_index, bias):
        mask = (1 << PATTERNS) - 1
        values = {}

        def value_of(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if "'b" in current:
                    values[current] = mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = source
                if name == "port" or not self.combinational(name):
                    if pin == "Q_N":
                        values[current] = ~leaf_value(f"{name}/Q", bias, pass_index) & mask
                    elif name == "port" and pin in FUNCTIONAL_MODE:
                        values[current] = mask if FUNCTIONAL_MODE[pin] else 0
                    else:
                        values[current] = leaf_value(pin if name == "port" else f"{name}/{pin}", bias, pass_index)
                    stack.pop()
                    continue
                pending = [value for _, value in self.inputs(name) if value not in values]
                if pending:
                    stack.extend(pending)
                    continue
                cell = self.cells[self.instances[name][0]]
                pins = {input_pin: values[value] for input_pin, value in self.inputs(name)}
                for input_pin in cell["inputs"]:
                    pins.setdefault(input_pin, 0)
                values[current] = eval(cell["evaluate"][pin], {"MASK": mask}, {"v": pins})
                stack.pop()
            return values[net]

        self.value_of = value_of
        for net in list(self.driver):
            value_of(net)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                value_of(net)
        for net, value in values.items():
            self.values[net] = self.values.get(net, 0) | (value << (pass_index * PATTERNS))

    def gate_of(self, name):
        """The inferred clock gate in front of a register's clock pin, if any,
        through the buffers of a clock tree."""
        connections = self.instances[name][1]
        for pin in CLOCK_PINS:
            net = connections.get(pin, "")
            while True:
                source = self.driver.get(net)
                if not source or source[0] == "port":
                    break
                if source[0].startswith(INFERRED_GATE):
                    return source[0]
                cell, inputs = self.instances[source[0]]
                function = self.cells[cell]["function"].get(source[1])
                if self.cells[cell]["sequential"] or function not in self.cells[cell]["inputs"]:
                    break
                net = inputs.get(function, "")
        return None

    def enable_of(self, gate):
        connections = self.instances[gate][1]
        return self.values.get(connections.get("GATE", ""), 0) | self.values.get(connections.get("SCE", ""), 0)

    def stored(self, name, pin, net):
        """What an input gives on an edge: through the inferred gate for D."""
        value = self.values[net]
        gate = self.gate_of(name) if pin == "D" else None
        if gate is None:
            return value
        enable = self.enable_of(gate)
        full = (1 << (PATTERNS * len(BIASES))) - 1
        old = 0
        for pass_index, bias in enumerate(BIASES):
            old |= leaf_value(f"{name}/Q", bias, pass_index) << (pass_index * PATTERNS)
        return (enable & value) | (~enable & full & old)

    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.instances.items():
            if self.combinational(name) or name.startswith(INFERRED_GATE):
                continue
            for pin, net in self.inputs(name):
                if pin not in CLOCK_PINS:
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="netlist edits for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)

    # The ECO keeps every register, macro and port. The layout adds scan
    # pins and outputs, which functional mode does not read.
    base_points = base.endpoints()
    new_points = {point: net for point, net in new.endpoints().items()
                  if not (point[0] == "port" and base_pin(point[1]) in TEST_OUTPUTS)}
    missing = sorted(set(new_points) - set(base_points))
    if missing:
        sys.exit(f"registers, pins or ports that the layout lacks: {missing[:10]}")

    changed = []
    for point in sorted(new_points):
        name, pin = point
        if name == "port":
            if new.values[new_points[point]] != base.values[base_points[point]]:
                changed.append(point)
        elif new.stored(name, pin, new_points[point]) != base.stored(name, pin, base_points[point]):
            changed.append(point)

    # A patched D must not depend on a clock gate that the layout lacks
    for name, pin in changed:
        if name != "port" and pin == "D" and (new.gate_of(name) or base.gate_of(name)):
            sys.exit(f"{name} changed behind an inferred clock gate: not handled")

    # Nets of the layout by their values. Nets that are nearly constant on
    # the patterns are left out, since unequal nets of that kind agree too
    # often.
    full = (1 << (PATTERNS * len(BIASES))) - 1
    reusable = {}
    for net, (name, pin) in base.driver.items():
        if name != "port" and not base.combinational(name) and pin == "Q_N":
            continue
        value = base.values[net]
        ones = bin(value).count("1")
        if name == "port" or not base.combinational(name) or 0.02 * full.bit_length() < ones < 0.98 * full.bit_length():
            reusable.setdefault(value, (name, pin))

    gates = {}
    nets = {}
    order = []

    def source_of(net):
        """Tcl expression for the layout net that carries a new-netlist net."""
        if net in nets:
            return nets[net]
        found = reusable.get(new.values[net])
        if found is not None:
            name, pin = found
            if name == "port":
                expression = f"[eco_port_net {tcl_word(pin)}]"
            else:
                expression = f"[eco_pin_net {tcl_word(name)} {tcl_word(pin)}]"
            nets[net] = expression
            return expression
        source = new.driver.get(net)
        if source is None or source[0] == "port" or not new.combinational(source[0]):
            sys.exit(f"net {net} of the new netlist has no equal in the layout")
        name, pin = source
        for _, value in new.inputs(name):
            source_of(value)
        gate = f"{args.prefix}_{len(gates) + 1}"
        gates[name] = gate
        order.append(name)
        expression = f"$eco_net({gate})"
        nets[net] = expression
        return expression

    moves = []
    for point in changed:
        name, pin = point
        if name == "port":
            sys.exit(f"output port {pin} changed: not handled")
        moves.append((name, pin, source_of(new_points[point])))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the base and the new synthesized netlist; do not edit\n")
        for name in order:
            gate = gates[name]
            cell, connections = new.instances[name]
            outputs = [pin for pin in connections if base_pin(pin) in cells[cell]["outputs"]]
            if len(outputs) != 1:
                sys.exit(f"{name} ({cell}) has {len(outputs)} connected outputs")
            out.write(f"\n# {name}\n")
            out.write(f"eco_gate {gate} {cell} {outputs[0]}\n")
            for pin, net in new.inputs(name):
                out.write(f"eco_connect {gate} {pin} {nets[net]}\n")
        out.write("\n# Inputs whose cone changed\n")
        for name, pin, expression in moves:
            out.write(f"eco_move_pin {tcl_word(name)} {tcl_word(pin)} {expression}\n")

    with open(args.report, "w") as out:
        out.write(f"patterns: {PATTERNS} in each of {len(BIASES)} passes\n")
        out.write(f"changed inputs: {len(changed)}\n")
        for name, pin, expression in moves:
            out.write(f"  {name}/{pin} <- {expression}\n")
        out.write(f"new gates: {len(order)}\n")
        for name in order:
            out.write(f"  {gates[name]} {new.instances[name][0]} (synthesis: {name})\n")
    print(f"{len(changed)} changed inputs, {len(order)} new gates; edits in {args.tcl}")


if __name__ == "__main__":
    main()
