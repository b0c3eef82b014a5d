# Mask comparison of a final GDS with release 1.7's, layer by layer
# Included from flow/flow.mk. A metal-only revision may change Metal1 to
# Metal5 and Via1 to Via4 and nothing else.

MASKS_REFERENCE ?= $(SPARES_FINAL_GDS)
MASKS_GDS ?= $(RELEASE_GDS)
MASKS_DIR ?= $(FLOW_BUILD)/masks
MASKS_ALLOW ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASKS_THREADS ?= 4
PYTHON_EXE ?= python3

.PHONY: masks-check masks-test

masks-check: $(MASKS_GDS) $(MASKS_REFERENCE)
	mkdir -p $(MASKS_DIR)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_masks.py --gds $(MASKS_GDS) --reference $(MASKS_REFERENCE) \
		$(addprefix --allow ,$(MASKS_ALLOW)) --threads $(MASKS_THREADS) --out $(MASKS_DIR)/masks.tsv \
		> $(MASKS_DIR)/masks.log 2>&1 || (cat $(MASKS_DIR)/masks.log; exit 1)
	cat $(MASKS_DIR)/masks.log

masks-test:
	mkdir -p $(MASKS_DIR)/test
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/flow/test_gds_masks.py $(MASKS_REFERENCE) $(MASKS_DIR)/test
