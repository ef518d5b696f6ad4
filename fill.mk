# FILL TIMING
# What the kit's metal fill, which the chip adds, takes from the final layout's setup slack at the slow corner and
# hold slack at the fast corner, and whether sign-off's slack covers it (scripts/fill_parasitics.tcl,
# scripts/fill_timing.tcl, scripts/fill_timing.py). Both sides use the layout stages' extraction, at each corner's
# capacitance factor, so that only the fill differs between them.
FILL_OUT ?= $(BUILD)/fill
FILL_THREADS ?= 2
FILL_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FILL_CAP_SCALE_slow = 1.12
FILL_CAP_SCALE_fast = 0.88

.PHONY: fill-timing test-fill-timing

fill-timing: $(FILL_OUT)/fill_timing.txt

$(FILL_OUT)/nofill.spef: $(BUILD)/final/mci.def scripts/fill_parasitics.tcl scripts/routed_parasitics.tcl
	@mkdir -p $(FILL_OUT)
	FILL_DEF=$< FILL_OUT=$(FILL_OUT) openroad -exit -no_init -threads $(FILL_THREADS) scripts/fill_parasitics.tcl \
	  > $(FILL_OUT)/parasitics.log 2>&1 || { tail -n 20 $(FILL_OUT)/parasitics.log; rm -f $@; exit 1; }
	@grep '^fill parasitics:' $(FILL_OUT)/parasitics.log

$(FILL_OUT)/fill.spef: $(FILL_OUT)/nofill.spef

$(FILL_OUT)/slow_%.spef: $(FILL_OUT)/%.spef scripts/corner_spef.py
	python3 scripts/corner_spef.py --scale $(FILL_CAP_SCALE_slow) $< $@

$(FILL_OUT)/fast_%.spef: $(FILL_OUT)/%.spef scripts/corner_spef.py
	python3 scripts/corner_spef.py --scale $(FILL_CAP_SCALE_fast) $< $@

$(FILL_OUT)/%.log: $(FILL_OUT)/%_nofill.spef $(FILL_OUT)/%_fill.spef $(BUILD)/final/mci.v $(FUNC_SDC) \
  scripts/fill_timing.tcl /opt/signoff/sdc.tcl
	FILL_CORNER=$* FILL_NETLIST=$(BUILD)/final/mci.v FILL_SDC=$(FUNC_SDC) FILL_OUT=$(FILL_OUT) \
	  FILL_CELL_LIBRARY_DIR=$(FILL_CELL_LIBRARY_DIR) sta -no_splash -threads $(FILL_THREADS) -exit scripts/fill_timing.tcl \
	  > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	@mv $@.part $@
	@grep '^fill timing:' $@

$(FILL_OUT)/fill_timing.txt: $(FILL_OUT)/slow.log $(FILL_OUT)/fast.log scripts/fill_timing.py $(SIGNOFF_OUT)/report.json
	python3 scripts/fill_timing.py --slacks $(FILL_OUT) --signoff $(SIGNOFF_OUT)/report.json \
	  --def $(BUILD)/final/mci.def --out $@.part || { mv $@.part $@.failed; exit 1; }
	@mv $@.part $@

test-fill-timing:
	bash tests/test_fill_timing.sh build/tests/fill_timing
