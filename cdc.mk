# TIMED CLOCK CROSSING
# Both transfers against the reset trees' delays, also with synchronizers that settle late and a skewed core_ready,
# on the RTL and on copies with a fault, with up to CDC_TIMED_JOBS runs (4) at a time
CDC_TIMED_OUT ?= build/cdc_timed

.PHONY: cdc-timed cdc-timed-mutants

cdc-timed:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tests/test_cdc_timed.sh $(CDC_TIMED_OUT)

# Mutants of the filter and the status transfer, each run through the benches in its own copy of the RTL
cdc-timed-mutants:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tests/cdc/cdc_timed_mutants.sh $(CDC_TIMED_OUT)/mutants
