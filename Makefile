FLOW_THREADS ?= 4
# SPEED GRADE
# GRADE=130 builds the 130 MHz grade (clk at 7.69 ns) from the same RTL, floorplan and flow into build/flow130 and
# signs it off with signoff/mci_130.toml. Only its functional constraints differ (scripts/check_grade_files.py).
GRADE ?= 115
# Each grade's sign-off configuration; make signoff signs off every grade.
GRADES = 115 130
SIGNOFF_CONFIG_115 = signoff/mci.toml
SIGNOFF_CONFIG_130 = signoff/mci_130.toml
SIGNOFF_FULL_115 = build/signoff-full
SIGNOFF_FULL_130 = build/signoff-130
ifeq ($(GRADE),115)
BUILD ?= build/flow
FUNC_SDC = constraints/mci_func.sdc
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_115)
GRADE_LIMITS = signoff/mci.limits.toml
SIGNOFF_FULL = $(SIGNOFF_FULL_115)
GRADE_TAG =
BENCH_PERIOD_NS = 8.7
GRADE_SETTINGS =
else ifeq ($(GRADE),130)
BUILD ?= build/flow130
FUNC_SDC = constraints/mci_func_130.sdc
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_130)
GRADE_LIMITS = signoff/mci_130.limits.toml
SIGNOFF_FULL = $(SIGNOFF_FULL_130)
# Outputs of the grade's own checks and hand-off land beside the 115 MHz grade's, with this tag.
GRADE_TAG = _130
# The bench runs clk at the design description's period, on its 50 ps grid.
BENCH_PERIOD_NS = 7.7
# The layout stages read the grade's own settings after flow/settings.tcl.
GRADE_SETTINGS = flow/grade_130.tcl
else
$(error GRADE is 115 or 130, not $(GRADE))
endif
# The timer warns that clk and pclk have no common period when the grade's 7.69 ns and pclk's 20 ns share none
# within its search (STA-1010). Every path between them carries a set_max_delay -ignore_clock_latency and a false
# hold, which take the place of that relation, so the sessions that stop on timing warnings let this one pass.
TIMING_WARNING_ALLOWED = ^\[WARNING STA-1010\] No common period was found between clocks clk and pclk\.$$
# The same warning as OpenSTA's own binary prints it
STA_WARNING_ALLOWED = ^Warning 1010: No common period was found between clocks clk and pclk\.$$
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SHIFT_SDC = constraints/mci_shift.sdc
SDC_func = $(FUNC_SDC)
SDC_shift = $(SHIFT_SDC)
LOGS = $(BUILD)/logs
HOOKS = tools/hooks
# The GDS merge needs a Python with klayout's module.
PYTHON_EXE ?= python3
export PYTHON_EXE

include tools/tools.mk

export FLOW_THREADS
export FLOW_GRADE_SETTINGS = $(GRADE_SETTINGS)
export STAMP_TEXT = $(TOOL_VERSIONS)
STAMP = scripts/stamp_inputs.sh
RUN = scripts/run_stage.sh
LAYOUT_COMMON = flow/settings.tcl flow/libraries.tcl /opt/signoff/sdc.tcl $(GRADE_SETTINGS)

.PHONY: all synth floorplan scan_swap power_grid global_place scan_stitch place timing check-floorplan picture channel-picture layout-picture \
  cts timing-cts global_route congestion-picture detail_route route eco final signoff signoff-early test-flow FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/timing_%.stamp $(BUILD)/cts/timing_%.stamp

all: timing timing-cts check-floorplan final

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
	@$(STAMP) $@ $(BUILD)/synth/mci.v $(FUNC_SDC) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@FLOW_NETLIST=$(BUILD)/synth/mci.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD) \
	  $(RUN) floorplan $(LOGS)/floorplan.log $(LAYOUT) flow/floorplan.tcl

# Scripts that a stage sources besides its own
STAGE_SCRIPTS_global_place = scripts/place_read_registers.tcl
STAGE_SCRIPTS_detail_place = scripts/share_ties.tcl scripts/check_trees.tcl scripts/unclocked_registers.tcl

# Each later stage reads the previous stage's database and writes its own, with a DEF beside it.
define layout_stage
$(BUILD)/$(1).stamp: $(BUILD)/$(2).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(2).odb $(FUNC_SDC) flow/$(1).tcl $(STAGE_SCRIPTS_$(1)) $(LAYOUT_COMMON)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@FLOW_IN=$(BUILD)/$(2).odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD) \
	  $(RUN) $(1) $(LOGS)/$(1).log $(LAYOUT) flow/$(1).tcl
endef

$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,power_grid,scan_swap))
$(eval $(call layout_stage,global_place,power_grid))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,spares,scan_stitch))
$(eval $(call layout_stage,detail_place,spares))

# CLOCK TREE
cts: $(BUILD)/clock_tree.odb

$(BUILD)/clock_tree.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/clock_tree.tcl $(wildcard $(HOOKS)/clock_tree*.tcl) \
	  $(wildcard $(HOOKS)/repair*.tcl) scripts/check_trees.tcl scripts/macro_clocks.tcl flow/reset_paths.tcl $(LAYOUT_COMMON)

$(BUILD)/clock_tree.odb: $(BUILD)/clock_tree.stamp
	@FLOW_IN=$(BUILD)/detail_place.odb FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HOOKS=$(HOOKS) FLOW_CORNERS="slow fast" \
	  FLOW_OUT=$(BUILD) $(RUN) clock_tree $(LOGS)/clock_tree.log $(LAYOUT) flow/clock_tree.tcl

# ROUTING
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
route: detail_route

$(BUILD)/global_route.stamp: $(BUILD)/clock_tree.odb FORCE
	@$(STAMP) $@ $(BUILD)/clock_tree.odb $(FUNC_SDC) $(SHIFT_SDC) flow/global_route.tcl $(wildcard $(HOOKS)/repair*.tcl) \
	  flow/reset_paths.tcl $(LAYOUT_COMMON)

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	@FLOW_IN=$(BUILD)/clock_tree.odb FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_CORNERS="slow fast" \
	  FLOW_HOOKS=$(HOOKS) FLOW_OUT=$(BUILD) $(RUN) global_route $(LOGS)/global_route.log $(LAYOUT) flow/global_route.tcl
	@grep '^global route:' $(LOGS)/global_route.log
	python3 scripts/congestion_map.py --def $(BUILD)/global_route.def $(addprefix --lef ,$(FINAL_LEF)) \
	  --report $(BUILD)/global_route_congestion.rpt --out $(BUILD)/global_route_congestion.png

# The south channel's east end, where its wires turn into the gap toward the center band, on one color scale for
# every run
CONGESTION_AREA ?= 1500 150 2100 550
CONGESTION_WORST ?= 8

congestion-picture: $(BUILD)/global_route_congestion_channel.png

$(BUILD)/global_route_congestion_channel.png: $(BUILD)/global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(BUILD)/global_route.def $(addprefix --lef ,$(FINAL_LEF)) \
	  --report $(BUILD)/global_route_congestion.rpt --area $(CONGESTION_AREA) --um-per-pixel 1 \
	  --worst $(CONGESTION_WORST) --out $@

$(BUILD)/detail_route.stamp: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_route.odb $(FUNC_SDC) flow/detail_route.tcl scripts/routed_parasitics.tcl $(LAYOUT_COMMON)

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	@FLOW_IN=$(BUILD)/global_route.odb FLOW_SDC=$(FUNC_SDC) FLOW_CORNERS="slow fast" \
	  FLOW_OUT=$(BUILD) $(RUN) detail_route $(LOGS)/detail_route.log $(LAYOUT) flow/detail_route.tcl
	@grep '^detail route:' $(LOGS)/detail_route.log

# ECO
# The last repairs of slew and hold run on the routed design against its extracted wires, and route again.
eco: $(BUILD)/eco.odb

$(BUILD)/eco.stamp: $(BUILD)/detail_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl scripts/routed_parasitics.tcl \
	  scripts/check_trees.tcl $(wildcard $(HOOKS)/repair*.tcl) flow/reset_paths.tcl $(LAYOUT_COMMON)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	@FLOW_IN=$(BUILD)/detail_route.odb FLOW_SPEF=$(BUILD)/detail_route.spef FLOW_SDC=$(FUNC_SDC) \
	  FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_CORNERS="slow fast" FLOW_HOOKS=$(HOOKS) FLOW_OUT=$(BUILD) \
	  $(RUN) eco $(LOGS)/eco.log $(LAYOUT) flow/eco.tcl
	@grep '^eco:' $(LOGS)/eco.log

# FINAL LAYOUT
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL_LEF = $(PLATFORM)/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FINAL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
final: $(BUILD)/final/mci.gds

$(BUILD)/final.stamp: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb flow/finish.tcl scripts/write_gds.py $(LAYOUT_COMMON)

$(BUILD)/final/mci.def: $(BUILD)/final.stamp
	@FLOW_IN=$(BUILD)/eco.odb FLOW_OUT=$(BUILD) $(RUN) finish $(LOGS)/finish.log $(LAYOUT) flow/finish.tcl

# The GDS is streamed by KLayout with the platform's layer map, and the kit's drawn cells and macros replace
# the LEF abstracts.
$(BUILD)/final/mci.gds: $(BUILD)/final/mci.def
	@$(RUN) gds $(LOGS)/gds.log $(PYTHON_EXE) scripts/write_gds.py --def $< --tech $(PLATFORM)/sg13g2.lyt \
	  $(addprefix --lef ,$(FINAL_LEF)) $(addprefix --gds ,$(FINAL_GDS)) --out $@
	@tail -n 1 $(LOGS)/gds.log

# REPORTS
timing: $(BUILD)/timing_func.txt $(BUILD)/timing_shift.txt

$(BUILD)/timing_%.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.odb $(SDC_$*) flow/report_timing.tcl $(LAYOUT_COMMON)

$(BUILD)/timing_%.txt: $(BUILD)/timing_%.stamp
	@FLOW_IN=$(BUILD)/detail_place.odb FLOW_SDC=$(SDC_$*) FLOW_MODE=$* FLOW_OUT=$(BUILD) \
	  $(RUN) timing_$* $(LOGS)/timing_$*.log $(LAYOUT) flow/report_timing.tcl
	@cat $@

timing-cts: $(BUILD)/cts/timing_func.txt $(BUILD)/cts/timing_shift.txt

$(BUILD)/cts/timing_%.stamp: $(BUILD)/clock_tree.odb FORCE
	@$(STAMP) $@ $(BUILD)/clock_tree.odb $(SDC_$*) flow/report_timing.tcl $(LAYOUT_COMMON)

$(BUILD)/cts/timing_%.txt: $(BUILD)/cts/timing_%.stamp
	@FLOW_IN=$(BUILD)/clock_tree.odb FLOW_SDC=$(SDC_$*) FLOW_MODE=$* FLOW_OUT=$(BUILD)/cts FLOW_CLOCK_TREE=1 FLOW_CORNERS="slow fast" \
	  $(RUN) timing_cts_$* $(LOGS)/timing_cts_$*.log $(LAYOUT) flow/report_timing.tcl
	@cat $@

check-floorplan: $(BUILD)/check_floorplan.txt

$(BUILD)/check_floorplan.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/detail_place.def $(BUILD)/scan_swap.def scripts/check_floorplan.py scripts/eco_patch.py flow/pins.tcl \
	  flow/settings.tcl

$(BUILD)/check_floorplan.txt: $(BUILD)/check_floorplan.stamp
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pins.tcl --start $(BUILD)/scan_swap.def \
	  $(BUILD)/detail_place.def > $@.part || (cat $@.part; exit 1)
	@mv $@.part $@
	@cat $@

# The picture comes from OpenROAD, which reads the DEF.
picture: $(BUILD)/detail_place.png

$(BUILD)/detail_place.png: $(BUILD)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/detail_place.def FLOW_PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The final layout, whole, as in runs/layout.png (115 MHz grade) and runs/layout-130.png
layout-picture: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/mci.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$< FLOW_PICTURE=$@ openroad -gui -exit flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1
	@test -s $@ || { tail -n 5 $(LOGS)/layout_picture.log; exit 1; }

# A close-up of the south channel's middle column, with the read registers marked along both pin edges.
CHANNEL_AREA ?= 1000 150 1900 460

channel-picture: $(BUILD)/channel.png

$(BUILD)/channel.png: $(BUILD)/final/mci.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(BUILD)/final/mci.def FLOW_PICTURE=$@ FLOW_AREA="$(CHANNEL_AREA)" \
	  FLOW_HIGHLIGHT="*read_data*" openroad -gui -exit flow/picture.tcl > $(LOGS)/channel_picture.log 2>&1

# SIGN-OFF
# make signoff signs off every design whose figures runs/signoff.csv records, and fails first if the record holds
# a design that it does not sign off (scripts/check_record_names.py): the 115 MHz grade (signoff/mci.toml) and the
# 130 MHz grade (signoff/mci_130.toml), one after the other. For each grade it builds the layout, runs sign-off,
# and then the mutant list, the own checks, the slew report, the virus ratio, the worst paths by group, the
# hand-off figures and the views. Then it compares the two grades' layouts. Every grade runs even when one fails,
# and make signoff fails if any step failed. SIGNOFF_GRADES=130 signs off one grade alone.
# SIGNOFF_FLAGS=--record writes each run's figures into runs/signoff.csv, as a release does. HANDOFF_RUN=rNN writes
# the hand-off figures into doc/handoff.rst and doc/handoff_130.rst under that run's name; without it they land in
# build/handoff/handoff.rst and build/handoff_130/handoff.rst.
# A sign-off takes long. It reads no terminal, writes its log beside its folder, and waits for any other sign-off
# from this folder to end first, so make signoff may run as a background job.
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= $(GRADES)

.PHONY: signoff-grade check-record-names test-record-names

signoff: check-record-names
	@status=0; for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || { echo "signoff: the $$grade MHz grade failed" >&2; status=1; }; \
	done; \
	if [ "$(strip $(SIGNOFF_GRADES))" = "$(strip $(GRADES))" ] && [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory compare-grades || status=1; \
	fi; \
	$(foreach grade,$(SIGNOFF_GRADES),echo "signoff, $(grade) MHz grade: $$(tail -n 1 $(SIGNOFF_FULL_$(grade)).log 2>/dev/null \
	  || echo no sign-off log)";) \
	exit $$status

check-record-names:
	python3 scripts/check_record_names.py --record runs/signoff.csv $(foreach grade,$(GRADES),$(SIGNOFF_CONFIG_$(grade)))

test-record-names:
	bash tests/test_record_names.sh build/tests/record_names

signoff-grade: all
	@mkdir -p build
	flock build/signoff.lock signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL) < /dev/null \
	  > $(SIGNOFF_FULL).log 2>&1; \
	  status=$$?; tail -n 1 $(SIGNOFF_FULL).log; exit $$status
	$(MAKE) mutant-list own-checks slew-report power-ratio-final path-groups handoff-figures views test-compare-views

# Drawn mutants and their verdicts, against those of the last release
MUTANT_BASE ?= runs/excerpts/r18-mutants.tsv

.PHONY: mutant-list test-mutant-list mutant-random-init

mutant-list:
	python3 scripts/mutant_list.py $(SIGNOFF_OUT) --compare $(MUTANT_BASE)

test-mutant-list:
	sh tests/test_mutant_list.sh $(SIGNOFF_OUT) build/tests/mutant_list

# Mutant 24 against the RTL from random start states, as a patched copy of the RTL and in sign-off's own model
MUTANT_PATCH ?= tests/cases/mutant24_col_return_no_reset.patch
MUTANT_NUMBER ?= 24
MUTANT_SEEDS ?= 1-16

mutant-random-init:
	python3 scripts/mutant_random_init.py --patch $(MUTANT_PATCH) --number $(MUTANT_NUMBER) --seeds $(MUTANT_SEEDS) \
	  --signoff $(SIGNOFF_OUT) --out build/mutant_random_init

signoff-early: $(BUILD)/detail_place.odb
	signoff run signoff/mci.toml --early $(BUILD)/detail_place.def --out build/signoff-early-flow

# TESTS OF THE FLOW'S OWN CHECKS
test-flow: $(BUILD)/clock_tree.odb
	sh tests/test_check_floorplan.sh build/tests
	LAYOUT="$(LAYOUT)" sh tests/test_layout_checks.sh $(BUILD) build/tests

test-own-checks: test-flow test-pgrid test-density-report
	sh tests/test_clock_report.sh $(BUILD)
	sh tests/test_clock_ports.sh $(BUILD) $(SIGNOFF_OUT) build/tests/clock_ports
	sh tests/test_reset_timing.sh $(BUILD)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" sh tests/test_reset_x.sh
	sh tests/test_scan_flush.sh $(BUILD)/final/mci.v $(BUILD)/scan_chains.txt
	sh tests/test_read_registers.sh $(BUILD)/final/mci.def build/tests/read_registers
	sh tests/test_spares.sh $(BUILD) build/tests/spares

# POWER INTEGRITY
# Static drop at an assumed activity on the clock-tree database, fed at the supply taps alone.
PGRID_THREADS ?= 4
IR_DB ?= $(BUILD)/clock_tree.odb
IR_ACTIVITY ?= 0.5
IR_OUT ?= $(BUILD)/ir

.PHONY: ir clock-buffer-drop test-pgrid

ir: $(IR_OUT)/ir_report.txt

$(IR_OUT)/ir.stamp: $(IR_DB) FORCE
	@STAMP_TEXT="$(STAMP_TEXT) activity $(IR_ACTIVITY)" $(STAMP) $@ $(IR_DB) $(FUNC_SDC) scripts/ir_report.tcl \
	  scripts/ir_report.py flow/settings.tcl

$(IR_OUT)/ir_report.txt: $(IR_OUT)/ir.stamp
	python3 scripts/ir_report.py --tool "$(LAYOUT)" --db $(IR_DB) --sdc $(FUNC_SDC) --activity $(IR_ACTIVITY) \
	  --threads $(PGRID_THREADS) --out $(IR_OUT)

clock-buffer-drop: $(IR_OUT)/ir_report.txt
	python3 scripts/clock_buffer_drop.py --ir $(IR_OUT) --out $(IR_OUT)/clock_cells_drop.tsv

test-pgrid:
	sh tests/test_ir_checks.sh build/tests/pgrid

# OWN CHECKS
# What sign-off does not measure: skew and insertion delay with the macros' clock pins, drop at every clock cell
# at sign-off's virus power, the four-state reset simulation and the scan flush.
SIGNOFF_OUT ?= $(SIGNOFF_FULL)
CLOCK_OUT ?= $(BUILD)/clocks

.PHONY: clock-report clock-ports signoff-clock-drop reset-timing reset-x scan-flush read-registers own-checks spares

clock-report: $(BUILD)/final/mci.gds
	@mkdir -p $(CLOCK_OUT)
	CLOCK_DEF=$(BUILD)/final/mci.def CLOCK_SPEF=$(BUILD)/eco.spef CLOCK_REPORT=$(CLOCK_OUT)/clocks.txt \
	  CLOCK_SKEW_LIMIT=0.6 openroad -exit -no_init scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || \
	  { tail -n 12 $(LOGS)/clock_report.log; exit 1; }
	@cat $(CLOCK_OUT)/clocks.txt

signoff-clock-drop: $(BUILD)/final/mci.gds
	@mkdir -p $(CLOCK_OUT)
	CLOCK_DEF=$(BUILD)/final/mci.def CLOCK_CELLS=$(CLOCK_OUT)/clock_cells.tsv \
	  openroad -exit -no_init scripts/signoff_clock_cells.tcl > $(LOGS)/clock_cells.log 2>&1
	ln -sf $(abspath $(SIGNOFF_OUT))/ir/VDD.voltage.csv $(CLOCK_OUT)/VDD.voltage.csv
	ln -sf $(abspath $(SIGNOFF_OUT))/ir/VSS.voltage.csv $(CLOCK_OUT)/VSS.voltage.csv
	python3 scripts/clock_buffer_drop.py --ir $(CLOCK_OUT) --out $(CLOCK_OUT)/clock_cells_drop.tsv

# Each clock port's stub into its root buffer, on sign-off's parasitics at each corner
CLOCK_PORT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_PORT_ARGS = --def $(BUILD)/final/mci.def --port clk --port pclk --max-distance-um 25 --max-load-pf 0.05 \
  $(foreach corner,$(CLOCK_PORT_CORNERS),--spef $(firstword $(subst _, ,$(corner)))=$(SIGNOFF_OUT)/parasitics/$(corner).spef \
    --lib $(firstword $(subst _, ,$(corner)))=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

clock-ports: $(BUILD)/final/mci.gds
	@mkdir -p $(CLOCK_OUT)
	python3 scripts/clock_ports.py $(CLOCK_PORT_ARGS) > $(CLOCK_OUT)/clock_ports.txt || { cat $(CLOCK_OUT)/clock_ports.txt; exit 1; }
	@cat $(CLOCK_OUT)/clock_ports.txt

reset-timing: $(BUILD)/final/mci.gds
	RESET_DEF=$(BUILD)/final/mci.def RESET_SPEF=$(BUILD)/eco.spef RESET_SDC=$(FUNC_SDC) openroad -exit -no_init scripts/reset_timing.tcl \
	  > $(LOGS)/reset_timing.log 2>&1; status=$$?; grep -E 'worst setup|reset timing' $(LOGS)/reset_timing.log; \
	  exit $$status

reset-x:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" sh tests/test_reset_x.sh

scan-flush: $(BUILD)/final/mci.gds
	sh tests/test_scan_flush.sh $(BUILD)/final/mci.v $(BUILD)/scan_chains.txt

# Read registers at their macro pins, on sign-off's extracted wires at the slow and the fast corner.
READ_OUT ?= $(BUILD)/read_registers
READ_LIMIT_UM ?= 40

read-registers: $(BUILD)/final/mci.gds
	@mkdir -p $(READ_OUT)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  READ_DEF=$(BUILD)/final/mci.def READ_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    READ_CORNER=$${corner%%_*} READ_LIMIT_UM=$(READ_LIMIT_UM) READ_REPORT=$(READ_OUT)/$$corner.txt \
	    openroad -exit -no_init scripts/read_registers.tcl > $(READ_OUT)/$$corner.log 2>&1; status=$$?; \
	  grep '^read registers:' $(READ_OUT)/$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# Spare cells in the final layout: each one of the plan's count, tied, open and fixed where detailed placement
# put it.
spares: $(BUILD)/spares.txt

$(BUILD)/spares.txt: $(BUILD)/final/mci.def $(BUILD)/detail_place.def scripts/list_spares.py scripts/check_floorplan.py \
  scripts/eco_patch.py flow/settings.tcl
	python3 scripts/list_spares.py --settings flow/settings.tcl --placed $(BUILD)/detail_place.def $< > $@.part \
	  || (grep -E '^FAIL|^spares' $@.part | head -n 20; exit 1)
	@mv $@.part $@
	@sed -n '/^type /,$$p' $@

# TOPMETAL2 SPACE BESIDE WIDE LINES
# The deck that sign-off runs as the project's own (decks.own), here on the final GDS alone: any marker fails.
.PHONY: topmetal2-space test-topmetal2-space
$(BUILD)/final/topmetal2_space.txt: $(BUILD)/final/mci.gds rules/topmetal2_wide_space.drc scripts/drc_markers.py
	klayout -b -r rules/topmetal2_wide_space.drc -rd input=$(abspath $<) -rd top_cell=mci \
	  -rd report=$(abspath $(BUILD)/final/topmetal2_space.lyrdb) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	python3 scripts/drc_markers.py $(BUILD)/final/topmetal2_space.lyrdb > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

topmetal2-space: $(BUILD)/final/topmetal2_space.txt

test-topmetal2-space:
	bash tests/test_topmetal2_space.sh build/tests/topmetal2_space

own-checks: check-floorplan clock-report clock-ports signoff-clock-drop reset-timing reset-x scan-flush read-registers spares \
  topmetal2-space

include tools/equivalence.mk
include ci.mk
include power.mk
include irmaps.mk
include views.mk
include paths.mk
include slew.mk
include handoff.mk
include masks.mk
include eco.mk
include cdc.mk
include density.mk
include fill.mk
include grades.mk
