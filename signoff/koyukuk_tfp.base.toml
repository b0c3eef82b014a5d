# The layout that the flow builds from the frozen RTL (release 1.1)
design = "design.json"

[files]
synth = "build/flow/synth/koyukuk_tfp.v"
def = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.gds"
