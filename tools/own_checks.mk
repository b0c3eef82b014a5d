# Own checks that sign-off does not make: scan shift, known outputs from X,
# idle and load power, gated flops and utilization
# Included from the top makefile after tools/sim.mk and flow/flow.mk. The
# inputs default to the placed design; give the routed netlist, DEF and
# SPEF on the command line once the flow reaches them.

OWN_DIR = $(abspath $(BUILD))/own
OWN_THREADS ?= 4
OWN_NETLIST ?= $(CHECK_DIR)/placed.v
OWN_DEF ?= $(PLACED_DEF)
OWN_CHAINS ?= $(ORFS_RESULTS)/scan_chains.tsv
OWN_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
OWN_KNOWN_NETLIST ?= $(OWN_SYNTH_NETLIST)
OWN_SPEF ?=
OWN_SPARES ?=
# The bench that the netlist runs wrap: a revision's patched copy where the
# release has one
OWN_BENCH ?= tb/koyukuk_tfp_tb.sv
OWN_UTILIZATION_ARGS ?=

# Gate-level simulation in four states, from X, without cell delays
own_simulate = poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(OWN_THREADS) \
	--cache $(OWN_DIR)/poppy-cache $(abspath $(SIM_MODELS))

# Power reports through the router's OpenROAD commands
OWN_POWER_TOOL = $(PNR_EXE) -no_init -exit

own_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(own_srams),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
own_srams = $(SRAM_MACROS)
own_typical_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(own_srams),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: own-checks own-scan own-known own-power own-gated own-utilization own-tests

own-checks: own-scan own-known own-power own-gated own-utilization

own-scan:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) $(if $(OWN_SPARES),--spares $(OWN_SPARES)) --out $(OWN_DIR)/scan \
		--simulate "$(call own_simulate,scan_shift_tb)"

# Known outputs from X: the bench's runs on a netlist, watched by tb/known_outputs_tb.sv.
# A run passes with exit status 0, KNOWN PASS and BENCH PASS.
OWN_KNOWN_RUNS ?= workload core_reset cfg_reset

own-known:
	@test -f $(OWN_KNOWN_NETLIST) || (echo "FAIL missing netlist $(OWN_KNOWN_NETLIST)"; exit 1)
	@mkdir -p $(OWN_DIR)/known
	@failed=0; for run in $(OWN_KNOWN_RUNS); do \
		log=$(OWN_DIR)/known/$$run.log; start=$$(date +%s); \
		$(call own_simulate,known_outputs_tb) $(abspath $(OWN_KNOWN_NETLIST)) $(OWN_BENCH) \
			tb/known_outputs_tb.sv +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		grep -h '^NOTE known\|^KNOWN ERROR' $$log | sed "s/^/$$run: /"; \
		if [ $$status -eq 0 ] && grep -q '^KNOWN PASS' $$log && grep -q '^BENCH PASS' $$log; then \
			echo "PASS $$run: outputs known ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "FAIL $$run: exit $$status, $$(grep -m1 '^KNOWN ERROR\|^KNOWN FAIL\|^BENCH FAIL' $$log || tail -n 1 $$log)"; failed=1; \
		fi; \
	done; exit $$failed

own-power:
	python3 scripts/power_ratio.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
		--out $(OWN_DIR)/power --simulate "$(call own_simulate,workload_activity_tb)" \
		--power "$(OWN_POWER_TOOL)" --lefs "$(own_lefs)" --liberty "$(own_typical_liberty)" \
		--rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --sdc $(FUNC_SDC) --bench $(OWN_BENCH)

own-gated:
	python3 scripts/gated_share.py --netlist $(OWN_NETLIST) --lefs $(own_lefs)

own-utilization:
	python3 scripts/utilization.py --def $(OWN_DEF) --lefs $(own_lefs) $(OWN_UTILIZATION_ARGS)

# Each check on faulty copies of its inputs, through the targets above
own-tests:
	python3 tests/own/test_own_checks.py --make "$(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))" \
		--netlist $(OWN_NETLIST) --synth-netlist $(OWN_SYNTH_NETLIST) --def $(OWN_DEF) --chains $(OWN_CHAINS) \
		--out $(OWN_DIR)/tests $(if $(findstring --minimum,$(OWN_UTILIZATION_ARGS)),--minimum-case) \
		$(if $(OWN_SPARES),--spares $(OWN_SPARES))
