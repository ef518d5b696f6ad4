# CONTINUOUS INTEGRATION
CI_OUT ?= build/ci
CI_STEP = sh scripts/ci_step.sh $(CI_OUT)/times.tsv
MODEL_TESTS = $(wildcard model/test_*.py)

.PHONY: ci

# Steps run in this order and the first that fails ends the run.
ci:
	@rm -f $(CI_OUT)/times.tsv
ifneq ($(MODEL_TESTS),)
	@$(CI_STEP) model python3 -m pytest model -q
endif
	@$(CI_STEP) function signoff run signoff/mci.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	@$(CI_STEP) mutant-list $(MAKE) mutant-list test-mutant-list SIGNOFF_OUT=$(CI_OUT)/function
# The mutants of the ECO's lines take another ten minutes and run in make signoff.
	@$(CI_STEP) eco-bench $(MAKE) eco-bench ECO_MUTANTS=
	@$(CI_STEP) place $(MAKE) place
	@$(CI_STEP) equivalence $(MAKE) equivalence
	@$(CI_STEP) early signoff run signoff/mci.toml --early $(BUILD)/detail_place.def --out $(CI_OUT)/early
# The layout checks among the flow's own tests read the clock tree database.
	@$(CI_STEP) clock-tree $(MAKE) cts
	@$(CI_STEP) flow-checks $(MAKE) test-flow check-floorplan
# The ECO of release 1.3: its bench and mutants on the patched RTL, its layout on release 1.2's, the patch
# stage's refusals, equivalence with the patched RTL and the spare and scan rules.
	@$(CI_STEP) eco-function $(MAKE) eco-function CI_OUT=$(CI_OUT)
	@$(CI_STEP) eco-layout $(MAKE) eco-layout test-eco-patch
	@$(CI_STEP) eco-checks $(MAKE) eco-equivalence eco-spares eco-floorplan test-scan-chains
	@awk -F '\t' '{ total += $$2; printf "%-12s %6d s\n", $$1, $$2 } END { printf "%-12s %6d s\n", "total", total }' \
	  $(CI_OUT)/times.tsv
	@echo "ci: $$(wc -l < $(CI_OUT)/times.tsv) passed, 0 failed"
