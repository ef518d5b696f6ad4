# IR MAPS
# Static drop with the activity of the workload and virus dumps of the power run on the final netlist, on the
# final layout and on the same synthesized netlist laid out again with the first power grid, that of b11abb9.
IRMAPS = build/irmaps
IRMAPS_THREADS ?= 4
IRMAPS_VCD ?= build/power$(GRADE_TAG)/final
IRMAPS_SCALE_PCT ?= 1.6
IRMAPS_PICTURES = runs/ir
IRMAPS_RUNS = workload virus
FIRST_GRID = b11abb9
FIRST_GRID_TREE = $(IRMAPS)/tree
FIRST_GRID_BUILD = $(abspath $(IRMAPS)/before/flow)
FIRST_GRID_BLOCK = $(IRMAPS)/first_grid_block.tcl

.PHONY: ir-maps ir-maps-after ir-maps-before first-grid-layout
# Each run takes all the threads allowed, so they go one at a time.
.NOTPARALLEL: ir-maps

ir-maps: ir-maps-after ir-maps-before
	@mkdir -p $(IRMAPS_PICTURES)
	@for stage in before after; do \
	  for run in $(IRMAPS_RUNS); do \
	    for rail in VDD VSS; do \
	      cp $(IRMAPS)/$$stage/$$run/$$rail.png $(IRMAPS_PICTURES)/$$stage-$$run-$$rail.png || exit 1; \
	    done; \
	  done; \
	done
	@{ printf 'stage\trun\t'; head -n 1 $(IRMAPS)/after/virus/summary.tsv; \
	  for stage in before after; do \
	    for run in $(IRMAPS_RUNS); do \
	      sed "1d; s|^|$$stage\t$$run\t|" $(IRMAPS)/$$stage/$$run/summary.tsv; \
	    done; \
	  done; } > $(IRMAPS)/summary.tsv
	@column -t -s "$$(printf '\t')" $(IRMAPS)/summary.tsv

# The runs on the final layout must meet the limits. Those on the first grid are only reported.
ir-maps-after: $(BUILD)/final/mci.def
	@for run in $(IRMAPS_RUNS); do \
	  scripts/ir_workloads.sh --tool "$(LAYOUT)" --db $(BUILD)/final/mci.odb --spef $(BUILD)/eco.spef \
	    --vcd $(IRMAPS_VCD)/$$run/activity.vcd --scale-pct $(IRMAPS_SCALE_PCT) --threads $(IRMAPS_THREADS) \
	    --max-without 0 --out $(IRMAPS)/after/$$run || exit $$?; \
	done

ir-maps-before: first-grid-layout
	@for run in $(IRMAPS_RUNS); do \
	  scripts/ir_workloads.sh --tool "$(LAYOUT)" --db $(FIRST_GRID_BUILD)/final/mci.odb \
	    --spef $(FIRST_GRID_BUILD)/eco.spef --vcd $(IRMAPS_VCD)/$$run/activity.vcd --scale-pct $(IRMAPS_SCALE_PCT) \
	    --threads $(IRMAPS_THREADS) --out $(IRMAPS)/before/$$run --report-only || exit $$?; \
	done

# FIRST GRID
# A scratch tree links every file of this one but the power grid script and the POWER GRID block of the
# settings, which come from b11abb9. Its build starts from a copy of this build's scan-swapped floorplan, so
# the synthesized netlist and the macro places are the same, and runs the stages from the power grid on.
first-grid-layout: $(BUILD)/scan_swap.odb
	@rm -rf $(FIRST_GRID_TREE) $(FIRST_GRID_BUILD)
	@mkdir -p $(FIRST_GRID_TREE)/flow $(FIRST_GRID_BUILD)
	@for entry in Makefile $(wildcard *.mk) tools scripts constraints rtl tb tests; do \
	  [ -e $(FIRST_GRID_TREE)/$$entry ] || ln -s $(CURDIR)/$$entry $(FIRST_GRID_TREE)/$$entry; \
	done
	@for file in flow/*; do \
	  ln -s $(CURDIR)/$$file $(FIRST_GRID_TREE)/$$file; \
	done
	@rm $(FIRST_GRID_TREE)/flow/power_grid.tcl $(FIRST_GRID_TREE)/flow/settings.tcl
	git show $(FIRST_GRID):flow/power_grid.tcl > $(FIRST_GRID_TREE)/flow/power_grid.tcl
	git show $(FIRST_GRID):flow/settings.tcl > $(IRMAPS)/first_grid_settings.tcl
	sed -n '/^# POWER GRID$$/,/^$$/p' $(IRMAPS)/first_grid_settings.tcl > $(FIRST_GRID_BLOCK)
	awk -v block=$(FIRST_GRID_BLOCK) \
	  '/^# POWER GRID$$/ { while ((getline line < block) > 0) print line; skip = 1; next } \
	   skip && /^$$/ { skip = 0; next } !skip' flow/settings.tcl > $(FIRST_GRID_TREE)/flow/settings.tcl
	@sed -n '/^# POWER GRID$$/,/^$$/p' $(FIRST_GRID_TREE)/flow/settings.tcl > $(IRMAPS)/first_grid_block_check.tcl
	@if [ ! -s $(FIRST_GRID_BLOCK) ] || ! cmp -s $(FIRST_GRID_BLOCK) $(IRMAPS)/first_grid_block_check.tcl; then \
	  echo "first grid: the POWER GRID block of the settings was not replaced"; exit 1; \
	fi
	@diff flow/settings.tcl $(FIRST_GRID_TREE)/flow/settings.tcl || true
	cp -r $(BUILD)/synth $(FIRST_GRID_BUILD)/synth
	cp $(BUILD)/scan_swap.odb $(BUILD)/scan_swap.def $(FIRST_GRID_BUILD)/
	$(MAKE) -C $(FIRST_GRID_TREE) BUILD=$(FIRST_GRID_BUILD) FLOW_THREADS=$(IRMAPS_THREADS) \
	  -o $(FIRST_GRID_BUILD)/scan_swap.odb $(FIRST_GRID_BUILD)/final/mci.def

# CROSS-CHECK
# OpenROAD repeats the virus runs from the DEFs of both layouts, with its own power and its own grid solver.
# Its figures are reported beside the others and meet no limit. It needs the first grid's layout of ir-maps.
IRMAPS_OPEN_TOOL = openroad -exit -no_init

.PHONY: ir-maps-open

ir-maps-open:
	scripts/ir_workloads.sh --tool "$(IRMAPS_OPEN_TOOL)" --db $(BUILD)/final/mci.def --spef $(BUILD)/eco.spef \
	  --vcd $(IRMAPS_VCD)/virus/activity.vcd --scale-pct $(IRMAPS_SCALE_PCT) --threads $(IRMAPS_THREADS) \
	  --out $(IRMAPS)/open/after-virus --report-only
	scripts/ir_workloads.sh --tool "$(IRMAPS_OPEN_TOOL)" --db $(FIRST_GRID_BUILD)/final/mci.def \
	  --spef $(FIRST_GRID_BUILD)/eco.spef --vcd $(IRMAPS_VCD)/virus/activity.vcd --scale-pct $(IRMAPS_SCALE_PCT) \
	  --threads $(IRMAPS_THREADS) --out $(IRMAPS)/open/before-virus --report-only

# TEST OF THE SCRIPT
.PHONY: test-ir-maps

test-ir-maps:
	bash tests/test_ir_workloads.sh build/tests/ir_workloads
