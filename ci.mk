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
# The 130 MHz grade: its files against the 115 MHz grade's, the tests of the fill timing's and the layouts'
# comparisons, the record's names against the configurations that make signoff runs, and the locked bench at the
# grade's clock
	@$(CI_STEP) grade-checks sh -c 'python3 scripts/check_grade_files.py && bash tests/test_grade_files.sh && \
	  bash tests/test_fill_timing.sh && bash tests/test_compare_grades.sh && $(MAKE) check-record-names test-record-names'
	@$(CI_STEP) function-130 signoff run signoff/mci_130.toml --only design,bench --out $(CI_OUT)/function_130
	@$(CI_STEP) cdc-timed $(MAKE) cdc-timed
	@$(CI_STEP) place $(MAKE) place
	@$(CI_STEP) equivalence $(MAKE) equivalence
	@$(CI_STEP) early signoff run signoff/mci.toml --early $(BUILD)/detail_place.def --out $(CI_OUT)/early
# The layout checks among the flow's own tests read the clock tree database.
	@$(CI_STEP) clock-tree $(MAKE) cts
	@$(CI_STEP) flow-checks $(MAKE) test-flow check-floorplan
# The routed layout, the ECO stage's refusals on it, and the spare and scan rules of the final netlist and the
# TopMetal2 space beside wide lines in the final GDS
	@$(CI_STEP) final $(MAKE) final test-eco-patch
	@$(CI_STEP) final-checks $(MAKE) spares test-scan-chains topmetal2-space test-topmetal2-space
	@awk -F '\t' '{ total += $$2; printf "%-12s %6d s\n", $$1, $$2 } END { printf "%-12s %6d s\n", "total", total }' \
	  $(CI_OUT)/times.tsv
	@echo "ci: $$(wc -l < $(CI_OUT)/times.tsv) passed, 0 failed"
