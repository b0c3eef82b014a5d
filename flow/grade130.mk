# The 130 MHz grade
# Its RTL is release 1.2's (the frozen RTL with eco/*.patch) with the
# grade's own patches (grade130/*.patch) and the control repair of release
# 1.9 (flow/repair.mk) on top. The grade runs this same
# makefile in a build folder of its own with GRADE=130, which takes the
# grade's constraints (constraints/koyukuk_tfp_130_*.sdc), layout settings
# (flow/config_130.mk) and sign-off configuration. Any target of the
# makefile runs for the grade as grade130-TARGET, for example
# grade130-flow-gds or grade130-signoff.

GRADE130_BUILD = $(BUILD)/grade130
GRADE130_SOURCE = $(GRADE130_BUILD)/source
GRADE130_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade130/*.patch)) $(REPAIR_PATCHES)
GRADE130_DESIGN = $(GRADE130_BUILD)/design.json
GRADE130_FILE_LIST = $(GRADE130_BUILD)/rtl_files.f
GRADE130_PERIOD_NS = 7.69

.PHONY: grade130-rtl grade130-pins signoff-130

# Patched copy of the RTL and the bench, rewritten only when a source or
# patch changes
$(GRADE130_SOURCE)/patched: $(RTL_FILES) $(GRADE130_PATCHES) tb/koyukuk_tfp_tb.sv
	$(call patched_rtl,$(GRADE130_SOURCE),$(GRADE130_PATCHES),,tb)
	touch $@

$(GRADE130_DESIGN): design.json $(GRADE130_SOURCE)/patched scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(GRADE130_SOURCE) $@ $(GRADE130_FILE_LIST) \
		--clock clk=$(GRADE130_PERIOD_NS) --clock cfg_clk=15.38 --sdc constraints/koyukuk_tfp_130_func.sdc \
		$(REPAIR_DESIGN_ARGS)

grade130-rtl: $(GRADE130_DESIGN)

# Signal pins of the 117.5 MHz grade, from its placed design, which fixes
# them at the floorplan as every later stage and its ECO keep them
GRADE130_PINS = $(GRADE130_BUILD)/pins_117.tcl
$(GRADE130_PINS): $(PLACED_DEF) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $(PLACED_DEF) --tcl $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

grade130-pins: $(GRADE130_PINS)

# The pin script on the grade's floorplan before its pins are placed, with
# the table and with faulty copies of it (tests/flow/test_pins_130.sh)
GRADE130_FLOORPLAN = $(GRADE130_BUILD)/flow/orfs/results/ihp-sg13g2/koyukuk_tfp/base/2_1_floorplan.odb

.PHONY: grade130-pins-test
grade130-pins-test: grade130-flow-place
	bash tests/flow/test_pins_130.sh $(PNR_EXE) $(GRADE130_FLOORPLAN) $(GRADE130_PINS) $(GRADE130_BUILD)/pins_test

grade130-%: grade130-rtl grade130-pins
	$(MAKE) --no-print-directory BUILD=$(GRADE130_BUILD) GRADE=130 DESIGN_JSON=$(GRADE130_DESIGN) \
		PERIOD_NS=$(GRADE130_PERIOD_NS) SIGNOFF_NAME=koyukuk_tfp_130 BENCH_RTL= \
		RELEASE_LAYOUT=flow-gds RELEASE_VARIANT=base GRADE_PIN_TABLE=$(abspath $(GRADE130_PINS)) $*

# The grade's sign-off, as make signoff for the 117.5 MHz grade, and the
# drop-in check
signoff-130:
	@status=0; \
	$(MAKE) --no-print-directory grade130-signoff || status=1; \
	$(MAKE) --no-print-directory dropin-check-130 dropin-check-130-test || status=1; \
	exit $$status

# Drop-in check: the grade's abstract LEF against the 117.5 MHz grade's, and
# the check on faulty copies of that LEF (scripts/check_dropin.py)
.PHONY: dropin-check-130 dropin-check-130-test
dropin-check-130: views grade130-views
	python3 scripts/check_dropin.py --reference $(BUILD)/views/koyukuk_tfp.lef \
		--lef $(GRADE130_BUILD)/views/koyukuk_tfp.lef

dropin-check-130-test: views
	bash tests/views/test_check_dropin.sh $(BUILD)/views/koyukuk_tfp.lef $(GRADE130_BUILD)/dropin_test
