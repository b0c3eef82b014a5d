# Testbench simulation: Poppy (four-state) and Verilator (as the sign-off bench check builds it)

SIM_DIR ?= build/sim
PERIOD_NS ?= 8.51
SIM_THREADS ?= 4

sram_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := \
	$(sram_models)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(sram_models)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach sram,$(SRAM_MACROS),$(sram_models)/$(sram).v) \
	$(cell_models)/sg13g2_udp.v \
	$(cell_models)/sg13g2_stdcell.v
SIM_RTL = $(shell cat rtl/file_list.txt)
BENCH_TOP := koyukuk_tfp_tb
BENCH_FILES := tb/koyukuk_tfp_tb.sv

# Runs, as in the bench entry of design.json
BENCH_RUNS := workload stalls tags core_reset cfg_reset counters refit stop order random random2 registers
bench_args_random := +test=random +seed=1
bench_args_random2 := +test=random +case=random2 +seed=2
bench_args = $(or $(bench_args_$(1)),+test=$(1)) +period_ns=$(PERIOD_NS)

# pass when the log has BENCH PASS and no failure or simulator error; Poppy
# prints a failed assertion as ERROR: and runs on
define bench_verdict
	@if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|^ERROR:' $(1); then \
		echo "$(2): pass"; \
	else \
		echo "$(2): FAIL: $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal\|^ERROR:' $(1) || tail -n 1 $(1))"; exit 1; \
	fi
endef

.PHONY: cases model-test sim vsim

cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Poppy

sim: $(addprefix sim-,$(BENCH_RUNS))

sim-%:
	@mkdir -p $(SIM_DIR)/poppy
	-poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) \
		--cache $(SIM_DIR)/poppy/cache $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) \
		$(call bench_args,$*) > $(SIM_DIR)/poppy/$*.log 2>&1
	$(call bench_verdict,$(SIM_DIR)/poppy/$*.log,$*)

# Verilator

VERILATOR_BENCH := $(SIM_DIR)/verilator/obj/bench

$(VERILATOR_BENCH): $(SIM_RTL) $(BENCH_FILES) rtl/file_list.txt
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-DFUNCTIONAL --x-initial unique --x-assign unique -j $(SIM_THREADS) \
		--top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator/obj -o bench \
		$(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1

vsim: $(addprefix vsim-,$(BENCH_RUNS))

vsim-%: $(VERILATOR_BENCH)
	-$(VERILATOR_BENCH) $(call bench_args,$*) > $(SIM_DIR)/verilator/$*.log 2>&1
	$(call bench_verdict,$(SIM_DIR)/verilator/$*.log,$*)

# Poppy runs with the modules of MONITOR_FILES bound into the testbench, on
# the RTL of MONITOR_RTL, each judged as the bench runs are, so that a failed
# assertion stops it too. The check that reads the logs judges them again.

MONITOR_DIR ?= $(SIM_DIR)/monitor
MONITOR_RTL ?= $(SIM_RTL)
MONITOR_FILES ?=

monitor-%:
	@mkdir -p $(MONITOR_DIR)
	-poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) \
		--cache $(MONITOR_DIR)/cache $(SIM_MODELS) $(MONITOR_RTL) $(BENCH_FILES) $(MONITOR_FILES) \
		$(call bench_args,$*) > $(MONITOR_DIR)/$*.log 2>&1
	$(call bench_verdict,$(MONITOR_DIR)/$*.log,$*)

# Poppy run of a small testbench of its own (UNIT_TOP, UNIT_FILES, with
# UNIT_ARGS), one log

UNIT_LOG ?= $(SIM_DIR)/unit/$(UNIT_TOP).log

unit-sim:
	@mkdir -p $(dir $(UNIT_LOG))
	-poppy sim --top $(UNIT_TOP) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(SIM_THREADS) \
		--cache $(dir $(UNIT_LOG))cache $(SIM_MODELS) $(UNIT_FILES) $(UNIT_ARGS) > $(UNIT_LOG) 2>&1
