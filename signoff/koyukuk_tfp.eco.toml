# Release 1.2: the functional ECO (eco/, flow/eco.tcl) on the routed layout
# of the base flow. The RTL, its synthesis and the bench's design come from
# the patched copy that the flow makes.
design = "build/flow/eco/design.json"

[files]
synth = "build/flow/eco/synth/koyukuk_tfp.v"
def = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/eco/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/eco/6_final.gds"

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# Gates of the old count logic that nothing reads after the ECO, removed
except = [
    # the strip count pulse of channels 0 and 1 (the word leaving the input
    # stage) and its gate into the status unit's pulse register
    "_041286_", "_041287_", "_041309_", "_041310_",
    # the pulse register inputs of channels 2 and 3
    "_041324_", "_041350_",
    # the status unit's clock-gate enable, an OR of every count pulse
    "_073290_", "_073293_", "_073294_", "_073295_", "_073296_", "_073297_", "_073298_", "_073299_",
]
reason = "release 1.2 changes two counter pulses (eco/counts_at_port.patch) on release 1.1's routed layout; macros, pins, grid, clock tree and every other cell stay where they were"
