# HAND-OFF VIEWS
VIEWS_IN ?= $(BUILD)/final
VIEWS_OUT ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_LOGS ?= $(VIEWS_WORK)/logs
VIEWS_THREADS ?= 4
VIEWS_TESTS ?= build/tests
VIEWS_SIGNOFF ?= $(SIGNOFF_FULL)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/mci_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/mci_$(corner).spef)
VIEW_FILES = $(VIEWS_OUT)/mci.lef $(VIEW_LIBS) $(VIEWS_OUT)/mci.v $(VIEW_SPEFS) $(VIEWS_OUT)/mci.sdc \
  $(VIEWS_OUT)/mci_shift.sdc $(VIEWS_OUT)/mci.gds
VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl /opt/signoff/sdc.tcl $(wildcard $(HOOKS)/views*.tcl)
view_role = $(firstword $(subst _, ,$(1)))

# Corner parasitics are one extraction with the capacitance scaled, as sign-off sets its corners (maximum RC at
# the slow corner, minimum at the fast one). Resistance stays as extracted.
VIEW_CAP_SCALE_slow_1p08V_125C = 1.12
VIEW_CAP_SCALE_typ_1p20V_25C = 1
VIEW_CAP_SCALE_fast_1p32V_m40C = 0.88

.PHONY: views check-views pin-order test-views compare-views test-compare-views

# A SPEF or a constraint that misses objects of the netlist only warns, so a timing warning stops the views.
# The timing model also warns that it leaves out the bounds between clk and pclk. That warning stands: the
# bounds lie between registers of the two clocks, and the view check sees that each port's arcs keep to the
# clock of its own delays.
define check_view_log
@if grep -E '^\[(WARNING STA|ERROR)' $(1) | grep -v '$(TIMING_WARNING_ALLOWED)'; then echo "views: timing warnings in $(1)" >&2; exit 1; fi
endef

views: check-views compare-views

check-views: $(VIEWS_WORK)/check_views.txt

# The timing views come from a copy of the functional constraints without set_driving_cell: the model would
# otherwise count the driving cell's delay into every arc of the port.
$(VIEWS_WORK)/mci_func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.part
	@if grep -n 'set_driving_cell' $@.part; then echo "views: set_driving_cell left in $@" >&2; exit 1; fi
	@mv $@.part $@

# PARASITICS
$(VIEWS_WORK)/mci_extracted.spef: $(VIEWS_IN)/mci.def flow/view_parasitics.tcl scripts/routed_parasitics.tcl
	@mkdir -p $(VIEWS_WORK)
	@FLOW_IN=$(VIEWS_IN)/mci.odb FLOW_SPEF_OUT=$@.part FLOW_THREADS=$(VIEWS_THREADS) \
	  $(RUN) views_parasitics $(VIEWS_LOGS)/views_parasitics.log $(LAYOUT) flow/view_parasitics.tcl
	$(call check_view_log,$(VIEWS_LOGS)/views_parasitics.log)
	@mv $@.part $@

$(VIEWS_OUT)/mci_%.spef: $(VIEWS_WORK)/mci_extracted.spef scripts/corner_spef.py
	@mkdir -p $(VIEWS_OUT)
	python3 scripts/corner_spef.py --scale "$(VIEW_CAP_SCALE_$*)" $< $@

# TIMING VIEWS
$(VIEWS_OUT)/mci_%.lib: $(VIEWS_IN)/mci.def $(VIEWS_OUT)/mci_%.spef $(VIEWS_WORK)/mci_func_views.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_OUT)
	@FLOW_IN=$(VIEWS_IN)/mci.odb FLOW_SPEFS="$(call view_role,$*) $(VIEWS_OUT)/mci_$*.spef" \
	  FLOW_SDC=$(VIEWS_WORK)/mci_func_views.sdc FLOW_CORNERS=$(call view_role,$*) FLOW_LIB=$@ \
	  FLOW_THREADS=$(VIEWS_THREADS) FLOW_HOOKS=$(HOOKS) \
	  $(RUN) views_$* $(VIEWS_LOGS)/views_$*.log $(LAYOUT) flow/views.tcl
	$(call check_view_log,$(VIEWS_LOGS)/views_$*.log)

# The abstract and the constraints come from one session with the corners of the layout stages. The written
# constraints name the slow library in set_driving_cell, which a session at another corner lacks, so the name
# is taken out.
$(VIEWS_OUT)/mci.lef $(VIEWS_OUT)/mci.sdc &: $(VIEWS_IN)/mci.def $(VIEWS_OUT)/mci_slow_1p08V_125C.spef \
  $(VIEWS_OUT)/mci_fast_1p32V_m40C.spef $(FUNC_SDC) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	@FLOW_IN=$(VIEWS_IN)/mci.odb FLOW_SDC=$(FUNC_SDC) FLOW_CORNERS="slow fast" \
	  FLOW_SPEFS="slow $(VIEWS_OUT)/mci_slow_1p08V_125C.spef fast $(VIEWS_OUT)/mci_fast_1p32V_m40C.spef" \
	  FLOW_LEF=$(VIEWS_OUT)/mci.lef FLOW_SDC_OUT=$(VIEWS_WORK)/mci_written.sdc FLOW_THREADS=$(VIEWS_THREADS) \
	  FLOW_HOOKS=$(HOOKS) $(RUN) views_abstract $(VIEWS_LOGS)/views_abstract.log $(LAYOUT) flow/views.tcl
	$(call check_view_log,$(VIEWS_LOGS)/views_abstract.log)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(VIEWS_WORK)/mci_written.sdc > $(VIEWS_OUT)/mci.sdc

# The chip's scan timing needs the shift mode too, written the same way from a session of its own.
$(VIEWS_OUT)/mci_shift.sdc: $(VIEWS_IN)/mci.def $(VIEWS_OUT)/mci_slow_1p08V_125C.spef \
  $(VIEWS_OUT)/mci_fast_1p32V_m40C.spef $(SHIFT_SDC) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	@FLOW_IN=$(VIEWS_IN)/mci.odb FLOW_SDC=$(SHIFT_SDC) FLOW_CORNERS="slow fast" \
	  FLOW_SPEFS="slow $(VIEWS_OUT)/mci_slow_1p08V_125C.spef fast $(VIEWS_OUT)/mci_fast_1p32V_m40C.spef" \
	  FLOW_SDC_OUT=$(VIEWS_WORK)/mci_shift_written.sdc FLOW_THREADS=$(VIEWS_THREADS) \
	  FLOW_HOOKS=$(HOOKS) $(RUN) views_shift $(VIEWS_LOGS)/views_shift.log $(LAYOUT) flow/views.tcl
	$(call check_view_log,$(VIEWS_LOGS)/views_shift.log)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(VIEWS_WORK)/mci_shift_written.sdc > $@

$(VIEWS_OUT)/mci.v: $(VIEWS_IN)/mci.def
	@mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_IN)/mci.v $@

$(VIEWS_OUT)/mci.gds: $(VIEWS_IN)/mci.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

# OpenSTA reads the netlist, the parasitics and the constraints at each corner, apart from the layout tools.
# The committed pin order must be that of the final DEF. It is generated from the 115 MHz grade's layout, whose
# hash its first line names, so the 130 MHz grade's pin order is compared from the second line on.
PIN_ORDER_FROM = $(if $(GRADE_TAG),2,1)
$(VIEWS_WORK)/check_views.txt: $(VIEW_FILES) $(VIEWS_WORK)/mci_func_views.sdc scripts/check_views.py \
  scripts/pin_order.py scripts/check_view_sdc.tcl scripts/unclocked_registers.tcl rtl/mci.sv doc/pins.rst
	python3 scripts/check_views.py --rtl rtl/mci.sv --settings flow/settings.tcl --def $(VIEWS_IN)/mci.def \
	  --sdc $(VIEWS_WORK)/mci_func_views.sdc --views $(VIEWS_OUT) \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(call view_role,$(corner))=$(VIEWS_OUT)/mci_$(corner).lib \
	    --spef $(call view_role,$(corner))=$(VIEWS_OUT)/mci_$(corner).spef) \
	  > $@.part || { cat $@.part; exit 1; }
	@for sdc in mci.sdc mci_shift.sdc; do for corner in $(foreach corner,$(VIEW_CORNERS),$(call view_role,$(corner))); do \
	  VIEWS=$(VIEWS_OUT) VIEW_SDC=$$sdc VIEW_CORNER=$$corner sta -no_splash -exit scripts/check_view_sdc.tcl \
	    > $(VIEWS_LOGS)/view_sdc_$${sdc%.sdc}_$$corner.log 2>&1 || \
	    { tail -n 25 $(VIEWS_LOGS)/view_sdc_$${sdc%.sdc}_$$corner.log; exit 1; }; \
	  grep '^view sdc:' $(VIEWS_LOGS)/view_sdc_$${sdc%.sdc}_$$corner.log >> $@.part; \
	done; done
	python3 scripts/pin_order.py --def $(VIEWS_IN)/mci.def --out $(VIEWS_WORK)/pins.rst > /dev/null
	@tail -n +$(PIN_ORDER_FROM) $(VIEWS_WORK)/pins.rst > $(VIEWS_WORK)/pins_body.rst
	@tail -n +$(PIN_ORDER_FROM) doc/pins.rst > $(VIEWS_WORK)/pins_committed.rst
	@cmp -s $(VIEWS_WORK)/pins_body.rst $(VIEWS_WORK)/pins_committed.rst || { cat $@.part; \
	  echo "views: doc/pins.rst is not the pin order of $(VIEWS_IN)/mci.def, see make pin-order" >&2; exit 1; }
	@mv $@.part $@
	@cat $@

# PIN ORDER
pin-order: $(VIEWS_IN)/mci.def
	python3 scripts/pin_order.py --def $< --out doc/pins.rst

# TEST OF THE VIEW CHECKS
test-views: $(VIEWS_WORK)/check_views.txt
	bash tests/test_check_views.sh $(VIEWS_OUT) $(VIEWS_IN)/mci.def $(VIEWS_WORK)/mci_func_views.sdc $(VIEWS_TESTS)/views

# PORT TIMING AGAINST SIGN-OFF
# OpenSTA times the flat netlist on each corner's parasitics with the functional constraints, driving cells
# included, and the comparison sets each view's port arcs against it and against the port slacks of sign-off's
# last run. Sign-off's folder is read afresh at every call.
$(VIEWS_WORK)/port_timing_%.tsv: $(VIEWS_OUT)/mci.v $(VIEW_SPEFS) $(FUNC_SDC) scripts/view_port_timing.tcl \
  /opt/signoff/sdc.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS=$(VIEWS_OUT) VIEW_CORNER=$* PORT_SDC=$(FUNC_SDC) PORT_TIMING=$@.part \
	  sta -no_splash -exit scripts/view_port_timing.tcl > $(VIEWS_LOGS)/port_timing_$*.log 2>&1 || \
	  { tail -n 25 $(VIEWS_LOGS)/port_timing_$*.log; exit 1; }
	@if grep -E '^(Warning|Error)' $(VIEWS_LOGS)/port_timing_$*.log | grep -v '$(STA_WARNING_ALLOWED)'; then \
	  echo "views: timing warnings in $(VIEWS_LOGS)/port_timing_$*.log" >&2; exit 1; fi
	@mv $@.part $@

# The views' port arcs against sign-off's timing of the same ports; the basis is in the integration notes.
VIEW_SIGNOFF_TOLERANCE_PS ?= 100
VIEW_PORT_TIMING = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/port_timing_$(call view_role,$(corner)).tsv)
VIEW_COMPARE_ARGS = --sdc $(VIEWS_OUT)/mci.sdc --def $(VIEWS_IN)/mci.def --signoff $(VIEWS_SIGNOFF) \
  --signoff-tolerance-ps $(VIEW_SIGNOFF_TOLERANCE_PS) \
  $(foreach corner,$(VIEW_CORNERS),--spef $(call view_role,$(corner))=$(VIEWS_OUT)/mci_$(corner).spef \
    --flat $(call view_role,$(corner))=$(VIEWS_WORK)/port_timing_$(call view_role,$(corner)).tsv)

compare-views: $(VIEW_FILES) $(VIEW_PORT_TIMING) scripts/compare_view_ports.py scripts/check_views.py
	python3 scripts/compare_view_ports.py $(VIEW_COMPARE_ARGS) \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(call view_role,$(corner))=$(VIEWS_OUT)/mci_$(corner).lib) \
	  --groups $(VIEWS_WORK)/compare_groups.tsv --rows $(VIEWS_WORK)/compare_rows.tsv \
	  --failures $(VIEWS_WORK)/compare_failures.txt \
	  > $(VIEWS_WORK)/compare_ports.txt || { cat $(VIEWS_WORK)/compare_ports.txt; exit 1; }
	@cat $(VIEWS_WORK)/compare_ports.txt

# A fast view written on the typical parasitics, which the comparison must refuse.
$(VIEWS_WORK)/tests/mci_fast_on_typ.lib: $(VIEWS_IN)/mci.def $(VIEWS_OUT)/mci_typ_1p20V_25C.spef \
  $(VIEWS_WORK)/mci_func_views.sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	@FLOW_IN=$(VIEWS_IN)/mci.odb FLOW_SPEFS="fast $(VIEWS_OUT)/mci_typ_1p20V_25C.spef" \
	  FLOW_SDC=$(VIEWS_WORK)/mci_func_views.sdc FLOW_CORNERS=fast FLOW_LIB=$@ FLOW_THREADS=$(VIEWS_THREADS) \
	  FLOW_HOOKS=$(HOOKS) $(RUN) views_fast_on_typ $(VIEWS_LOGS)/views_fast_on_typ.log $(LAYOUT) flow/views.tcl
	$(call check_view_log,$(VIEWS_LOGS)/views_fast_on_typ.log)

test-compare-views: $(VIEW_FILES) $(VIEW_PORT_TIMING) $(VIEWS_WORK)/tests/mci_fast_on_typ.lib \
  scripts/compare_view_ports.py scripts/check_views.py
	SIGNOFF_TOLERANCE_PS=$(VIEW_SIGNOFF_TOLERANCE_PS) bash tests/test_compare_view_ports.sh $(VIEWS_OUT) $(VIEWS_WORK) $(VIEWS_SIGNOFF) $(VIEWS_IN)/mci.def \
	  $(VIEWS_WORK)/tests/mci_fast_on_typ.lib $(VIEWS_TESTS)/compare_views
