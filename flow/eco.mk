# Functional ECO of release 1.2 on the routed database of the base flow
# Included from flow/flow.mk. The base flow builds release 1.1's layout
# from the frozen RTL; the ECO patches a copy of that RTL with eco/*.patch,
# synthesizes the copy, takes the changed logic into the routed database
# (flow/eco.tcl) and finishes the patched layout as the flow variant eco.

ECO_BUILD = $(FLOW_BUILD)/eco
ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCE = $(ECO_BUILD)/source
ECO_RTL_STAMP = $(ECO_SOURCE)/patched
ECO_FILE_LIST = $(ECO_BUILD)/rtl_files.f
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/koyukuk_tfp.v
ECO_EDITS = $(ECO_BUILD)/edits.tcl
ECO_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/koyukuk_tfp/eco
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
# Hold at the moved inputs is mended with the cell that the flow uses at
# the cfg_clk root, with at most ECO_HOLD_CELLS of them in front of each
# input (the ECO and its hold test)
ECO_DELAY_CELL = sg13g2_dlygate4sd3_1
ECO_HOLD_CELLS = 4
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: eco-rtl flow-eco-synth flow-eco flow-eco-picture

# Patched copy of the RTL, with a file list and a design description of
# its own for the sign-off
$(ECO_RTL_STAMP): $(RTL_FILES) $(ECO_PATCHES)
	$(call patched_rtl,$(ECO_SOURCE),$(ECO_PATCHES))
	touch $@

$(ECO_DESIGN) $(ECO_FILE_LIST) &: $(FLOW_ROOT)/design.json $(ECO_RTL_STAMP)
	python3 $(FLOW_ROOT)/scripts/eco_design.py $(FLOW_ROOT)/design.json $(ECO_SOURCE) $(ECO_DESIGN) $(ECO_FILE_LIST)

eco-rtl: $(ECO_DESIGN)

flow-eco-synth: $(ECO_SYNTH_NETLIST)

# Netlist edits: the inputs whose cone changed and the new gates. They are
# worked out against the routed layout's own netlist, because repair can
# leave a gate of synthesis's name computing the inverse of its old output.
$(ECO_EDITS): $(ECO_SYNTH_NETLIST) $(FINAL_DEF) $(FLOW_ROOT)/scripts/eco_cones.py
	python3 $(FLOW_ROOT)/scripts/eco_cones.py --base $(ORFS_RESULTS)/6_final.v --new $(ECO_SYNTH_NETLIST) \
		--liberty $(ECO_LIBERTY) --tcl $@.new --report $(ECO_BUILD)/cones.txt
	mv $@.new $@

# The ECO on the routed database, then the flow's final stage and GDS
$(ECO_RESULTS)/5_route.odb: $(ECO_EDITS) $(FINAL_DEF) $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_hold.tcl \
		$(FLOW_ROOT)/flow/eco.mk
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_START=5_4_eco_start \
		ECO_EDITS=$(ECO_EDITS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_HOLD_CELLS=$(ECO_HOLD_CELLS) \
		> $(ECO_BUILD)/eco.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	grep "^ECO:" $(ECO_BUILD)/eco.log
	test -f $@

$(ECO_FINAL_DEF): $(ECO_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(ECO_ORFS) do-finish

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(ECO_ORFS) do-gds

flow-eco: $(ECO_FINAL_GDS)

# Hold mending on register inputs of the placed design, against made-up
# margins (flow/checks/eco_hold_test.tcl). The second target passes only
# when the test fails with no delay cell allowed.
ECO_HOLD_TEST_DIR = $(FLOW_BUILD)/eco_hold_test
ECO_HOLD_TEST = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/checks/eco_hold_test.tcl \
	ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_HOLD_EXTRA=0.25

.PHONY: flow-eco-hold-test flow-eco-hold-test-fails
flow-eco-hold-test: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(ECO_HOLD_TEST_DIR)
	$(ECO_HOLD_TEST) RUN_LOG_NAME_STEM=eco_hold_test ECO_HOLD_CELLS=$(ECO_HOLD_CELLS) > $(ECO_HOLD_TEST_DIR)/test.log 2>&1 \
		|| (tail -30 $(ECO_HOLD_TEST_DIR)/test.log; exit 1)
	grep "^hold test:" $(ECO_HOLD_TEST_DIR)/test.log

flow-eco-hold-test-fails: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(ECO_HOLD_TEST_DIR)
	if $(ECO_HOLD_TEST) RUN_LOG_NAME_STEM=eco_hold_test_fails ECO_HOLD_CELLS=0 \
		> $(ECO_HOLD_TEST_DIR)/fails.log 2>&1; then \
		grep "^hold test:" $(ECO_HOLD_TEST_DIR)/fails.log; echo "the test passed with no delay cell allowed"; exit 1; \
	fi
	grep "^hold test:" $(ECO_HOLD_TEST_DIR)/fails.log || (tail -30 $(ECO_HOLD_TEST_DIR)/fails.log; exit 1)
	grep -q "^hold test: FAIL, 3 of 3 inputs missed" $(ECO_HOLD_TEST_DIR)/fails.log

# Pictures: the whole release layout, and a close-up of the ECO's gates
flow-eco-picture: $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(ECO_BUILD)/routed.png \
		openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(ECO_BUILD)/picture.log 2>&1 || (tail -20 $(ECO_BUILD)/picture.log; exit 1)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(ECO_BUILD)/eco_cells.png \
		IMAGE_SELECT='eco_*' IMAGE_RESOLUTION=1.5 IMAGE_MARGIN=15 \
		openroad -gui -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(ECO_BUILD)/picture_eco.log 2>&1 || (tail -20 $(ECO_BUILD)/picture_eco.log; exit 1)
