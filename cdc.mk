# TIMED CLOCK CROSSING
# The configuration transfer against the reset tree's delays, on the RTL and on the block without its filter
CDC_TIMED_OUT ?= build/cdc_timed

.PHONY: cdc-timed cdc-timed-mutants

cdc-timed:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tests/test_cdc_timed.sh $(CDC_TIMED_OUT)

# Mutants of the filter's lines, each run through the bench in its own copy of the RTL
cdc-timed-mutants:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tests/cdc/cdc_timed_mutants.sh $(CDC_TIMED_OUT)/mutants
