#!/usr/bin/env python3
"""Inputs and job file of an eqcheck run: the placed netlist against the RTL.

    eqcheck_job.py [--threads N] [--budget SECONDS] WORK_DIR NETLIST LIBERTY..

WORK_DIR/in already holds ref.v and ref.v.boxes (gatesyn ref with
--remove-port scan_out) and the hints folder of synthesis (write_hints, which
holds the stages too).
"""
import argparse
import re
import sys
from pathlib import Path

# Keys that let something off, each with the reason it stands in this job.
# A key that the hints ask for and that is not listed here stops the script,
# so that no new exception slips into the check unread.
REASONS = {
    "mode: replace":
        "synthesis drops register bits that nothing reads, so the netlist has "
        "fewer states than the RTL; the claim is that every run of the netlist "
        "is a run of the RTL",
    "coarse_cells: true":
        "the reference is gatesyn's print of the RTL in Yosys word cells",
    "control_rule: off":
        "clk and cfg_clk both clock registers; glitches and crossings are "
        "sign-off's crossing and timing checks, not this one's",
    "constants: {scan_en: 0}":
        "the scan flops and the test enables of the clock gates are added "
        "after synthesis; with scan_en low every flop takes its D input and "
        "every clock gate its functional enable, which is the mission mode",
    "clock_gates: as_enables":
        "synthesis turns register enables into sg13g2_slgcp_1 gates; the "
        "gate is compared as the enable of its flops, and its latch is left "
        "to the clock-gating checks of timing",
}


def hint_keys(hints):
    """Keys that the hints of synthesis say the job needs."""
    keys = []
    for line in (hints / "hints.lec").read_text().splitlines():
        found = re.match(r"#\s*the job needs\s+(.+)$", line)
        if found:
            keys.append(found.group(1).strip())
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("work")
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    work = Path(options.work)

    # Netlist without scan_out
    # The RTL ties scan_out low and the layout drives it from the chains, so
    # the port is left out of both designs.
    netlist = Path(options.netlist).read_text()
    netlist, ports = re.subn(r"\n\s*scan_out,", "", netlist, count=1)
    netlist, declarations = re.subn(r"\boutput \[7:0\] scan_out;", "wire [7:0] scan_out;", netlist, count=1)
    if ports != 1 or declarations != 1:
        sys.exit("scan_out not found in the netlist's port list and declarations")
    (work / "in" / "net.v").write_text(netlist)

    # Keys that let something off
    keys = ["mode: replace", "coarse_cells: true", "control_rule: off", "constants: {scan_en: 0}"]
    keys += [key for key in hint_keys(work / "in" / "hints") if key not in keys]
    for key in keys:
        if key not in REASONS:
            sys.exit(f"the job would need '{key}', which has no written reason here")

    # Job
    # No reset is named. Under mode replace every power-up state of the
    # netlist then has to act as some state of the RTL, which also covers the
    # two reset synchronizers. Registers stay free rather than paired, because
    # synthesis removes bits that nothing reads and adds the latches of its
    # clock gates, and a one-to-one pairing refuses both. Names still match
    # the registers that both designs share.
    libraries = ", ".join(f"'{library}'" for library in options.libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'koyukuk_tfp'",
        "verilog_design2_top: 'koyukuk_tfp'",
        f"liberty_files: [{libraries}]",
        "golden_x: free",
        "clock: ['clk', 'cfg_clk']",
        *keys,
        "hints: ['in/hints']",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
