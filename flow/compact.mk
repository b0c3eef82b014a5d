# The compact derivative (koyukuk_tfp_compact)
# Release 1.2's RTL (the frozen RTL with eco/*.patch) with the control
# repair of release 1.9 (flow/repair.mk) and the 117.5 MHz
# grade's constraints, laid out from synthesis in a smaller outline of its
# own (flow/config_compact.mk). The derivative runs this same makefile in a
# build folder of its own with GRADE=compact; any target runs for it as
# compact-TARGET, for example compact-flow-gds or compact-signoff.

COMPACT_BUILD = $(BUILD)/compact
COMPACT_SOURCE = $(COMPACT_BUILD)/source
COMPACT_PATCHES = $(sort $(wildcard eco/*.patch)) $(REPAIR_PATCHES)
COMPACT_DESIGN = $(COMPACT_BUILD)/design.json
COMPACT_FILE_LIST = $(COMPACT_BUILD)/rtl_files.f

.PHONY: compact-rtl signoff-compact

# Patched copy of the RTL and the bench, rewritten only when a source or
# patch changes
$(COMPACT_SOURCE)/patched: $(RTL_FILES) $(COMPACT_PATCHES) tb/koyukuk_tfp_tb.sv
	$(call patched_rtl,$(COMPACT_SOURCE),$(COMPACT_PATCHES),,tb)
	touch $@

$(COMPACT_DESIGN): design.json $(COMPACT_SOURCE)/patched scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(COMPACT_SOURCE) $@ $(COMPACT_FILE_LIST) $(REPAIR_DESIGN_ARGS)

compact-rtl: $(COMPACT_DESIGN)

compact-%: compact-rtl
	$(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) GRADE=compact SDC_GRADE= DESIGN_JSON=$(COMPACT_DESIGN) \
		SIGNOFF_NAME=koyukuk_tfp_compact BENCH_RTL= RELEASE_LAYOUT=flow-gds RELEASE_VARIANT=base \
		VIEWS_CELL=koyukuk_tfp_compact OWN_UTILIZATION_ARGS="--target 60 --minimum 59.8" $*

# The derivative's sign-off, as make signoff for the 117.5 MHz grade
signoff-compact: compact-signoff
