# Team tools behind the flow's make variables

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

PNR_EXE ?= $(shell command -v laypnr)
SYNTHESIS_EXE ?= $(shell command -v gatesyn)
EQUIVALENCE_EXE ?= $(shell command -v eqcheck)

# Synthesis of a file list into a folder: $(call synthesize,FOLDER,FILE_LIST)
define synthesize
	rm -rf $(1) && mkdir -p $(1)
	NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(FLOW_SDC) $(2) \
		> $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E "FLOW-04[026]|PROOF-001" $(1)/synth.log || true
endef

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) $(FLOW_SDC_FILES) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILE_LIST))

# The patched RTL of the ECO, with the same script and settings
ifdef ECO_SYNTH_NETLIST
$(ECO_SYNTH_NETLIST): $(ECO_FILE_LIST) $(ECO_RTL_STAMP) $(FLOW_SDC_FILES) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_FILE_LIST))
endif

# Revision 2's RTL copy, likewise
ifdef VERSION2_SYNTH_NETLIST
$(VERSION2_SYNTH_NETLIST): $(VERSION2_FILE_LIST) $(VERSION2_RTL_STAMP) $(FLOW_SDC_FILES) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(VERSION2_SYNTH_DIR),$(VERSION2_FILE_LIST))
endif

# Equivalence of the placed, scan-stitched netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIVALENCE_DIR = $(shell realpath -m $(FLOW_BUILD))/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 900
EQUIVALENCE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAM_MACROS),\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

flow-equivalence: $(PLACED_DEF) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS_EXE) ref --top koyukuk_tfp --names slang $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v $$(cat $(RTL_FILE_LIST)) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/
	python3 $(TOOLS_DIR)/eqcheck_job.py --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S) \
		$(EQUIVALENCE_DIR) $(CHECK_DIR)/placed.v $(EQUIVALENCE_LIBS)
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml
