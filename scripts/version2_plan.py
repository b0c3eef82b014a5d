#!/usr/bin/env python3
"""Plan of revision 2's metal-only change on the spare cells of release 1.7.

Every object is found by query. The new register is the one that revision
2's synthesis has and the layout lacks; its D net in the layout is the net
whose function over the same registers equals the synthesis's D, proved
over every value of those registers. The spare flop comes from the island
nearest that net with a free load on a leaf of the clock gate that clocks
the register in synthesis. The read path registers are the flops behind
the axi_rdata ports, and their selects are layout nets that equal the
decodes of cfg_regs' state and address, again proved exhaustively. The
gates come from the island nearest those registers, and the long
connection takes a spare buffer of drive 4 from an island about every
BUFFER_SPAN um. The spare flop joins the scan chain whose link on its own
clock leaf is nearest.

Before writing anything, the plan is simulated against revision 2's
synthesis on random register values: every register and output of the
synthesis must compute what the patched layout computes. The sign-off's
equivalence and rtl checks prove the routed result.
"""

import argparse
import re
import sys
from itertools import combinations

from check_floorplan import unescape
from eco_cones import BIASES, PATTERNS, Netlist, base_pin, leaf_value, read_liberty
from spare_islands import (InputError, find_island_cells, gated_clock_leaves, manhattan, pin_place, pin_offsets,
                           read_def, read_islands, read_lefs)

# Revision 2 (cfg_regs.sv): READ_EXECUTE is the fifth state of state_t,
# STATUS word 0x002 and ID word 0x000
READ_EXECUTE = 4
STATUS_WORD = 0x002
ID_WORD = 0x000
STATE_BITS, ADDRESS_BITS = 3, 10
# Read path bits of the change: STATUS[3] loads RESULTS, ID[8] clears and
# ID[9] sets (version 1 to 2)
READ_BITS = {3: "load", 8: "clear", 9: "set"}
BUFFER_SPAN = 700.0
EXHAUSTIVE_LIMIT = 20
FLOP = "sg13g2_sdfrbpq_1"
PREFIX = "version2"


class PlanError(Exception):
    pass


# Exhaustive functions of small cones

class Cones:
    def __init__(self, netlist):
        self.netlist = netlist

    def leaves(self, net):
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port" or not self.netlist.combinational(source[0]):
                found.add(current)
                continue
            stack.extend(value for _, value in self.netlist.inputs(source[0]))
        return found

    def within(self, allowed):
        """For every net, whether its cone reads nothing but ALLOWED."""
        result = {}
        for start in self.netlist.driver:
            stack = [start]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                source = self.netlist.driver.get(current)
                if current in allowed:
                    result[current] = True
                elif source is None or source[0] == "port" or not self.netlist.combinational(source[0]):
                    result[current] = False
                else:
                    inputs = [value for _, value in self.netlist.inputs(source[0])]
                    pending = [value for value in inputs if value not in result]
                    if pending:
                        stack.extend(pending)
                        continue
                    result[current] = all(result[value] for value in inputs)
                stack.pop()
        return result

    def evaluate(self, net, assigned, mask, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo or current in assigned:
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(name)
            pending = [value for _, value in inputs if value not in memo and value not in assigned]
            if pending:
                stack.extend(pending)
                continue
            cell = self.netlist.cells[self.netlist.instances[name][0]]
            pins = {input_pin: assigned.get(value, memo.get(value)) for input_pin, value in inputs}
            for input_pin in cell["inputs"]:
                pins.setdefault(input_pin, 0)
            memo[current] = eval(cell["evaluate"][pin], {"MASK": mask}, {"v": pins})
            stack.pop()
        return assigned.get(net, memo.get(net))


def truth_patterns(count):
    """One word per variable, bit j of variable i being bit i of j."""
    size = 1 << count
    words = []
    for index in range(count):
        word = ((1 << (1 << index)) - 1) << (1 << index)
        width = 1 << (index + 1)
        while width < size:
            word |= word << width
            width *= 2
        words.append(word & ((1 << size) - 1))
    return words, (1 << size) - 1


def equal_nets(cones, variables, target_of):
    """Nets whose cone reads only VARIABLES and computes the target or its
    complement on every value of them."""
    words, mask = truth_patterns(len(variables))
    assigned = dict(zip(variables, words))
    target = target_of(dict(zip(variables, words)), mask)
    within = cones.within(set(variables))
    memo = {}
    found = []
    for net, (name, _) in sorted(cones.netlist.driver.items()):
        if name == "port" or not cones.netlist.combinational(name) or not within[net]:
            continue
        value = cones.evaluate(net, assigned, mask, memo)
        if value == target:
            found.append((net, True))
        elif value == ~target & mask:
            found.append((net, False))
    return found


def or_cover(cones, variables, target_of):
    """The cheapest set of at most three layout nets, each taken as it is or
    inverted, whose OR equals the target on every value of VARIABLES. A net
    taken inverted costs no inverter where a NAND can take it directly."""
    words, mask = truth_patterns(len(variables))
    target = target_of(dict(zip(variables, words)), mask)
    within = cones.within(set(variables))
    assigned = dict(zip(variables, words))
    memo = {}
    terms = {}
    for net, (name, _) in sorted(cones.netlist.driver.items()):
        if name == "port" or not cones.netlist.combinational(name) or not within[net]:
            continue
        value = cones.evaluate(net, assigned, mask, memo)
        for positive, term in ((True, value), (False, ~value & mask)):
            if term and not term & ~target & mask:
                terms.setdefault(term, (net, positive))
    values = sorted(terms, key=lambda term: terms[term])
    best = None
    for size in (1, 2, 3):
        for chosen in combinations(values, size):
            union = 0
            for term in chosen:
                union |= term
            if union != target:
                continue
            cover = [terms[term] for term in chosen]
            cost = or_cost(cover)
            if best is None or cost < best[0]:
                best = (cost, cover)
        if best is not None:
            return best[1]
    return None


def or_cost(cover):
    """Gates of OR(cover): NAND of the inverted terms, a NOR for two
    plain terms under a three-input OR."""
    plain = sum(1 for _, positive in cover if positive)
    if len(cover) == 1:
        return 0 if plain else 1
    if len(cover) == 2:
        return 1 + plain
    return 2 + (1 if plain == 3 else 0) + (2 if plain < 2 else 0)


def decode(words, value, mask):
    result = mask
    for index, word in enumerate(words):
        result &= word if (value >> index) & 1 else ~word & mask
    return result


# The layout's netlist

def register_output(netlist, prefix):
    """Q net of the flop whose instance is PREFIX$..., the name synthesis gives."""
    found = [name for name, (cell, _) in netlist.instances.items()
             if name.startswith(prefix + "$") and not netlist.combinational(name)]
    if len(found) != 1:
        raise PlanError(f"{len(found)} registers named {prefix}")
    return found[0], netlist.instances[found[0]][1]["Q"]


def flop_behind_port(netlist, port):
    """The flop that drives an output port through buffers."""
    net = port
    for _ in range(8):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            break
        name, pin = source
        if not netlist.combinational(name):
            return name
        inputs = netlist.inputs(name)
        cell = netlist.cells[netlist.instances[name][0]]
        if len(inputs) != 1 or cell["function"].get(pin) != inputs[0][0]:
            break
        net = inputs[0][1]
    raise PlanError(f"no flop behind output {port}")


def clock_gate_of(netlist, register):
    """The clock gate instance in front of a register, through buffers."""
    net = netlist.instances[register][1]["CLK"]
    for _ in range(32):
        name, pin = netlist.driver[net]
        if pin == "GCLK":
            return name
        inputs = netlist.inputs(name)
        if len(inputs) != 1:
            break
        net = inputs[0][1]
    raise PlanError(f"no clock gate in front of {register}")


# The plan

class Plan:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = read_liberty(arguments.liberty)
        self.layout_netlist = Netlist(arguments.netlist, self.cells)
        self.synthesis = Netlist(renamed_synthesis(arguments.synthesis, self.layout_netlist, arguments.report),
                                 self.cells)
        self.cones = Cones(self.layout_netlist)
        self.masters, sites = read_lefs(arguments.lefs)
        self.layout = read_def(arguments.def_file, self.masters, sites)
        self.offsets = pin_offsets(self.masters)
        self.islands = read_islands(arguments.islands)
        self.island_cells = find_island_cells(self.layout)
        self.spares = [line.strip() for line in open(arguments.spares)
                       if line.strip() and not line.startswith("#")]
        self.used_cells = set()
        self.moves = []
        self.new_nets = []
        self.lines = []

    def place(self, instance, pin=None):
        component = self.layout["components"].get(escape(instance))
        if component is None:
            raise PlanError(f"{instance} is not in the layout")
        if pin is None:
            box = component[4]
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        return pin_place(component, self.masters, self.offsets, pin)

    def driver_place(self, net):
        name, pin = self.layout_netlist.driver[net]
        return self.place(name, pin)

    def net_of(self, instance, pin):
        for entry in self.layout_netlist.instances[instance][1].items():
            if entry[0] == pin:
                return entry[1]
        return None

    def spare(self, island, role):
        name = f"spare_{island}_{role}"
        if name in self.used_cells:
            raise PlanError(f"{name} is taken twice")
        if name not in self.layout["components"]:
            raise PlanError(f"no spare {name}")
        self.used_cells.add(name)
        return name

    def move(self, instance, pin, net):
        old = self.net_of(instance, pin)
        if old is None:
            raise PlanError(f"{instance}/{pin} is on no net")
        self.moves.append((instance, pin, old, net))

    def new_net(self, name, driver, pin):
        self.new_nets.append((name, driver, pin))
        return name

    # The new register and its input
    def new_register(self):
        layout_names = set(self.layout_netlist.instances)
        added = [name for name in self.synthesis.instances
                 if name not in layout_names and not self.synthesis.combinational(name)
                 and not name.startswith("clockgate$")]
        if len(added) != 1:
            raise PlanError(f"synthesis adds {len(added)} registers: {added[:5]}")
        register = added[0]
        cell, connections = self.synthesis.instances[register]
        if "RESET_B" not in connections or connections.get("SET_B"):
            raise PlanError(f"{register} ({cell}) is not a flop with a reset to 0")
        gate = clock_gate_of(self.synthesis, register)
        if gate not in self.layout_netlist.instances:
            raise PlanError(f"clock gate {gate} of {register} is not in the layout")

        # D in the layout, proved over the registers that it reads
        synthesis_cones = Cones(self.synthesis)
        source = connections["D"]
        leaves = sorted(synthesis_cones.leaves(source))
        if len(leaves) > EXHAUSTIVE_LIMIT:
            raise PlanError(f"D of {register} reads {len(leaves)} registers")
        owners = []
        for leaf in leaves:
            name, pin = self.synthesis.driver[leaf]
            if name == "port" or name not in self.layout_netlist.instances:
                raise PlanError(f"D of {register} reads {leaf}, which the layout lacks")
            owners.append((name, pin))
        layout_leaves = [self.net_of(name, pin) for name, pin in owners]
        words, mask = truth_patterns(len(leaves))
        target = synthesis_cones.evaluate(source, dict(zip(leaves, words)), mask, {})
        cover = or_cover(self.cones, layout_leaves, lambda _, __: target)
        if cover is None:
            raise PlanError(f"no OR of three layout nets computes D of {register}")
        self.register = register
        self.register_cover = cover
        self.gate = gate
        return register

    # Spare flop on a free leaf of the gate
    def choose_flop(self):
        _, leaves = gated_clock_leaves(self.layout, self.masters, 8)
        gate_nets = self.gate_leaves(leaves)
        origin = self.driver_place(self.register_cover[0][0])
        choices = []
        for island, row in self.islands.items():
            net = row["clock_net"]
            if net not in gate_nets or not leaves[net]["free"]:
                continue
            for role in ("sdf0", "sdf1"):
                name = f"spare_{island}_{role}"
                if name in self.spares:
                    choices.append((manhattan(origin, self.place(name, "D")), island, role, net))
        if not choices:
            raise PlanError(f"no island has a free leaf of {self.gate}")
        distance, island, role, leaf = min(choices)
        self.flop = self.spare(island, role)
        self.flop_island = island
        self.clock_leaf = unescape(leaf)
        terms = " | ".join(net if positive else f"~{net}" for net, positive in self.register_cover)
        self.lines.append(f"register {self.register} on {self.flop} (island {island}, {distance:.1f} um from "
                          f"the first term's driver), D = {terms}, CLK on {leaf} of {self.gate}")

    def gate_leaves(self, leaves):
        """Leaf nets below the gate's GCLK, through clock buffers."""
        nets = set()
        start = escape(self.net_of(self.gate, "GCLK"))
        queue, seen = [start], {start}
        while queue:
            net = queue.pop()
            if net in leaves:
                nets.add(net)
            for instance, pin, direction in self.layout["nets"].get(net, []):
                if instance == "PIN" or direction != "INPUT":
                    continue
                for next_net in self.layout["outputs"].get(instance, []):
                    if next_net not in seen and self.layout["components"][instance][0].startswith("sg13g2_buf"):
                        seen.add(next_net)
                        queue.append(next_net)
        if not nets:
            raise PlanError(f"no clock leaf below {self.gate}")
        return nets

    # Selects of the read path
    def selects(self):
        state = [register_output(self.layout_netlist, f"u_cfg_regs.state_q[{bit}]")[1] for bit in range(STATE_BITS)]
        address = [register_output(self.layout_netlist, f"u_cfg_regs.word_addr_q[{bit}]")[1]
                   for bit in range(ADDRESS_BITS)]
        # The decodes are shared with the access kind, which they ignore
        access = register_output(self.layout_netlist, "u_cfg_regs.access_read_q")[1]
        variables = state + address + [access]

        def state_is(words, mask):
            return decode([words[net] for net in state], READ_EXECUTE, mask)

        def address_is(value):
            return lambda words, mask: decode([words[net] for net in address], value, mask)

        def read_of(value):
            return lambda words, mask: state_is(words, mask) & address_is(value)(words, mask)

        wanted = {"read_execute": (state_is, False), "status_word": (address_is(STATUS_WORD), True),
                  "id_read": (read_of(ID_WORD), False)}
        self.select = {}
        for label, (function, positive) in wanted.items():
            found = [net for net, sign in equal_nets(self.cones, variables, function) if sign == positive]
            if not found:
                raise PlanError(f"no layout net gives {'' if positive else 'the complement of '}{label}")
            self.select[label] = found[0]
            self.lines.append(f"select {label}{'' if positive else ' (complement)'}: {found[0]}, of {len(found)}")

    # Gates at the read path
    def read_path(self):
        self.read_flops = {bit: flop_behind_port(self.layout_netlist, f"axi_rdata[{bit}]") for bit in READ_BITS}
        places = [self.place(name, "D") for name in self.read_flops.values()]
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        needed = ("nand0", "nand1", "inv0", "inv1", "oai", "mux", "tiehi1")
        choices = []
        for island in self.island_cells:
            if island == self.flop_island or not all(role in self.island_cells[island] for role in needed):
                continue
            choices.append((manhattan(centre, self.place(f"spare_{island}_nand0")), island))
        distance, island = min(choices)
        self.gate_island = island
        self.lines.append(f"read path gates on island {island}, {distance:.1f} um from the read registers' centre")

    # The long connection
    def buffers(self):
        start = self.place(self.flop, "Q")
        target = self.place(f"spare_{self.gate_island}_nand0", "B")
        chain = [self.flop_island]
        here = self.place(f"spare_{self.flop_island}_buf", "X")
        while manhattan(here, target) > BUFFER_SPAN:
            choices = []
            for island in self.island_cells:
                if island in chain or island == self.gate_island or "buf" not in self.island_cells[island]:
                    continue
                place = self.place(f"spare_{island}_buf", "A")
                step = manhattan(here, place)
                if step <= BUFFER_SPAN and manhattan(place, target) < manhattan(here, target) - step / 2:
                    choices.append((manhattan(place, target), island, place))
            if not choices:
                raise PlanError(f"no island buffer within {BUFFER_SPAN} um of {here}")
            _, island, place = min(choices)
            chain.append(island)
            here = self.place(f"spare_{island}_buf", "X")
        self.buffer_islands = chain
        self.lines.append(f"RESULTS from {start[0]:.1f}, {start[1]:.1f} to {target[0]:.1f}, {target[1]:.1f} um "
                          f"({manhattan(start, target):.1f} um) through the buffers of islands "
                          + ", ".join(str(island) for island in chain))

    # Scan chain
    def scan_link(self):
        rows = []
        with open(self.arguments.chains) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise PlanError(f"{self.arguments.chains}:{number}: cannot read '{line.rstrip()}'")
                rows.append((int(fields[0]), int(fields[1]), fields[2], unescape(fields[3])))
        self.chain_rows = rows
        origin = self.place(self.flop, "SCD")
        choices = []
        for chain, position, clock, name in rows:
            if position == 0 or self.net_of(name, "CLK") != self.clock_leaf:
                continue
            choices.append((manhattan(origin, self.place(name, "SCD")), chain, position, clock, name))
        if not choices:
            raise PlanError(f"no chain link ends on {self.clock_leaf}")
        distance, chain, position, clock, name = min(choices)
        self.scan_after = (chain, position, clock, name)
        self.lines.append(f"scan: {self.flop} goes into chain {chain} ahead of position {position} ({name}), "
                          f"{distance:.1f} um away")

    # Edits
    def edits(self):
        flop = self.flop
        tie_high = self.spare(self.gate_island, "tiehi1")
        results = self.new_net(f"{PREFIX}_results", flop, "Q")
        self.register_input = self.build_or(self.flop_island, self.register_cover, f"{PREFIX}_busy")
        self.move(flop, "D", self.register_input)
        self.move(flop, "CLK", self.clock_leaf)
        chain, position, clock, follower = self.scan_after
        self.move(flop, "SCD", self.net_of(follower, "SCD"))
        self.moves.append((follower, "SCD", self.net_of(follower, "SCD"), results))

        # Buffers of drive 4 along the way
        net = results
        for index, island in enumerate(self.buffer_islands):
            buffer = self.spare(island, "buf")
            self.move(buffer, "A", net)
            net = self.new_net(f"{PREFIX}_results_{index + 1}", buffer, "X")
        far = net

        island = self.gate_island
        flops = self.read_flops
        # STATUS[3]: D = D_old | (status word & RESULTS & read execute)
        nand, inverter, oai = self.spare(island, "nand0"), self.spare(island, "inv0"), self.spare(island, "oai")
        status_result = self.new_net(f"{PREFIX}_status_results_n", nand, "Y")
        self.move(nand, "A", self.select["status_word"])
        self.move(nand, "B", far)
        old = self.net_of(flops[3], "D")
        old_inverted = self.new_net(f"{PREFIX}_status_hold_n", inverter, "Y")
        self.move(inverter, "A", old)
        loaded = self.new_net(f"{PREFIX}_status_d", oai, "Y")
        self.move(oai, "A1", status_result)
        self.move(oai, "A2", self.select["read_execute"])
        self.move(oai, "B1", old_inverted)
        self.moves.append((flops[3], "D", old, loaded))

        # ID[8]: D = D_old & ~id_read
        nand, inverter = self.spare(island, "nand1"), self.spare(island, "inv1")
        old = self.net_of(flops[8], "D")
        cleared_n = self.new_net(f"{PREFIX}_id8_n", nand, "Y")
        self.move(nand, "A", old)
        self.move(nand, "B", self.select["id_read"])
        cleared = self.new_net(f"{PREFIX}_id8_d", inverter, "Y")
        self.move(inverter, "A", cleared_n)
        self.moves.append((flops[8], "D", old, cleared))

        # ID[9]: D = id_read ? 1 : D_old
        mux = self.spare(island, "mux")
        old = self.net_of(flops[9], "D")
        high = self.new_net(f"{PREFIX}_tiehi", tie_high, "L_HI")
        self.move(mux, "A0", high)
        self.move(mux, "A1", old)
        self.move(mux, "S", self.select["id_read"])
        set_net = self.new_net(f"{PREFIX}_id9_d", mux, "X")
        self.moves.append((flops[9], "D", old, set_net))

    def build_or(self, island, cover, name):
        """OR of the cover's terms from the island's gates: a NAND of the
        inverted terms, with a NOR of two plain terms under a third."""
        def gate(kind):
            for index in (0, 1):
                role = f"{kind}{index}"
                if f"spare_{island}_{role}" not in self.used_cells:
                    return self.spare(island, role)
            raise PlanError(f"island {island} has no {kind} left")

        def inverted(net, positive, label):
            if not positive:
                return net
            inverter = gate("inv")
            out = self.new_net(f"{name}_{label}_n", inverter, "Y")
            self.move(inverter, "A", net)
            return out

        if len(cover) == 1:
            net, positive = cover[0]
            return net if positive else inverted(net, True, "term")
        if len(cover) == 2:
            nand = gate("nand")
            out = self.new_net(name, nand, "Y")
            self.move(nand, "A", inverted(*cover[0], "a"))
            self.move(nand, "B", inverted(*cover[1], "b"))
            return out
        ordered = sorted(cover, key=lambda term: term[1])
        first, rest = ordered[0], ordered[1:]
        nor = gate("nor")
        low = self.new_net(f"{name}_nor_n", nor, "Y")
        for pin, (net, positive) in zip(("A", "B"), rest):
            self.move(nor, pin, net if positive else inverted(net, False, pin))
        if not all(positive for _, positive in rest):
            raise PlanError(f"{name}: a NOR term is inverted, which this plan does not build")
        nand = gate("nand")
        out = self.new_net(name, nand, "Y")
        self.move(nand, "A", inverted(*first, "a"))
        self.move(nand, "B", low)
        return out

    # Check against revision 2's synthesis on random register values
    def simulate(self):
        layout, synthesis = self.layout_netlist, self.synthesis
        full = (1 << (PATTERNS * len(BIASES))) - 1
        values = dict(layout.values)
        results = 0
        for index in range(len(BIASES)):
            results |= leaf_value(f"{self.register}/Q", BIASES[index], index) << (index * PATTERNS)
        select = {label: values[net] for label, net in self.select.items()}
        busy = 0
        for net, positive in self.register_cover:
            busy |= values[net] if positive else ~values[net] & full
        old = {bit: values[self.net_of(flop, "D")] for bit, flop in self.read_flops.items()}
        patched = {
            3: old[3] | (select["status_word"] & results & ~select["read_execute"] & full),
            8: old[8] & select["id_read"],
            9: old[9] | (~select["id_read"] & full),
        }
        wrong = []
        for point, net in synthesis.endpoints().items():
            name, pin = point
            if name == "port":
                if base_pin(pin) == "scan_out":
                    continue
                expected = values.get(layout_port(layout, pin))
                got = synthesis.values[net]
            else:
                got = synthesis.stored(name, pin, net)
                if name == self.register:
                    expected = busy if pin == "D" else None
                    if expected is None:
                        continue
                elif name not in layout.instances:
                    wrong.append(f"{name}/{pin} is not in the layout")
                    continue
                else:
                    bit = next((bit for bit, flop in self.read_flops.items() if flop == name), None)
                    if bit is not None and pin == "D":
                        expected = patched[bit]
                    else:
                        layout_net = self.net_of(name, pin)
                        if layout_net is None:
                            continue
                        expected = layout.stored(name, pin, layout_net)
            if got != expected:
                wrong.append(f"{name}/{pin}")
        if wrong:
            raise PlanError(f"{len(wrong)} inputs differ from revision 2's synthesis: {wrong[:8]}")
        self.lines.append(f"simulation against revision 2's synthesis: {len(synthesis.endpoints())} inputs agree "
                          f"on {PATTERNS * len(BIASES)} random patterns")

    def write(self):
        arguments = self.arguments
        with open(arguments.tcl, "w") as out:
            out.write("# Generated by scripts/version2_plan.py from release 1.7's layout and revision 2's "
                      "synthesis; do not edit\n")
            for name, driver, pin in self.new_nets:
                out.write(f"version2_net {{{name}}} {{{driver}}} {pin}\n")
            for instance, pin, old, new in self.moves:
                out.write(f"version2_move {{{instance}}} {pin} {{{old}}} {{{new}}}\n")

        chain, position, clock, follower = self.scan_after
        with open(arguments.chains_out, "w") as out:
            out.write("# chain\tposition\tclock\tinstance\n")
            out.write(f"# Generated by scripts/version2_plan.py: release 1.7's chains with {self.flop} "
                      f"ahead of {follower}\n")
            for number, index, domain, name in self.chain_rows:
                if number == chain and index == position:
                    out.write(f"{chain}\t{position}\t{clock}\t{escape(self.flop)}\n")
                if number == chain and index >= position:
                    index += 1
                out.write(f"{number}\t{index}\t{domain}\t{escape(name)}\n")

        with open(arguments.spares_out, "w") as out:
            out.write(f"# Spare flops outside the scan chains after revision 2, "
                      f"written by scripts/version2_plan.py ({self.flop} is in use)\n")
            for name in self.spares:
                if name != self.flop:
                    out.write(name + "\n")

        touched = sorted({net for _, _, old, new in self.moves for net in (old, new)})
        with open(arguments.report, "w") as out:
            out.write("\n".join(self.lines) + "\n")
            out.write(f"spare cells used: {len(self.used_cells)}\n")
            for name in sorted(self.used_cells):
                out.write(f"  {name} {self.layout['components'][name][0]}\n")
            out.write(f"nets changed: {len(touched)}\n")
            for net in touched:
                out.write(f"  {net}\n")
        print(f"{len(self.used_cells)} spare cells, {len(self.moves)} pin moves, {len(touched)} nets changed; "
              f"edits in {arguments.tcl}")


def register_base(name):
    return name.split("$", 1)[0]


def renamed_synthesis(path, layout, report):
    """A copy of the synthesized netlist whose registers carry the layout's
    names. Synthesis names a flop after its register and the kind of flop
    that it inferred (open_q$_DFF_PN0_ or open_q$_DFFE_PN0P_), and the kind
    can differ between two runs, while the simulation draws a register's
    random values by its name."""
    layout_names = {}
    for name in layout.instances:
        if "$_" in name and not layout.combinational(name):
            layout_names[register_base(name)] = name
    text = open(path).read()
    renamed = 0
    for escaped in set(re.findall(r"\\(\S+\$_\w+)\s", text)):
        target = layout_names.get(register_base(escaped))
        if target is not None and target != escaped:
            text = text.replace(f"\\{escaped} ", f"\\{target} ")
            renamed += 1
    copy = report + ".synthesis.v"
    with open(copy, "w") as out:
        out.write(text)
    return copy


def layout_port(netlist, port):
    return port if netlist.ports.get(port) else None


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="release 1.7's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.7's final DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synthesis", required=True, help="revision 2's synthesized netlist")
    parser.add_argument("--islands", required=True)
    parser.add_argument("--spares", required=True, help="release 1.7's spare flop list")
    parser.add_argument("--chains", required=True, help="release 1.7's scan chains")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--spares-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        plan = Plan(arguments)
        plan.new_register()
        plan.choose_flop()
        plan.selects()
        plan.read_path()
        plan.buffers()
        plan.scan_link()
        plan.edits()
        plan.simulate()
        plan.write()
    except (PlanError, InputError) as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
