# Bench runs of the control repair on every configuration

REPAIR_TESTS = stop_cut reset_settings
REPAIR_CONFIGS = respin grade130 compact banked
REPAIR_TESTS_DIR = $(BUILD)/repair_tests

# Copy, file list, patches, added sources, SRAM macros and clk period of each
# configuration
repair_source_respin = $(RESPIN_SOURCE)
repair_list_respin = $(RESPIN_FILE_LIST)
repair_patches_respin = $(RESPIN_PATCHES)
repair_files_respin =
repair_srams_respin = $(SRAM_MACROS)
repair_period_respin = 8.51

repair_source_grade130 = $(GRADE130_SOURCE)
repair_list_grade130 = $(GRADE130_FILE_LIST)
repair_patches_grade130 = $(GRADE130_PATCHES)
repair_files_grade130 =
repair_srams_grade130 = $(SRAM_MACROS)
repair_period_grade130 = $(GRADE130_PERIOD_NS)

repair_source_compact = $(COMPACT_SOURCE)
repair_list_compact = $(COMPACT_FILE_LIST)
repair_patches_compact = $(COMPACT_PATCHES)
repair_files_compact =
repair_srams_compact = $(SRAM_MACROS)
repair_period_compact = 8.51

repair_source_banked = $(BANKED_SOURCE)
repair_list_banked = $(BANKED_FILE_LIST)
repair_patches_banked = $(BANKED_PATCHES)
repair_files_banked = $(BANKED_FILES)
repair_srams_banked = $(BANKED_SRAMS)
repair_period_banked = $(GRADE130_PERIOD_NS)

# The copies without the control repair, with the file list of the repaired
# copy pointed at them
REPAIR_UNREPAIRED = $(REPAIR_TESTS_DIR)/unrepaired

define unrepaired_copy
$(REPAIR_UNREPAIRED)/$(1)/source/patched: $(RTL_FILES) $(repair_patches_$(1)) $(repair_files_$(1)) tb/koyukuk_tfp_tb.sv
	$$(call patched_rtl,$(REPAIR_UNREPAIRED)/$(1)/source,$(filter-out repair/control.patch,$(repair_patches_$(1))),$(repair_files_$(1)),tb)
	touch $$@

$(REPAIR_UNREPAIRED)/$(1)/rtl_files.f: $(REPAIR_UNREPAIRED)/$(1)/source/patched $(1)-rtl
	sed 's|^$(abspath $(repair_source_$(1)))/|$(abspath $(REPAIR_UNREPAIRED)/$(1)/source)/|' $(repair_list_$(1)) > $$@
endef

$(foreach config,$(REPAIR_CONFIGS),$(eval $(call unrepaired_copy,$(config))))

# $(call repair_run,CONFIG,SOURCE,FILE_LIST,FOLDER): both runs on one copy
# through monitor-%, each judged by the target's repair_judge from the
# simulator's log (RUN.log) and the rule's output (RUN.verdict) in FOLDER
define repair_run
mkdir -p $(4); \
for run in $(REPAIR_TESTS); do \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -s monitor-$$run MONITOR_DIR=$(4) MONITOR_RTL="$$(tr '\n' ' ' < $(3))" \
		BENCH_FILES=$(2)/tb/koyukuk_tfp_tb.sv SRAM_MACROS="$(repair_srams_$(1))" \
		PERIOD_NS=$(repair_period_$(1)) > $(4)/$$run.verdict 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	cycles=$$(sed -n 's/.* checked in \([0-9]*\) cycles.*/\1/p' $(4)/$$run.log); \
	$(repair_judge) \
done;
endef

.PHONY: repair-tests repair-tests-fail

# Both runs on each configuration's repaired copy, each passing on its verdict
repair-tests: $(addsuffix -rtl,$(REPAIR_CONFIGS))
	@rm -rf $(REPAIR_TESTS_DIR)/repaired
	@passed=0; failed=0; \
	$(foreach config,$(REPAIR_CONFIGS),$(call repair_run,$(config),$(repair_source_$(config)),$(repair_list_$(config)),$(REPAIR_TESTS_DIR)/repaired/$(config))) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

repair-tests: repair_judge = \
	if grep -q '^BENCH PASS' $(4)/$$run.log && grep -q "^$$run: pass" $(4)/$$run.verdict; then \
		echo "PASS $(1) $$run ($$cycles cycles, $$seconds s)"; passed=$$((passed + 1)); \
	else \
		echo "FAIL $(1) $$run: $$(grep -m1 "^$$run: " $(4)/$$run.verdict || tail -n 1 $(4)/$$run.verdict)"; \
		failed=$$((failed + 1)); \
	fi;

# Both runs on the copies without the control repair, each passing only when
# the bench itself fails it, not the simulator or the build
repair-tests-fail: $(foreach config,$(REPAIR_CONFIGS),$(REPAIR_UNREPAIRED)/$(config)/rtl_files.f)
	@rm -rf $(foreach config,$(REPAIR_CONFIGS),$(REPAIR_UNREPAIRED)/$(config)/runs)
	@passed=0; failed=0; \
	$(foreach config,$(REPAIR_CONFIGS),$(call repair_run,$(config),$(REPAIR_UNREPAIRED)/$(config)/source,$(REPAIR_UNREPAIRED)/$(config)/rtl_files.f,$(REPAIR_UNREPAIRED)/$(config)/runs)) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

repair-tests-fail: repair_judge = \
	if grep -q '^BENCH FAIL' $(4)/$$run.log && ! grep -q '^BENCH PASS' $(4)/$$run.log; then \
		echo "PASS $(1) $$run fails without the repair: $$(grep -m1 '^BENCH FAIL' $(4)/$$run.log | cut -c 12-)"; \
		passed=$$((passed + 1)); \
	else \
		echo "FAIL $(1) $$run is not failed by the bench without the repair: $$(grep -m1 "^$$run: " $(4)/$$run.verdict || tail -n 1 $(4)/$$run.verdict)"; \
		failed=$$((failed + 1)); \
	fi;
