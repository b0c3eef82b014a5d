#!/usr/bin/env python3
"""Inputs and job file of an eqcheck run: the laid-out netlist against the RTL.

    eqcheck_job.py WORK_DIR NETLIST LIBERTY..

WORK_DIR/in already holds ref.v and ref.v.boxes (gatesyn ref with
--remove-port scan_out) and the stages and hints of synthesis. The netlist is
copied there without its scan_out port, which the RTL ties low and the layout
drives from the chains. scan_en is held at 0, so that every scan flop takes
its functional input and every clock gate its functional enable. Both
resets are held low for eight ticks first: the synchronizers pass the
reset on a clock edge, and cfg_clk ticks at half the rate of clk.
"""
import re
import sys
from pathlib import Path


def main():
    work = Path(sys.argv[1])
    netlist = Path(sys.argv[2]).read_text()
    libraries = sys.argv[3:]

    netlist, ports = re.subn(r"\n\s*scan_out,", "", netlist, count=1)
    netlist, declarations = re.subn(r"\boutput \[7:0\] scan_out;", "wire [7:0] scan_out;", netlist, count=1)
    if ports != 1 or declarations != 1:
        sys.exit("scan_out not found in the netlist's port list and declarations")
    (work / "in" / "net.v").write_text(netlist)

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'koyukuk_tfp'
verilog_design2_top: 'koyukuk_tfp'
liberty_files: [{", ".join(f"'{library}'" for library in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
reset: {{rst_n: 0, cfg_rst_n: 0}}
reset_cycles: 8
hints: ['in/stages', 'in/hints']
budget_wall_s: 3600
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
