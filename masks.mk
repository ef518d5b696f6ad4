# MASK COMPARISON
# Each layer of the released and the changed GDS compared by XOR. The base layers must not differ, and the metal
# and via layers that do are the masks that the change orders.
MASK_BASE ?= $(BUILD)/final/mci.gds
MASK_ECO ?= build/eco/final/mci.gds
MASK_OUT ?= build/eco/masks.txt
MASK_THREADS ?= 4

.PHONY: eco-masks test-eco-masks

eco-masks:
	@mkdir -p $(dir $(MASK_OUT))
	$(PYTHON_EXE) scripts/compare_masks.py $(MASK_BASE) $(MASK_ECO) --threads $(MASK_THREADS) --out $(MASK_OUT)

# Three comparisons of the full layout, about three minutes each.
test-eco-masks:
	MASK_THREADS=$(MASK_THREADS) sh tests/test_compare_masks.sh $(MASK_BASE) build/tests/masks
