# HAND-OFF FIGURES
# Clock insertion, port budgets, tap currents, drop share and decoupling of the final layout, from sign-off's
# results on it, written into doc/handoff.rst under the name of the run (make handoff-figures HANDOFF_RUN=r14).
# With no run named, they are written into the build folder as run "unnamed", and the committed document stays.
HANDOFF_RUN ?=
HANDOFF = build/handoff$(GRADE_TAG)
HANDOFF_DOC ?= $(if $(HANDOFF_RUN),doc/handoff$(GRADE_TAG).rst,$(HANDOFF)/handoff.rst)
HANDOFF_TITLE ?= Hand-off figures$(if $(GRADE_TAG), of the $(GRADE) MHz grade)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_THREADS ?= 4
HANDOFF_VCD ?= build/power$(GRADE_TAG)/final
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
# Sign-off reads these Liberty files, so the sessions match its slacks. They follow when sign-off's change.
HANDOFF_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_MACRO_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The specification's 2% of 1.2 V for the chip's drop
HANDOFF_CHIP_DROP_MV = 24
# The sign-off configuration whose port budgets the figures give
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
# OpenROAD solves the workload's drop on the DEF. On the layout tool's database the virus gave 10% less power
# and twice sign-off's drop.
HANDOFF_IR_TOOL = openroad -exit -no_init

HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/$(mode)_$(corner)/worst.tsv))
HANDOFF_IR = $(HANDOFF)/ir/virus/ir_report.txt $(HANDOFF)/ir/workload/ir_report.txt

.PHONY: handoff-figures test-handoff-figures

handoff-figures: $(HANDOFF_SESSIONS) $(HANDOFF_IR) scripts/handoff_figures.py scripts/pin_order.py
	python3 scripts/handoff_figures.py --run $(or $(HANDOFF_RUN),unnamed) --def $(BUILD)/final/mci.def --signoff $(HANDOFF_SIGNOFF) \
	  --timing $(HANDOFF)/timing --virus $(HANDOFF)/ir/virus --workload $(HANDOFF)/ir/workload \
	  --limits $(GRADE_LIMITS) --config $(HANDOFF_CONFIG) \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --liberty $(HANDOFF_CELL_LIBRARY_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --fill-script flow/detail_route.tcl \
	  --chip-drop-mv $(HANDOFF_CHIP_DROP_MV) --title "$(HANDOFF_TITLE)" --out $(HANDOFF_DOC)

# One session for each mode and corner, on sign-off's extraction of that corner.
define handoff_session
$(HANDOFF)/timing/$(1)_$(2)/worst.tsv: $(BUILD)/final/mci.def $(HANDOFF_SIGNOFF)/parasitics/$(2).spef \
  $(SDC_$(1)) scripts/handoff_clocks.tcl /opt/signoff/sdc.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) HANDOFF_DEF=$(BUILD)/final/mci.def HANDOFF_SDC=$(SDC_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(2).spef HANDOFF_CELL_LIBRARY_DIR=$(HANDOFF_CELL_LIBRARY_DIR) \
	  HANDOFF_MACRO_LIBRARY_DIR=$(HANDOFF_MACRO_LIBRARY_DIR) HANDOFF_OUT=$$(@D) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_clocks.tcl > $$(@D).log 2>&1 || \
	  { tail -n 20 $$(@D).log; exit 1; }
	@if grep -E '^\[(WARNING STA|ERROR)' $$(@D).log | grep -v '$$(TIMING_WARNING_ALLOWED)'; then echo "handoff figures: timing warnings in $$(@D).log" >&2; \
	  rm -f $$@; exit 1; fi
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(mode),$(corner)))))

# The virus run is there to compare the method with sign-off's, whose own ir check gives the virus figures.
$(HANDOFF)/ir/%/ir_report.txt: $(BUILD)/final/mci.def $(BUILD)/eco.spef $(HANDOFF_VCD)/%/activity.vcd $(FUNC_SDC) \
  scripts/ir_report.tcl scripts/ir_report.py
	@rm -rf $(@D) && mkdir -p $(@D)
	IR_CURRENTS=1 python3 scripts/ir_report.py --tool "$(HANDOFF_IR_TOOL)" --db $(BUILD)/final/mci.def --sdc $(FUNC_SDC) \
	  --spef $(BUILD)/eco.spef --vcd $(HANDOFF_VCD)/$*/activity.vcd --threads $(HANDOFF_THREADS) --out $(@D) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; rm -f $@; exit 1; }

test-handoff-figures: $(HANDOFF_SESSIONS) $(HANDOFF_IR)
	bash tests/test_handoff_figures.sh $(BUILD)/final/mci.def $(HANDOFF_SIGNOFF) $(HANDOFF) build/tests/handoff
