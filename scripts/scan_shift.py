#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain.

    scan_shift.py --netlist placed.v --chains scan_chains.tsv --out DIR --simulate "COMMAND" [--spares FILE]

COMMAND compiles and runs a gate-level simulation: the kit's cell and SRAM
models and the top scan_shift_tb, to which this script appends the chain
map that it writes, the netlist, the bench and +seed. The run passes when
the bench prints SCAN PASS, the simulator exits with 0, and the netlist's
scan flops are exactly those of the chain file. Spare flops are the one
exception: those named in the --spares file (one instance a line, # for
comments) stay outside the chains, as long as each one's CLK is on a net
that a tie cell drives.

The bench compares the flops with its shadow only at the end of each shift
phase, where random data can leave two misplaced flops holding equal bits.
The probes module written here therefore compares every flop after each
shift edge as well, and at the end checks that the bits shifted into each
chain give every position a sequence of its own. A flop out of its place is
then found with any seed, and a seed whose data cannot tell two positions
apart fails the run.

Cells have no delay here. Behind a clock tree, a flop on a deeper branch
would see its neighbour's new Q on the same edge, so a routed netlist needs
a clock-to-Q delay in the models before this check means anything; that has
not been tried yet.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SRAM = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
SRAM_ENABLE = re.compile(r"[AB]_(BIST_)?MEN")
SCAN_FLOP_PINS = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
TIE = re.compile(r"^\s*sg13g2_tie(?:lo|hi)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.L_(?:LO|HI)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            problems.append(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            continue
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], unescape(fields[3])
        if position != len(chains[chain]):
            problems.append(f"{path}:{number}: chain {chain} position {position} out of order")
        if clocks.setdefault(chain, clock) != clock:
            problems.append(f"{path}:{number}: chain {chain} mixes {clocks[chain]} and {clock}")
        if clock not in ("clk", "cfg_clk"):
            problems.append(f"{path}:{number}: unknown clock {clock}")
        chains[chain].append(instance)
    if sorted(chains) != list(range(len(chains))) or not chains:
        problems.append(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return dict(chains), clocks, problems


def read_spares(path):
    spares = []
    problems = []
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return [], [f"spare list not read: {error}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            problems.append(f"{path}:{number}: expected one instance name, found {line.strip()!r}")
            continue
        spares.append(unescape(line.strip()))
    if not spares and not problems:
        problems.append(f"spare list {path} names no flop")
    repeated = len(spares) - len(set(spares))
    if repeated:
        problems.append(f"{repeated} flops appear twice in the spare list")
    return spares, problems


def check_spares(netlist_text, netlist_flops, chained, spares):
    """Problems with the listed spares, and how many of them are accepted"""
    spares = list(dict.fromkeys(spares))
    problems = []
    not_flops = [name for name in spares if name not in netlist_flops]
    in_chains = [name for name in spares if name in chained]
    if not_flops:
        problems.append(f"{len(not_flops)} listed spares are not scan flops of the netlist, first {not_flops[0]}")
    if in_chains:
        problems.append(f"{len(in_chains)} listed spares are in a chain, first {in_chains[0]}")

    tie_nets = {unescape(net) for _, net in TIE.findall(netlist_text)}
    listed = set(spares)
    clocks = {}
    for name, connections in SCAN_FLOP_PINS.findall(netlist_text):
        if unescape(name) in listed:
            clocks[unescape(name)] = dict(PIN.findall(connections)).get("CLK")
    candidates = [name for name in spares if name in netlist_flops and name not in chained]
    off_tie = [name for name in candidates if clocks.get(name) is None or unescape(clocks[name]) not in tie_nets]
    if off_tie:
        clock = clocks.get(off_tie[0])
        where = f"on {unescape(clock)}, a net that no tie cell drives" if clock else "unconnected"
        problems.append(f"{len(off_tie)} listed spares have CLK off a tie cell, first {off_tie[0]} with CLK {where}")
    return problems, len(candidates) - len(off_tie)


# Appended to module scan_chain_probes. The watch samples a quarter period
# after each shift edge, because the bench updates its shadow in the same
# time step as the edge and clears the flops in the time step of the last
# falling edge. It prints its differences under a report limit of its own
# and fails the bench once at the end, so the bench's own reports (scan_out,
# order checks) still appear.
SHIFT_WATCH = """
  // Every flop against the shadow after each shift edge
  localparam int MAX_SHIFTS = 2 * MAX_LENGTH + 64;
  int shifts [CHAINS];
  logic [MAX_SHIFTS-1:0] shifted_in [CHAINS];
  logic [MAX_LENGTH-1:0] reported [CHAINS];
  int edges = 0;
  longint unsigned watched = 0;
  int differ = 0;
  int reports = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
      shifted_in[chain] = '0;
      reported[chain] = '0;
    end
  end

  always @(posedge scan_shift_tb.clk or posedge scan_shift_tb.cfg_clk) begin
    if (scan_shift_tb.scan_mode === 1'b1 && scan_shift_tb.scan_en === 1'b1) begin
      #(scan_shift_tb.SHIFT_PERIOD_NS / 4.0);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [MAX_LENGTH-1:0] known;
        int filled;
        if (ON_CFG_CLK[chain] ? scan_shift_tb.cfg_clk : scan_shift_tb.clk) begin
          if (shifts[chain] < MAX_SHIFTS) shifted_in[chain][shifts[chain]] = scan_shift_tb.shadow[chain][0];
          shifts[chain]++;
        end
        filled = shifts[chain] < LENGTH[chain] ? shifts[chain] : LENGTH[chain];
        known = filled == MAX_LENGTH ? '1 : (MAX_LENGTH'(1) << filled) - 1;
        watched += filled;
        if ((state[chain] & known) !== (scan_shift_tb.shadow[chain] & known)) begin
          for (int position = 0; position < filled; position++) begin
            if (state[chain][position] !== scan_shift_tb.shadow[chain][position]) begin
              differ++;
              if (!reported[chain][position] && reports++ < scan_shift_tb.MAX_REPORTS) begin
                $display("SCAN ERROR chain %0d position %0d holds %b, expected %b (shift %0d)", chain, position,
                         state[chain][position], scan_shift_tb.shadow[chain][position], shifts[chain]);
              end
              reported[chain][position] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Position codes. After n shifts position p holds bit n-1-p of the data
  // shifted in, so with N shifts in all, positions p and p+d are told apart
  // for every p exactly when the first N-length+1 bits differ from those d
  // bits later.
  initial begin
    @(negedge scan_shift_tb.scan_en);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [MAX_SHIFTS-1:0] window;
      int alike;
      if (shifts[chain] > MAX_SHIFTS) begin
        scan_shift_tb.error($sformatf("chain %0d: %0d shifts, more than the %0d the watch keeps", chain,
                                      shifts[chain], MAX_SHIFTS));
        continue;
      end
      if (shifts[chain] < LENGTH[chain]) begin
        scan_shift_tb.error($sformatf("chain %0d: %0d shifts for %0d flops", chain, shifts[chain], LENGTH[chain]));
        continue;
      end
      window = (MAX_SHIFTS'(1) << (shifts[chain] - LENGTH[chain] + 1)) - 1;
      alike = 0;
      for (int distance = 1; distance < LENGTH[chain]; distance++) begin
        if (((shifted_in[chain] ^ (shifted_in[chain] >> distance)) & window) == '0) begin
          if (alike++ == 0) begin
            scan_shift_tb.error($sformatf("chain %0d: the shifted data cannot tell positions %0d and %0d apart",
                                          chain, LENGTH[chain] - 1 - distance, LENGTH[chain] - 1));
          end
        end
      end
      $display("NOTE shift codes chain %0d: %0d positions, %0d shifts, %s", chain, LENGTH[chain], shifts[chain],
               alike == 0 ? "every position with a code of its own"
                          : $sformatf("%0d distances between positions with equal codes", alike));
    end
    $display("NOTE shift watch: %0d shift edges, %0d flop values compared, %0d differ", edges, watched, differ);
    if (differ > 0) scan_shift_tb.error($sformatf("shift watch: %0d flop values differ from the shadow", differ));
  end
"""


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def sram_enables(netlist_text):
    """Memory-enable pins of every SRAM, as (instance, pin)"""
    enables = []
    for _, name, connections in SRAM.findall(netlist_text):
        for pin in re.findall(r"\.(\w+)\s*\(", connections):
            if SRAM_ENABLE.fullmatch(pin):
                enables.append((unescape(name), pin))
    return enables


def write_chain_map(path, chains, clocks, enables):
    count = len(chains)
    longest = max(len(members) for members in chains.values())
    with open(path, "w") as out:
        out.write("// Chain map for tb/scan_shift_tb.sv, written by scripts/scan_shift.py from the chain file\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        out.write("package scan_chain_map;\n")
        out.write(f"  localparam int CHAINS = {count};\n")
        out.write(f"  localparam int MAX_LENGTH = {longest};\n")
        lengths = ", ".join(str(len(chains[index])) for index in range(count))
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        on_cfg = ", ".join("1'b1" if clocks[index] == "cfg_clk" else "1'b0" for index in range(count))
        out.write(f"  localparam bit ON_CFG_CLK [CHAINS] = '{{{on_cfg}}};\n")
        out.write(f"  localparam int SRAM_ENABLES = {len(enables)};\n")
        out.write("endpackage\n\n")
        out.write("module scan_chain_probes;\n")
        out.write("  import scan_chain_map::*;\n")
        out.write("  wire [MAX_LENGTH-1:0] state [CHAINS];\n")
        for index in range(count):
            members = chains[index]
            bits = [f"scan_shift_tb.dut.{verilog_name(name)}.Q" for name in reversed(members)]
            if len(members) < longest:
                bits.insert(0, f"{longest - len(members)}'b0")
            out.write(f"  assign state[{index}] = {{\n    " + ",\n    ".join(bits) + "\n  };\n")
        pins = [f"scan_shift_tb.dut.{verilog_name(name)}.{pin}" for name, pin in reversed(enables)]
        out.write("  wire [SRAM_ENABLES-1:0] sram_enable = {\n    " + ",\n    ".join(pins) + "\n  };\n")
        out.write(SHIFT_WATCH)
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, without sources")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "scan_shift_tb.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--spares", help="spare flops that stay outside the chains, one a line")
    args = parser.parse_args()

    failures = []
    inputs = [args.netlist, args.chains, args.bench]
    if args.spares is not None:
        inputs.append(args.spares)
    for path in inputs:
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Chain file against the netlist's scan flops
    chains, clocks, problems = read_chains(args.chains)
    failures += problems
    netlist_text = open(args.netlist).read()
    netlist_flops = {unescape(name) for _, name in SCAN_FLOP.findall(netlist_text)}
    enables = sram_enables(netlist_text)
    if not enables:
        failures.append("no SRAM memory-enable pin found in the netlist")
    chained = [name for members in chains.values() for name in members]
    repeated = len(chained) - len(set(chained))
    if repeated:
        failures.append(f"{repeated} flops appear twice in the chain file")
    missing = sorted(set(chained) - netlist_flops)
    outside = sorted(netlist_flops - set(chained))
    if missing:
        failures.append(f"{len(missing)} chained flops are not in the netlist, first {missing[0]}")
    if args.spares is None and outside:
        failures.append(f"{len(outside)} scan flops of the netlist are in no chain, first {outside[0]}")
    print(f"netlist {args.netlist}: {len(netlist_flops)} scan flops, {len(enables)} SRAM enable pins; chain file: {len(chained)} flops in {len(chains)} chains")
    for index in sorted(chains):
        print(f"  chain {index}: {len(chains[index])} flops on {clocks[index]}")

    # Spare flops outside the chains
    if args.spares is not None:
        spares, problems = read_spares(args.spares)
        failures += problems
        problems, accepted = check_spares(netlist_text, netlist_flops, set(chained), spares)
        failures += problems
        listed = set(spares)
        unlisted = [name for name in outside if name not in listed]
        if unlisted:
            failures.append(f"{len(unlisted)} scan flops of the netlist are in no chain and not on the spare list, first {unlisted[0]}")
        print(f"spare list {args.spares}: {len(spares)} flops listed, {accepted} accepted outside the chains with CLK on a tie cell")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Simulation
    chain_map = os.path.join(args.out, "scan_chain_map.sv")
    write_chain_map(chain_map, chains, clocks, enables)
    command = shlex.split(args.simulate) + [chain_map, args.netlist, args.bench, f"+seed={args.seed}"]
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(os.path.join(args.out, "scan_shift.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.time() - start
    log = open(log_path, errors="replace").read()

    for line in log.splitlines():
        if line.startswith(("NOTE chain", "NOTE order", "NOTE shift")):
            print(line[5:])

    # The watch in the probes module reports once for each chain and once in all
    codes = re.findall(r"^NOTE shift codes chain (\d+):", log, re.M)
    if sorted(int(chain) for chain in codes) != sorted(chains):
        failures.append(f"shift watch reported codes for chains {' '.join(codes) or 'none'}, not for all {len(chains)}")
    if len(re.findall(r"^NOTE shift watch:", log, re.M)) != 1:
        failures.append(f"no summary of the shift watch in {log_path}")
    # Name the flops behind the chain and position of each error
    for line in log.splitlines():
        if not line.startswith("SCAN ERROR"):
            continue
        name = ""
        match = re.search(r"chain (\d+) position (\d+)", line)
        if match and int(match.group(1)) in chains and int(match.group(2)) < len(chains[int(match.group(1))]):
            name = f" [{chains[int(match.group(1))][int(match.group(2))]}]"
        match = re.search(r"SRAM enable (\d+)", line)
        if match and int(match.group(1)) < len(enables):
            name = " [{}/{}]".format(*enables[int(match.group(1))])
        failures.append(line[len("SCAN ERROR "):] + name)

    if status is None:
        failures.append(f"simulation timed out after {args.timeout} s")
    elif status != 0:
        failures.append(f"simulator exited with {status}, see {log_path}")
    if not re.search(r"^SCAN PASS$", log, re.M) or "SCAN FAIL" in log:
        verdict = re.search(r"^SCAN FAIL.*$", log, re.M)
        failures.append(verdict.group(0) if verdict else f"no verdict in {log_path}")

    print(f"simulation: {seconds:.0f} s, log {log_path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS scan shift through every chain, every flop in place after each shift, table words kept over the shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
