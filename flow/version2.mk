# Revision 2 of the 117.5 MHz grade in the metal and via layers of release
# 1.7's layout (flow variant version2)
# Included from flow/flow.mk after flow/spares.mk. The RTL and the bench are
# copies patched with eco/*.patch and then eco/version2/*.patch; the copy's
# synthesis is the variant's netlist for the sign-off's equivalence and
# gate-level runs. The change itself is made on the spare cells of variant
# spares' routed database (scripts/version2_plan.py, flow/version2.tcl).

VERSION2_BUILD = $(FLOW_BUILD)/version2
VERSION2_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/version2/*.patch))
VERSION2_SOURCE = $(VERSION2_BUILD)/source
VERSION2_RTL_STAMP = $(VERSION2_SOURCE)/patched
VERSION2_FILE_LIST = $(VERSION2_BUILD)/rtl_files.f
VERSION2_DESIGN = $(VERSION2_BUILD)/design.json
VERSION2_SYNTH_DIR = $(VERSION2_BUILD)/synth
VERSION2_SYNTH_NETLIST = $(VERSION2_SYNTH_DIR)/koyukuk_tfp.v
VERSION2_CASES = $(wildcard $(FLOW_ROOT)/eco/version2/cases)

.PHONY: version2-rtl flow-version2-synth

# Patched copy of the RTL and the bench
$(VERSION2_RTL_STAMP): $(RTL_FILES) $(ECO_PATCHES) $(VERSION2_PATCHES) $(FLOW_ROOT)/tb/koyukuk_tfp_tb.sv
	$(call patched_rtl,$(VERSION2_SOURCE),$(ECO_PATCHES) $(VERSION2_PATCHES),,tb)
	touch $@

$(VERSION2_DESIGN) $(VERSION2_FILE_LIST) &: $(FLOW_ROOT)/design.json $(VERSION2_RTL_STAMP) $(FLOW_ROOT)/scripts/eco_design.py
	python3 $(FLOW_ROOT)/scripts/eco_design.py $(FLOW_ROOT)/design.json $(VERSION2_SOURCE) \
		$(VERSION2_DESIGN) $(VERSION2_FILE_LIST) --bench tb/koyukuk_tfp_tb.sv \
		$(if $(VERSION2_CASES),--data eco/version2/cases)

version2-rtl: $(VERSION2_DESIGN)

flow-version2-synth: $(VERSION2_SYNTH_NETLIST)

# The change on variant spares' final database: the plan, the edits,
# routing of the changed nets with the others held, the splice; then the
# flow's final stage and GDS
VERSION2_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/koyukuk_tfp/version2
VERSION2_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/koyukuk_tfp/version2
VERSION2_EDITS = $(VERSION2_BUILD)/edits.tcl
VERSION2_PLAN = $(VERSION2_BUILD)/plan.txt
VERSION2_CHAINS = $(VERSION2_BUILD)/scan_chains.tsv
VERSION2_SPARE_FLOPS = $(VERSION2_BUILD)/spare_flops.txt
VERSION2_ROUTE_NETS = $(VERSION2_BUILD)/route_nets.txt
VERSION2_FINAL_DEF = $(VERSION2_RESULTS)/6_final.def
VERSION2_FINAL_GDS = $(VERSION2_RESULTS)/6_final.gds
VERSION2_ORFS = $(ORFS) FLOW_VARIANT=version2

.PHONY: flow-version2 flow-version2-plan flow-version2-picture

VERSION2_PLAN_ARGS = --netlist $(SPARES_RESULTS)/6_final.v --def $(SPARES_FINAL_DEF) --lefs $(SPARES_LEFS) \
	--liberty $(ECO_LIBERTY) --synthesis $(VERSION2_SYNTH_NETLIST) --islands $(SPARES_ISLANDS) \
	--spares $(SPARES_FLOPS) --chains $(ORFS_RESULTS)/scan_chains.tsv

$(VERSION2_EDITS) $(VERSION2_PLAN) $(VERSION2_CHAINS) $(VERSION2_SPARE_FLOPS) &: $(SPARES_FINAL_DEF) \
		$(VERSION2_SYNTH_NETLIST) $(SPARES_ISLANDS) $(SPARES_FLOPS) $(FLOW_ROOT)/scripts/version2_plan.py \
		$(FLOW_ROOT)/flow/version2.mk
	mkdir -p $(VERSION2_BUILD)
	cd $(FLOW_ROOT)/scripts && python3 version2_plan.py $(VERSION2_PLAN_ARGS) \
		--tcl $(VERSION2_EDITS).new --chains-out $(VERSION2_CHAINS) \
		--spares-out $(VERSION2_SPARE_FLOPS) --report $(VERSION2_PLAN) \
		> $(VERSION2_BUILD)/plan.log 2>&1 || (tail -20 $(VERSION2_BUILD)/plan.log; exit 1)
	tail -1 $(VERSION2_BUILD)/plan.log
	mv $(VERSION2_EDITS).new $(VERSION2_EDITS)

flow-version2-plan: $(VERSION2_EDITS)

VERSION2_RUN = $(VERSION2_ORFS) run VERSION2_START=5_4_version2_start VERSION2_EDITS=$(VERSION2_EDITS) \
	VERSION2_ROUTE_NETS=$(VERSION2_ROUTE_NETS)
VERSION2_ROUTE = ROUTE_TAG=VERSION2 ROUTE_PATCHED_DEF=$(VERSION2_RESULTS)/5_4_version2_patched.def \
	ROUTE_NETS=$(VERSION2_ROUTE_NETS) ROUTE_DRC=$(VERSION2_REPORTS)/version2_route_drc.rpt \
	ROUTE_ROUTED_DEF=$(VERSION2_RESULTS)/5_4_version2_routed.def

define version2_stage
	rm -rf $(VERSION2_RESULTS) && mkdir -p $(VERSION2_RESULTS) $(VERSION2_REPORTS)
	cp $(SPARES_RESULTS)/6_final.odb $(VERSION2_RESULTS)/5_4_version2_start.odb
	cp $(SPARES_RESULTS)/6_final.sdc $(VERSION2_RESULTS)/5_4_version2_start.sdc
	$(VERSION2_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/version2.tcl RUN_LOG_NAME_STEM=5_4_version2 \
		> $(VERSION2_BUILD)/edits.log 2>&1 || (tail -30 $(VERSION2_BUILD)/edits.log; exit 1)
	$(VERSION2_RUN) $(VERSION2_ROUTE) RUN_SCRIPT=$(FLOW_ROOT)/flow/spares_route.tcl \
		RUN_LOG_NAME_STEM=5_4_version2_route > $(VERSION2_BUILD)/route.log 2>&1 \
		|| (tail -30 $(VERSION2_BUILD)/route.log; exit 1)
	python3 $(FLOW_ROOT)/scripts/splice_routes.py --into $(VERSION2_RESULTS)/5_4_version2_patched.def \
		--from $(VERSION2_RESULTS)/5_4_version2_routed.def --nets $(VERSION2_ROUTE_NETS) \
		--drc $(VERSION2_REPORTS)/version2_route_drc.rpt --out $(VERSION2_RESULTS)/5_4_version2_spliced.def
	$(VERSION2_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/version2_finish.tcl RUN_LOG_NAME_STEM=5_4_version2_finish \
		> $(VERSION2_BUILD)/finish.log 2>&1 || (tail -30 $(VERSION2_BUILD)/finish.log; exit 1)
	grep -h "^VERSION2:" $(VERSION2_BUILD)/edits.log $(VERSION2_BUILD)/route.log
	test -f $(VERSION2_RESULTS)/5_route.odb
endef

$(VERSION2_RESULTS)/5_route.odb: $(VERSION2_EDITS) $(SPARES_FINAL_DEF) $(FLOW_ROOT)/scripts/splice_routes.py \
		$(addprefix $(FLOW_ROOT)/flow/,version2.tcl spares_route.tcl version2_finish.tcl version2.mk)
	$(version2_stage)

$(VERSION2_FINAL_DEF): $(VERSION2_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(VERSION2_ORFS) do-finish

$(VERSION2_FINAL_GDS): $(VERSION2_FINAL_DEF)
	$(VERSION2_ORFS) do-gds

flow-version2: $(VERSION2_FINAL_GDS)

# The stage and the final stage again from the plan that is there, without
# looking at anything upstream: a fault's build in a copy of the project,
# which holds variant spares' results but not the layouts before them
.PHONY: flow-version2-again
flow-version2-again:
	$(version2_stage)
	$(VERSION2_ORFS) do-finish
	$(VERSION2_ORFS) do-gds

# Pictures: the routed layout with the islands, the spare cells in use and
# the change's nets marked, and a close-up of each island in use
flow-version2-picture: $(VERSION2_FINAL_DEF)
	used=$$(sed -n 's/^  \(spare_[0-9]*_[a-z0-9_]*\) .*/\1/p' $(VERSION2_PLAN) | tr '\n' ' '); \
	test -n "$$used" || { echo "no spare cells in use in $(VERSION2_PLAN)"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(VERSION2_FINAL_DEF) IMAGE_FILE=$(VERSION2_BUILD)/routed.png \
		IMAGE_HIGHLIGHT="spare_* {$$used}" IMAGE_HIGHLIGHT_NETS='version2_*' IMAGE_WIRES=0 \
		openroad -gui -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
		> $(VERSION2_BUILD)/picture.log 2>&1 || { tail -20 $(VERSION2_BUILD)/picture.log; exit 1; }; \
	for island in $$(echo $$used | tr ' ' '\n' | sed 's/^spare_\([0-9]*\)_.*/\1/' | sort -un); do \
		QT_QPA_PLATFORM=offscreen DEF_FILE=$(VERSION2_FINAL_DEF) IMAGE_FILE=$(VERSION2_BUILD)/island_$$island.png \
			IMAGE_SELECT="spare_$${island}_*" IMAGE_RESOLUTION=0.06 IMAGE_MARGIN=4 \
			IMAGE_HIGHLIGHT="{} {$$used}" IMAGE_HIGHLIGHT_NETS='version2_*' \
			openroad -gui -no_init -no_splash -exit $(FLOW_ROOT)/scripts/picture.tcl \
			> $(VERSION2_BUILD)/picture_$$island.log 2>&1 || { tail -20 $(VERSION2_BUILD)/picture_$$island.log; exit 1; }; \
	done

# Release settings of the variant: the chain file and spare list after the
# change, and its checks in make signoff
ifeq ($(RELEASE_VARIANT),version2)
RELEASE_SPARE_FLOPS = $(VERSION2_SPARE_FLOPS)
RELEASE_CHAINS = $(VERSION2_CHAINS)
RELEASE_CHECKS = version2-checks
RELEASE_BENCH = $(VERSION2_SOURCE)/tb/koyukuk_tfp_tb.sv
endif

VERSION2_CHECK_DIR = $(VERSION2_BUILD)/checks

.PHONY: version2-checks version2-plan-test version2-scan-test version2-splice-test

version2-checks: masks-check masks-test version2-plan-test version2-scan-test version2-splice-test

# The plan's simulation against the synthesis, on a copy with ID[9]'s input
# inverted
version2-plan-test: $(VERSION2_EDITS)
	python3 $(FLOW_ROOT)/tests/flow/test_version2_plan.py $(VERSION2_CHECK_DIR)/plan_test $(VERSION2_PLAN_ARGS)

version2-scan-test: $(VERSION2_FINAL_DEF)
	python3 $(FLOW_ROOT)/tests/own/test_own_checks.py --make "$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile" \
		--netlist $(VERSION2_RESULTS)/6_final.v --synth-netlist $(VERSION2_SYNTH_NETLIST) --def $(VERSION2_FINAL_DEF) \
		--chains $(VERSION2_CHAINS) --spares $(VERSION2_SPARE_FLOPS) --only swapped_flops,spare_on_clock,unlisted_spare \
		--out $(VERSION2_CHECK_DIR)/scan_test

version2-splice-test: $(VERSION2_RESULTS)/5_route.odb
	python3 $(FLOW_ROOT)/tests/flow/test_splice_routes.py $(VERSION2_RESULTS)/5_4_version2_patched.def \
		$(VERSION2_RESULTS)/5_4_version2_routed.def $(VERSION2_ROUTE_NETS) $(VERSION2_REPORTS)/version2_route_drc.rpt \
		$(VERSION2_CHECK_DIR)/splice_test

# Paths of the change on the signed-off layout, from the sign-off's
# extraction (make signoff first): one session for each corner and mode
VERSION2_PATHS_DIR = $(VERSION2_BUILD)/paths
version2_corner_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(2).lib)

.PHONY: version2-paths
version2-paths: $(VERSION2_FINAL_DEF)
	mkdir -p $(VERSION2_PATHS_DIR)
	for mode in func shift; do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then libs="$(call version2_corner_libs,slow_1p08V_125C,slow_1p08V_125C)"; \
				spef=slow_1p08V_125C; else libs="$(call version2_corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)"; \
				spef=fast_1p32V_m40C; fi; \
			PATHS_ODB=$(VERSION2_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
			PATHS_LIBS="$$libs" PATHS_SDC=$(FLOW_ROOT)/constraints/koyukuk_tfp_$$mode.sdc \
			PATHS_NETS="version2_busy version2_results version2_status_d version2_id8_d version2_id9_d" \
			PATHS_OUT=$(VERSION2_PATHS_DIR)/$${mode}_$$corner.rpt \
			$(PNR_EXE) -no_init -exit $(FLOW_ROOT)/scripts/version2_paths.tcl \
				> $(VERSION2_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(VERSION2_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
