# POWER
# Workload and virus power over one line's active pixels, and the specification's ratio between them, on the
# placed netlist and on the final one with its extracted parasitics.
POWER_THREADS ?= 4

.PHONY: power-ratio power-ratio-final test-power

power-ratio: $(BUILD)/detail_place.odb
	scripts/power_ratio.sh --netlist $(BUILD)/detail_place.v --def $(BUILD)/detail_place.def \
	  --period-ns $(BENCH_PERIOD_NS) --sdc $(FUNC_SDC) --threads $(POWER_THREADS) --out build/power$(GRADE_TAG)

power-ratio-final: $(BUILD)/final/mci.def
	scripts/power_ratio.sh --netlist $(BUILD)/final/mci.v --def $(BUILD)/final/mci.def --spef $(BUILD)/eco.spef \
	  --clock-tree --period-ns $(BENCH_PERIOD_NS) --sdc $(FUNC_SDC) --threads $(POWER_THREADS) --out build/power$(GRADE_TAG)/final

test-power:
	bash tests/test_power_ratio.sh build/tests/power
