# Spare-cell islands on release 1.2's routed layout (flow variant spares)
# Included from flow/flow.mk after flow/eco.mk. The islands are planned on
# the ECO's final DEF (scripts/spare_plan.py), added to its database by
# flow/spares.tcl and finished as the flow variant spares. The respin
# (flow/respin.mk) starts the stage from its own base layout instead, and
# keeps its own island table.
SPARES_START_RESULTS ?= $(ECO_RESULTS)
SPARES_START_DEF ?= $(ECO_FINAL_DEF)
SPARES_START_SYNTH ?= $(ECO_SYNTH_NETLIST)
SPARES_TABLE ?= $(FLOW_ROOT)/doc/spare_islands.rst

SPARES_BUILD = $(FLOW_BUILD)/spares
SPARES_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/koyukuk_tfp/spares
SPARES_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/spares
SPARES_EDITS = $(SPARES_BUILD)/edits.tcl
SPARES_ISLANDS = $(SPARES_BUILD)/islands.tsv
SPARES_FLOPS = $(SPARES_BUILD)/spare_flops.txt
SPARES_FILL = $(SPARES_BUILD)/removed_fill.txt
SPARES_FINAL_DEF = $(SPARES_RESULTS)/6_final.def
SPARES_FINAL_GDS = $(SPARES_RESULTS)/6_final.gds
SPARES_ORFS = $(ORFS) FLOW_VARIANT=spares
# A clock leaf counts as in an island's reach within 100 um of one of its
# pins, so that a tap keeps the leaf near the spans that the tree already
# has (median 70 um, nine in ten under 140 um)
SPARES_CLOCK_REACH = 100
SPARES_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

.PHONY: flow-spares flow-spares-plan flow-spares-picture

$(SPARES_EDITS) $(SPARES_ISLANDS) $(SPARES_FLOPS) $(SPARES_FILL) &: $(SPARES_START_DEF) $(FLOW_ROOT)/scripts/spare_plan.py $(FLOW_ROOT)/flow/spares.mk
	mkdir -p $(SPARES_BUILD)
	python3 $(FLOW_ROOT)/scripts/spare_plan.py --def $(SPARES_START_DEF) --lef $(SPARES_LEFS) \
		--tcl $(SPARES_EDITS).new --islands $(SPARES_ISLANDS) --flops $(SPARES_FLOPS) --fill $(SPARES_FILL) \
		--clock-reach $(SPARES_CLOCK_REACH) \
		> $(SPARES_BUILD)/plan.log 2>&1 || (tail -20 $(SPARES_BUILD)/plan.log; exit 1)
	tail -1 $(SPARES_BUILD)/plan.log
	mv $(SPARES_EDITS).new $(SPARES_EDITS)

flow-spares-plan: $(SPARES_EDITS)

# The stage on the ECO's final database: edits, routing of the new and
# split nets with the others held, the splice, and the filled result; then
# the flow's final stage and GDS
SPARES_ROUTE_NETS = $(SPARES_BUILD)/route_nets.txt
SPARES_RUN = $(SPARES_ORFS) run SPARE_START=5_4_spares_start SPARE_EDITS=$(SPARES_EDITS) \
	SPARE_ROUTE_NETS=$(SPARES_ROUTE_NETS)
SPARES_ROUTE = ROUTE_TAG=SPARES ROUTE_PATCHED_DEF=$(SPARES_RESULTS)/5_4_spares_patched.def \
	ROUTE_NETS=$(SPARES_ROUTE_NETS) ROUTE_DRC=$(SPARES_REPORTS)/spares_route_drc.rpt \
	ROUTE_ROUTED_DEF=$(SPARES_RESULTS)/5_4_spares_routed.def

$(SPARES_RESULTS)/5_route.odb: $(SPARES_EDITS) $(SPARES_START_DEF) $(FLOW_ROOT)/scripts/splice_routes.py \
		$(addprefix $(FLOW_ROOT)/flow/,spares.tcl spares_route.tcl spares_finish.tcl spares.mk)
	rm -rf $(SPARES_RESULTS) && mkdir -p $(SPARES_RESULTS)
	cp $(SPARES_START_RESULTS)/6_final.odb $(SPARES_RESULTS)/5_4_spares_start.odb
	cp $(SPARES_START_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_4_spares_start.sdc
	$(SPARES_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=5_4_spares \
		> $(SPARES_BUILD)/spares.log 2>&1 || (tail -30 $(SPARES_BUILD)/spares.log; exit 1)
	$(SPARES_RUN) $(SPARES_ROUTE) RUN_SCRIPT=$(FLOW_ROOT)/flow/spares_route.tcl RUN_LOG_NAME_STEM=5_4_spares_route \
		> $(SPARES_BUILD)/route.log 2>&1 || (tail -30 $(SPARES_BUILD)/route.log; exit 1)
	python3 $(FLOW_ROOT)/scripts/splice_routes.py --into $(SPARES_RESULTS)/5_4_spares_patched.def \
		--from $(SPARES_RESULTS)/5_4_spares_routed.def --nets $(SPARES_ROUTE_NETS) \
		--drc $(SPARES_REPORTS)/spares_route_drc.rpt --out $(SPARES_RESULTS)/5_4_spares_spliced.def
	$(SPARES_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/spares_finish.tcl RUN_LOG_NAME_STEM=5_4_spares_finish \
		> $(SPARES_BUILD)/finish.log 2>&1 || (tail -30 $(SPARES_BUILD)/finish.log; exit 1)
	grep -h "^SPARES:" $(SPARES_BUILD)/spares.log $(SPARES_BUILD)/route.log
	test -f $@

$(SPARES_FINAL_DEF): $(SPARES_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(SPARES_ORFS) do-finish

$(SPARES_FINAL_GDS): $(SPARES_FINAL_DEF)
	$(SPARES_ORFS) do-gds

flow-spares: $(SPARES_FINAL_GDS)

flow-spares-picture: $(SPARES_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SPARES_FINAL_DEF) IMAGE_FILE=$(SPARES_BUILD)/routed.png \
		IMAGE_HIGHLIGHT='spare_*' openroad -gui -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(SPARES_BUILD)/picture.log 2>&1 || (tail -20 $(SPARES_BUILD)/picture.log; exit 1)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SPARES_FINAL_DEF) IMAGE_FILE=$(SPARES_BUILD)/island.png \
		IMAGE_SELECT='spare_40_*' IMAGE_RESOLUTION=0.06 IMAGE_MARGIN=4 \
		openroad -gui -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(SPARES_BUILD)/picture_island.log 2>&1 || (tail -20 $(SPARES_BUILD)/picture_island.log; exit 1)

# Checks of the islands for make signoff: their measurement and reach check
# with its test, and the scan check's spare-flop cases on the final netlist
SPARES_CHECK_DIR = $(SPARES_BUILD)/checks
RELEASE_SPARE_FLOPS = $(if $(filter spares,$(RELEASE_VARIANT)),$(SPARES_FLOPS))
RELEASE_CHECKS = $(if $(filter spares,$(RELEASE_VARIANT)),spares-checks)

.PHONY: spares-checks spares-islands spares-islands-test spares-scan-test spares-splice-test

spares-checks: spares-islands spares-islands-test spares-scan-test spares-splice-test

# The integration notes' island table (doc/spare_islands.rst, the respin's
# doc/spare_islands_respin.rst) is written by make spares-table; the check
# compares it with this layout's
SPARE_ISLANDS = python3 $(FLOW_ROOT)/scripts/spare_islands.py --def $(SPARES_FINAL_DEF) --lefs $(SPARES_LEFS) \
	--islands $(SPARES_ISLANDS) --reach 250 --clock-reach $(SPARES_CLOCK_REACH) --clock-fanout 8

spares-islands: $(SPARES_FINAL_DEF)
	$(SPARE_ISLANDS) --out $(SPARES_CHECK_DIR)/islands --rst $(SPARES_CHECK_DIR)/islands/spare_islands.rst
	cmp $(SPARES_CHECK_DIR)/islands/spare_islands.rst $(SPARES_TABLE) \
		|| (echo "FAIL $(notdir $(SPARES_TABLE)) is not this layout's table: make spares-table"; exit 1)

.PHONY: spares-table
spares-table: $(SPARES_FINAL_DEF)
	$(SPARE_ISLANDS) --out $(SPARES_CHECK_DIR)/islands --rst $(SPARES_TABLE)

spares-islands-test: $(SPARES_FINAL_DEF)
	python3 $(FLOW_ROOT)/tests/flow/test_spare_islands.py $(SPARES_FINAL_DEF) $(SPARES_ISLANDS) \
		$(SPARES_CLOCK_REACH) $(SPARES_CHECK_DIR)/islands_test

spares-scan-test: $(SPARES_FINAL_DEF)
	python3 $(FLOW_ROOT)/tests/own/test_own_checks.py --make "$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile" \
		--netlist $(SPARES_RESULTS)/6_final.v --synth-netlist $(SPARES_START_SYNTH) --def $(SPARES_FINAL_DEF) \
		--chains $(ORFS_RESULTS)/scan_chains.tsv --spares $(SPARES_FLOPS) --only spare_on_clock,unlisted_spare \
		--out $(SPARES_CHECK_DIR)/scan_test

spares-splice-test: $(SPARES_RESULTS)/5_route.odb
	python3 $(FLOW_ROOT)/tests/flow/test_splice_routes.py $(SPARES_RESULTS)/5_4_spares_patched.def \
		$(SPARES_RESULTS)/5_4_spares_routed.def $(SPARES_ROUTE_NETS) $(SPARES_REPORTS)/spares_route_drc.rpt \
		$(SPARES_CHECK_DIR)/splice_test
