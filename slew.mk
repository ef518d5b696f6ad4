# SLEWS AND FANOUT
# Slew distribution of data and clock nets, fanout, macro input slews against their tables, hold and repair cells,
# on the final layout with the parasitics that sign-off extracted from it, for each mode's constraints at each
# corner. The report of a mode and corner lands in $(SLEW_OUT)/MODE/CORNER.txt.
SLEW_OUT ?= $(BUILD)/slews
SLEW_MODES ?= func shift
SLEW_CORNERS ?= slow typ fast
SLEW_THREADS ?= 4
SLEW_LIMIT_DATA ?= 0.55
SLEW_LIMIT_CLOCK ?= 0.30
SLEW_FANOUT_LIMIT ?= 8
SLEW_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SLEW_MACRO_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLEW_ENV = SLEW_DEF=$(BUILD)/final/mci.def SLEW_SIGNOFF=$(SIGNOFF_OUT) \
  SLEW_CELL_LIBRARY_DIR=$(SLEW_CELL_LIBRARY_DIR) SLEW_MACRO_LIBRARY_DIR=$(SLEW_MACRO_LIBRARY_DIR) \
  SLEW_LIMIT_DATA=$(SLEW_LIMIT_DATA) SLEW_LIMIT_CLOCK=$(SLEW_LIMIT_CLOCK) SLEW_FANOUT_LIMIT=$(SLEW_FANOUT_LIMIT)
slew_mode = $(firstword $(subst -, ,$(1)))
slew_corner = $(lastword $(subst -, ,$(1)))

.PHONY: slew-report compare-slew test-slew-report

slew-report: $(foreach mode,$(SLEW_MODES),$(addprefix slew-report-$(mode)-,$(SLEW_CORNERS)))

slew-report-%:
	@mkdir -p $(SLEW_OUT)/$(call slew_mode,$*)
	@SLEW_CORNER=$(call slew_corner,$*) SLEW_SDC=$(SDC_$(call slew_mode,$*)) \
	  SLEW_OUT=$(SLEW_OUT)/$(call slew_mode,$*) $(SLEW_ENV) \
	  openroad -threads $(SLEW_THREADS) -exit -no_init scripts/slew_report.tcl \
	  > $(SLEW_OUT)/$(call slew_mode,$*)/$(call slew_corner,$*).log 2>&1 || \
	  { tail -n 20 $(SLEW_OUT)/$(call slew_mode,$*)/$(call slew_corner,$*).log; exit 1; }
	@echo "$(call slew_mode,$*) mode:"
	@sed '/^Startpoint:/,$$d' $(SLEW_OUT)/$(call slew_mode,$*)/$(call slew_corner,$*).txt

# Two summaries, such as a saved copy of the release's and a new run's:
# make compare-slew SLEW_BEFORE=FILE SLEW_AFTER=FILE
compare-slew:
	python3 scripts/compare_slew.py $(SLEW_BEFORE) $(SLEW_AFTER)

test-slew-report:
	sh tests/test_slew_report.sh $(BUILD) $(SIGNOFF_OUT) build/tests/slews
