# The 117.5 MHz grade laid out anew from revision 2's RTL with the control
# repair (release 1.9). The RTL and the bench are the copies patched with
# eco/*.patch, eco/version2/*.patch and the repair (flow/respin.mk), and
# the base flow lays it out in its own build folder.
design = "build/respin/design.json"

[files]
synth = "build/respin/flow/synth/koyukuk_tfp.v"
def = "build/respin/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.def"
gds = "build/respin/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/6_final.gds"
