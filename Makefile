FLOW_THREADS ?= 6
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC = constraints/mci_func.sdc
SHIFT_SDC = constraints/mci_shift.sdc
LOGS = $(BUILD)/logs
HOOKS = tools/hooks

include tools/tools.mk

export FLOW_THREADS
export STAMP_TEXT = $(TOOL_VERSIONS)
STAMP = scripts/stamp_inputs.sh
RUN = scripts/run_stage.sh
LAYOUT_COMMON = flow/settings.tcl flow/libraries.tcl /opt/signoff/sdc.tcl

.PHONY: all synth floorplan scan_swap power_grid global_place scan_stitch place timing check-floorplan picture \
  cts timing-cts route signoff-early test-flow FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/timing_%.stamp $(BUILD)/cts/timing_%.stamp

all: timing check-floorplan

# SYNTHESIS
synth: $(BUILD)/synth/mci.v

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl scripts/cell_counts.py /opt/signoff/sdc.tcl

$(BUILD)/synth/mci.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth
	@$(RUN) synth $(LOGS)/synth.log $(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES)
	python3 scripts/cell_counts.py $@ > $(BUILD)/synth/cell_counts.txt
	@cat $(BUILD)/synth/cell_counts.txt

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
scan_swap: $(BUILD)/scan_swap.odb
power_grid: $(BUILD)/power_grid.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/detail_place.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth/mci.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/mci.v $(FUNC_SDC) flow/floorplan.tcl $(LAYOUT_COMMON)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@FLOW_NETLIST=$(BUILD)/synth/mci.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD) \
	  $(RUN) floorplan $(LOGS)/floorplan.log $(LAYOUT) flow/floorplan.tcl

# Each later stage reads the previous stage's database and writes its own, with a DEF beside it.
define layout_stage
$(BUILD)/$(1).stamp: $(BUILD)/$(2).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(2).odb $(FUNC_SDC) flow/$(1).tcl $(LAYOUT_COMMON)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@FLOW_IN=$(BUILD)/$(2).odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD) \
	  $(RUN) $(1) $(LOGS)/$(1).log $(LAYOUT) flow/$(1).tcl
endef

$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,power_grid,scan_swap))
$(eval $(call layout_stage,global_place,power_grid))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,detail_place,scan_stitch))

# CLOCK TREE
cts: $(BUILD)/clock_tree.odb

$(BUILD)/clock_tree.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/clock_tree.tcl $(wildcard $(HOOKS)/clock_tree*.tcl) \
	  $(LAYOUT_COMMON)

$(BUILD)/clock_tree.odb: $(BUILD)/clock_tree.stamp
	@FLOW_IN=$(BUILD)/detail_place.odb FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HOOKS=$(HOOKS) FLOW_CORNERS="slow fast" \
	  FLOW_OUT=$(BUILD) $(RUN) clock_tree $(LOGS)/clock_tree.log $(LAYOUT) flow/clock_tree.tcl

# ROUTING
route: $(BUILD)/route.odb

$(BUILD)/route.stamp: $(BUILD)/clock_tree.odb FORCE
	@$(STAMP) $@ $(BUILD)/clock_tree.odb $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(LAYOUT_COMMON)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	@FLOW_IN=$(BUILD)/clock_tree.odb FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_CORNERS="slow fast" \
	  FLOW_OUT=$(BUILD) $(RUN) route $(LOGS)/route.log $(LAYOUT) flow/route.tcl
	@grep '^route:' $(LOGS)/route.log

# REPORTS
timing: $(BUILD)/timing_func.txt $(BUILD)/timing_shift.txt

$(BUILD)/timing_%.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.odb constraints/mci_$*.sdc flow/report_timing.tcl $(LAYOUT_COMMON)

$(BUILD)/timing_%.txt: $(BUILD)/timing_%.stamp
	@FLOW_IN=$(BUILD)/detail_place.odb FLOW_SDC=constraints/mci_$*.sdc FLOW_MODE=$* FLOW_OUT=$(BUILD) \
	  $(RUN) timing_$* $(LOGS)/timing_$*.log $(LAYOUT) flow/report_timing.tcl
	@cat $@

timing-cts: $(BUILD)/cts/timing_func.txt $(BUILD)/cts/timing_shift.txt

$(BUILD)/cts/timing_%.stamp: $(BUILD)/clock_tree.odb FORCE
	@$(STAMP) $@ $(BUILD)/clock_tree.odb constraints/mci_$*.sdc flow/report_timing.tcl $(LAYOUT_COMMON)

$(BUILD)/cts/timing_%.txt: $(BUILD)/cts/timing_%.stamp
	@FLOW_IN=$(BUILD)/clock_tree.odb FLOW_SDC=constraints/mci_$*.sdc FLOW_MODE=$* FLOW_OUT=$(BUILD)/cts FLOW_CLOCK_TREE=1 FLOW_CORNERS="slow fast" \
	  $(RUN) timing_cts_$* $(LOGS)/timing_cts_$*.log $(LAYOUT) flow/report_timing.tcl
	@cat $@

check-floorplan: $(BUILD)/check_floorplan.txt

$(BUILD)/check_floorplan.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.def $(BUILD)/scan_swap.def scripts/check_floorplan.py flow/settings.tcl

$(BUILD)/check_floorplan.txt: $(BUILD)/check_floorplan.stamp
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --start $(BUILD)/scan_swap.def \
	  $(BUILD)/detail_place.def > $@.part || (cat $@.part; exit 1)
	@mv $@.part $@
	@cat $@

# The picture comes from OpenROAD, which reads the DEF.
picture: $(BUILD)/detail_place.png

$(BUILD)/detail_place.png: $(BUILD)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/detail_place.def FLOW_PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

signoff-early: $(BUILD)/detail_place.odb
	signoff run signoff/mci.toml --early $(BUILD)/detail_place.def --out build/signoff-early-flow

# TESTS OF THE FLOW'S OWN CHECKS
test-flow:
	sh tests/test_check_floorplan.sh build/tests
