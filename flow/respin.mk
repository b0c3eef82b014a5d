# The 117.5 MHz grade laid out anew (koyukuk_tfp-respin, release 1.9)
# Revision 2's RTL (the frozen RTL with eco/*.patch and eco/version2/*.patch)
# with the control repair (repair/*.patch), synthesized and laid out by the
# base flow in the grade's own outline and power grid, with every pin where
# the base layout has it (the 130 MHz grade's pin table), and with spare-cell
# islands added by the spare stage of release 1.7 (flow/spares.mk) on its
# routed layout. The respin runs this same makefile in a build folder of its
# own, with the sign-off's variant respin; any target runs for it as
# respin-TARGET, for example respin-flow-spares or respin-signoff.

RESPIN_BUILD = $(BUILD)/respin
RESPIN_SOURCE = $(RESPIN_BUILD)/source
RESPIN_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/version2/*.patch)) $(REPAIR_PATCHES)
RESPIN_DESIGN = $(RESPIN_BUILD)/design.json
RESPIN_FILE_LIST = $(RESPIN_BUILD)/rtl_files.f

.PHONY: respin-rtl signoff-respin

# Patched copy of the RTL and the bench, rewritten only when a source or
# patch changes
$(RESPIN_SOURCE)/patched: $(RTL_FILES) $(RESPIN_PATCHES) tb/koyukuk_tfp_tb.sv
	$(call patched_rtl,$(RESPIN_SOURCE),$(RESPIN_PATCHES),,tb)
	touch $@

$(RESPIN_DESIGN): design.json $(RESPIN_SOURCE)/patched scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(RESPIN_SOURCE) $@ $(RESPIN_FILE_LIST) \
		--data eco/version2/cases $(REPAIR_DESIGN_ARGS)

respin-rtl: $(RESPIN_DESIGN)

# The spare stage starts from the respin's own routed layout and synthesis
# (quoted, so that its own run of the makefile expands them)
respin-%: respin-rtl grade130-pins
	$(MAKE) --no-print-directory BUILD=$(RESPIN_BUILD) RESPIN=1 DESIGN_JSON=$(RESPIN_DESIGN) \
		GRADE_PIN_TABLE=$(abspath $(GRADE130_PINS)) \
		SIGNOFF_NAME=koyukuk_tfp-respin SIGNOFF_DEFINES="-D variant=respin" EARLY_DEFINES="-D variant=respin" \
		BENCH_RTL= RELEASE_LAYOUT=flow-spares RELEASE_VARIANT=spares \
		'SPARES_START_RESULTS=$$(ORFS_RESULTS)' 'SPARES_START_DEF=$$(FINAL_DEF)' \
		'SPARES_START_SYNTH=$$(SYNTH_NETLIST)' SPARES_TABLE=$(abspath doc/spare_islands_respin.rst) \
		RELEASE_BENCH=$(abspath $(RESPIN_SOURCE))/tb/koyukuk_tfp_tb.sv $*

# The grade's sign-off, and the drop-in check against release 1.8's views
signoff-respin:
	@status=0; \
	$(MAKE) --no-print-directory respin-signoff || status=1; \
	$(MAKE) --no-print-directory dropin-check-respin dropin-check-respin-test || status=1; \
	exit $$status

.PHONY: dropin-check-respin dropin-check-respin-test
dropin-check-respin: views respin-views
	python3 scripts/check_dropin.py --reference $(BUILD)/views/koyukuk_tfp.lef \
		--lef $(RESPIN_BUILD)/views/koyukuk_tfp.lef

dropin-check-respin-test: views
	bash tests/views/test_check_dropin.sh $(BUILD)/views/koyukuk_tfp.lef $(RESPIN_BUILD)/dropin_test
