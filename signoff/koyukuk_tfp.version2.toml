# Revision 2 of the 117.5 MHz grade: STATUS[3] RESULTS and ID version 2,
# made in the metal and via layers of release 1.7's layout on its spare
# cells (scripts/version2_plan.py, flow/version2.tcl). The RTL and the bench
# are the copies patched with eco/*.patch and eco/version2/*.patch, and the
# copy's synthesis is the netlist that equivalence and the gate-level runs
# compare with.
design = "build/flow/version2/design.json"

[files]
synth = "build/flow/version2/synth/koyukuk_tfp.v"
def = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/version2/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/version2/6_final.gds"

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
# The spare flop that holds RESULTS is now clocked from a leaf of the result
# unit's clock gate, so the tree gains it as a sink
except = ["spare_63_sdf0"]
reason = "revision 2 takes spare flop spare_63_sdf0 into use as the RESULTS register on a leaf of the result unit's gated clock; every cell, fill included, stays where release 1.7 put it, and only the changed nets are routed"

# The metal stage with RESULTS on another net of the result unit, and with
# the register's clock left on its tie cell; each reruns the stage from the
# plan in a copy of the project (make flow-version2-again). The copy holds
# variant spares' database, and the final DEF for the run without a fault.
[[fault]]
patch = "tests/faults/version2_results_from_valid.patch"
build = "make flow-version2-again"
fails = "rtl"
needs = ["build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.odb",
         "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/version2/6_final.def"]

[[fault]]
patch = "tests/faults/version2_results_clock_tied.patch"
build = "make flow-version2-again"
fails = "rtl"
needs = ["build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.odb",
         "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/version2/6_final.def"]
