# The control repair of release 1.9, applied last to the RTL copy of every
# configuration laid out from that release on (repair/control.patch), and
# its bench runs: the bench patch (repair/bench.patch) goes onto the copy's
# bench, which the copy's design description names with the runs' cases
# (repair/cases)
REPAIR_PATCHES = repair/control.patch $(wildcard repair/bench.patch)
REPAIR_DESIGN_ARGS = --bench tb/koyukuk_tfp_tb.sv $(if $(wildcard repair/cases),--data repair/cases)
