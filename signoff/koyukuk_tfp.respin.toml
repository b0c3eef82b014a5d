# The 117.5 MHz grade laid out anew from revision 2's RTL with the control
# repair (release 1.9). The RTL and the bench are the copies patched with
# eco/*.patch, eco/version2/*.patch and the repair (flow/respin.mk). The
# base flow lays it out in its own build folder, and the spare stage adds
# the spare-cell islands to the routed layout.
design = "build/respin/design.json"

[files]
synth = "build/respin/flow/synth/koyukuk_tfp.v"
def = "build/respin/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.def"
gds = "build/respin/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/spares/6_final.gds"

# The control repair's runs (repair/bench.patch on the copy's bench, cases in
# repair/cases). The design description's bench already holds the twelve
# runs that the sign-off allows there, so they count for the mutant and
# coverage checks here, and make repair-tests runs them for every
# configuration.
[[extra_bench]]
top = "koyukuk_tfp_tb"
files = ["build/respin/source/tb/koyukuk_tfp_tb.sv"]
plusargs = ["+test=stop_cut", "+test=reset_settings"]
