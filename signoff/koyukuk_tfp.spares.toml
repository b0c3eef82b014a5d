# Release 1.7: spare-cell islands (scripts/spare_plan.py, flow/spares.tcl)
# on release 1.2's routed layout. The RTL, its synthesis and the bench's
# design are the ECO's.
design = "build/flow/eco/design.json"

[files]
synth = "build/flow/eco/synth/koyukuk_tfp.v"
def = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.gds"

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# The spare flops (two an island) count as added clock-tree sinks, though
# each one's CLK is on a tie cell (the own scan check holds that for every
# listed spare). The fill taken out under the islands needs no entry: the
# placement item leaves fill out, and the stage stops on any other cell.
except = ["spare_*_sdf0", "spare_*_sdf1"]
reason = "release 1.7 adds spare-cell islands to release 1.2's routed layout: island cells go on fill sites, only the tie nets, the island buffers' outputs and the reset and scan_en leaf nets that those buffers split are routed, and every other cell and wire stays where it was"
