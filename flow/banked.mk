# The banked 130 MHz grade (koyukuk_tfp_130_banked)
# The 130 MHz grade's RTL (release 1.2's RTL with grade130/*.patch and the
# control repair) with its three 512x64 tables each built from two 256x64
# banks (banked/sram_512x64_banked.sv, banked/*.patch), laid out as a drop-in for
# the two grades (flow/config_banked.mk). It runs this same makefile in a
# build folder of its own with GRADE=banked and the 130 MHz grade's
# constraints; any target runs for it as banked-TARGET, for example
# banked-flow-gds or banked-signoff.

BANKED_BUILD = $(BUILD)/banked
BANKED_SOURCE = $(BANKED_BUILD)/source
BANKED_PATCHES = $(GRADE130_PATCHES) $(sort $(wildcard banked/*.patch))
BANKED_FILES = $(sort $(wildcard banked/*.sv))
BANKED_DESIGN = $(BANKED_BUILD)/design.json
BANKED_FILE_LIST = $(BANKED_BUILD)/rtl_files.f
BANKED_SRAMS = $(SRAM_MACROS) RM_IHPSG13_1P_256x64_c2_bm_bist
BANKED_FLOW_SCRIPTS = $(addprefix $(abspath flow)/,global_place_post_130.tcl pins_130.tcl macros_banked.tcl \
	pdn_banked.tcl)

.PHONY: banked-rtl banked-straps signoff-banked

# Patched copy of the RTL, rewritten only when a source or patch changes
$(BANKED_SOURCE)/patched: $(RTL_FILES) $(BANKED_PATCHES) $(BANKED_FILES) tb/koyukuk_tfp_tb.sv
	$(call patched_rtl,$(BANKED_SOURCE),$(BANKED_PATCHES),$(BANKED_FILES),tb)
	touch $@

# $(call banked_design,SOURCE,DESIGN_JSON,FILE_LIST): the design description
# of a banked copy of the RTL
define banked_design
	python3 scripts/eco_design.py design.json $(1) $(2) $(3) \
		--clock clk=$(GRADE130_PERIOD_NS) --clock cfg_clk=15.38 --sdc constraints/koyukuk_tfp_130_func.sdc \
		$(foreach file,$(BANKED_FILES),--add rtl/$(notdir $(file))) --macro RM_IHPSG13_1P_256x64_c2_bm_bist \
		$(REPAIR_DESIGN_ARGS)
endef

$(BANKED_DESIGN): design.json $(BANKED_SOURCE)/patched scripts/eco_design.py
	$(call banked_design,$(BANKED_SOURCE),$@,$(BANKED_FILE_LIST))

banked-rtl: $(BANKED_DESIGN)

# Each table's bank 0 or bank 1 enabled in every cycle
# (tests/faults/bank_enable/*.patch, applied to a copy of the grade's
# patched RTL): the sign-off's bench check, which runs the twelve runs of the
# design description and no extra bench, has to pass on the grade's RTL and
# fail on each faulty copy.
BANK_ENABLE_DIR = $(BANKED_BUILD)/enable_faults
BANK_ENABLE_FAULTS = $(sort $(wildcard tests/faults/bank_enable/*.patch))

.PHONY: banked-enable-faults
banked-enable-faults: banked-rtl
	@test -n "$(BANK_ENABLE_FAULTS)" || (echo "FAIL no fault patches in tests/faults/bank_enable"; exit 1)
	@rm -rf $(BANK_ENABLE_DIR) && mkdir -p $(BANK_ENABLE_DIR)
	@passed=0; failed=0; \
	if signoff run signoff/koyukuk_tfp_130_banked.toml --only design,bench --out $(BANK_ENABLE_DIR)/clean/signoff \
			> $(BANK_ENABLE_DIR)/clean.log 2>&1; then \
		echo "PASS the grade's RTL passes the bench: $$(grep -m1 '^PASS  bench' $(BANK_ENABLE_DIR)/clean.log)"; \
		passed=$$((passed + 1)); \
	else \
		echo "FAIL the grade's RTL fails: $$(grep -m2 '^FAIL' $(BANK_ENABLE_DIR)/clean.log | tr '\n' ' ')"; \
		failed=$$((failed + 1)); \
	fi; \
	for patch in $(BANK_ENABLE_FAULTS); do \
		name=$$(basename $$patch .patch); dir=$(BANK_ENABLE_DIR)/$$name; log=$(BANK_ENABLE_DIR)/$$name.log; \
		mkdir -p $$dir && cp -r $(BANKED_SOURCE) $$dir/source; \
		if ! { patch -p1 --no-backup-if-mismatch -d $$dir/source < $$patch && \
			$(call banked_design,$$dir/source,$$dir/design.json,$$dir/rtl_files.f); } > $$log 2>&1; then \
			echo "FAIL $$name: faulty copy not made: $$(tail -n 1 $$log)"; failed=$$((failed + 1)); continue; \
		fi; \
		signoff run signoff/koyukuk_tfp_130_banked.toml -D rtl_design=$$dir/design.json --only design,bench \
			--out $$dir/signoff >> $$log 2>&1; \
		if grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log; then \
			echo "PASS $$name is caught: $$(grep -m1 '^FAIL  bench' $$log)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$name: $$(grep -m2 '^[A-Z]*  \(design\|bench\)' $$log | tr '\n' ' ')"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The banked table against the 512x64 wrapper, cycle by cycle, on random
# traffic with three seeds (tests/banked/table_tb.sv)
BANKED_TABLE_DIR = $(BANKED_BUILD)/table_test
BANKED_TABLE_FILES = $(BANKED_SOURCE)/rtl/sram_512x64.sv $(BANKED_SOURCE)/rtl/sram_512x64_banked.sv tests/banked/table_tb.sv

.PHONY: banked-table-test
banked-table-test: banked-rtl
	@status=0; for seed in 1 2 3; do \
		log=$(BANKED_TABLE_DIR)/seed$$seed.log; \
		$(MAKE) --no-print-directory unit-sim UNIT_TOP=banked_table_tb UNIT_FILES="$(BANKED_TABLE_FILES)" \
			UNIT_ARGS=+seed=$$seed UNIT_LOG=$$log SRAM_MACROS="$(BANKED_SRAMS)" > /dev/null; \
		if grep -q '^TABLE PASS' $$log && ! grep -q '^TABLE FAIL\|%Error\|%Fatal' $$log; then \
			echo "PASS seed $$seed: $$(grep -m1 '^TABLE PASS' $$log)"; \
		else \
			echo "FAIL seed $$seed: $$(grep -m1 '^TABLE FAIL\|^TABLE ERROR\|%Error\|%Fatal' $$log || tail -n 1 $$log)"; status=1; \
		fi; \
	done; exit $$status

# Bank coverage: the twelve bench runs and bank_reset on the grade's RTL,
# with a monitor bound into the testbench. Every bank of the three tables
# must be written and read (scripts/bank_counts.py).
BANK_COVERAGE_DIR = $(BANKED_BUILD)/bank_coverage
BANK_COVERAGE_RUNS = $(BENCH_RUNS) bank_reset

.PHONY: banked-bank-coverage banked-bank-coverage-test
banked-bank-coverage: banked-rtl
	rm -f $(BANK_COVERAGE_DIR)/*.log
	$(MAKE) --no-print-directory $(addprefix monitor-,$(BANK_COVERAGE_RUNS)) MONITOR_DIR=$(BANK_COVERAGE_DIR) \
		MONITOR_RTL="$(shell cat $(BANKED_FILE_LIST))" MONITOR_FILES=tests/banked/bank_monitor.sv \
		SRAM_MACROS="$(BANKED_SRAMS)" PERIOD_NS=$(GRADE130_PERIOD_NS)
	python3 scripts/bank_counts.py $(foreach run,$(BANK_COVERAGE_RUNS),$(BANK_COVERAGE_DIR)/$(run).log)

banked-bank-coverage-test: banked-bank-coverage
	bash tests/banked/test_bank_counts.sh $(BANK_COVERAGE_DIR) $(BANKED_BUILD)/bank_coverage_test

# The mutant count as a release run takes it, on the twelve runs of the
# design description alone: the sign-off's mutant check on a copy of the
# grade's configuration without its extra bench (scripts/locked_runs_config.py).
# make banked-mutants counts bank_reset as well.
BANKED_LOCKED_CONFIG = $(BANKED_BUILD)/koyukuk_tfp_130_banked.locked_runs.toml

$(BANKED_LOCKED_CONFIG): signoff/koyukuk_tfp_130_banked.toml scripts/locked_runs_config.py
	python3 scripts/locked_runs_config.py $< $@

.PHONY: banked-mutants-locked
banked-mutants-locked: banked-rtl $(BANKED_LOCKED_CONFIG)
	signoff run $(BANKED_LOCKED_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(BANKED_BUILD)/signoff/mutants_locked

# TopMetal1 supply straps of the 117.5 MHz grade, from its placed design
# as the pin table (flow/grade130.mk), which the grade's power grid repeats
# (pdn_banked.tcl)
BANKED_STRAPS = $(BANKED_BUILD)/straps_117.tcl
$(BANKED_STRAPS): $(PLACED_DEF) scripts/strap_table.py
	@mkdir -p $(@D)
	python3 scripts/strap_table.py --def $(PLACED_DEF) --tcl $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

banked-straps: $(BANKED_STRAPS)

banked-%: banked-rtl grade130-pins banked-straps
	$(MAKE) --no-print-directory BUILD=$(BANKED_BUILD) GRADE=banked SDC_GRADE=130 DESIGN_JSON=$(BANKED_DESIGN) \
		PERIOD_NS=$(GRADE130_PERIOD_NS) SIGNOFF_NAME=koyukuk_tfp_130_banked \
		SIGNOFF_CONFIG=signoff/koyukuk_tfp_130_banked.toml SRAM_MACROS="$(BANKED_SRAMS)" GRADE_FLOW_SCRIPTS="$(BANKED_FLOW_SCRIPTS)" FLOW_MACRO_COUNT=11 VIEWS_NAME=koyukuk_tfp_130_banked \
		OWN_UTILIZATION_ARGS="--target 49.3 --minimum 49.3" BENCH_RTL= \
		RELEASE_LAYOUT=flow-gds RELEASE_VARIANT=base GRADE_PIN_TABLE=$(abspath $(GRADE130_PINS)) \
		GRADE_STRAP_TABLE=$(abspath $(BANKED_STRAPS)) $*

# The grade's sign-off, as make signoff for the 117.5 MHz grade, and the
# drop-in check against the 117.5 MHz grade's LEF
signoff-banked:
	@status=0; \
	$(MAKE) --no-print-directory banked-signoff || status=1; \
	$(MAKE) --no-print-directory dropin-check-banked dropin-check-banked-test || status=1; \
	exit $$status

.PHONY: dropin-check-banked dropin-check-banked-test
dropin-check-banked: views banked-views
	python3 scripts/check_dropin.py --reference $(BUILD)/views/koyukuk_tfp.lef \
		--lef $(BANKED_BUILD)/views/koyukuk_tfp_130_banked.lef

dropin-check-banked-test: views
	bash tests/views/test_check_dropin.sh $(BUILD)/views/koyukuk_tfp.lef $(BANKED_BUILD)/dropin_test
