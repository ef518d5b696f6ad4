# ECO: CONFIDENCE.FORCE_BLEND ON THE BASE LAYERS OF RELEASE 1.2
# The frozen design's RTL, bench and model stay as they are, and the patches in eco/ are applied to a copy.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_PLUSARGS ?= +test=force_blend +test=force_reset

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/design.json

$(ECO_BUILD)/sources.stamp: FORCE
	@STAMP_TEXT="$(ECO_PLUSARGS)" $(STAMP) $@ $(ECO_PATCHES) design.json scripts/eco_sources.py \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.stamp
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES)) \
	  $(addprefix --plusarg ,$(ECO_PLUSARGS))

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO layout against this netlist, so it comes from the frozen design's synthesis script.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: $(ECO_BUILD)/synth/mci.v

$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl scripts/cell_counts.py /opt/signoff/sdc.tcl

$(ECO_BUILD)/synth/mci.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/synth
	@$(RUN) eco_synth $(ECO_BUILD)/logs/synth.log $(SYNTHESIZE) $(ECO_BUILD)/synth $(FUNC_SDC) $(ECO_RTL_FILES)
	python3 scripts/cell_counts.py $@ > $(ECO_BUILD)/synth/cell_counts.txt

# LAYOUT
# The ECO starts from release 1.2's routed database, which this tree's flow rebuilds, and stops unless its final
# DEF is the one signed off.
ECO_PATCH ?= eco/force_blend.eco
ECO_BASE_SHA256 = d2f6d0d4f1cff8d3

.PHONY: eco-base eco-layout

eco-base: $(ECO_BUILD)/base.txt

$(ECO_BUILD)/base.txt: $(BUILD)/final/mci.def $(BUILD)/final/mci.gds
	@mkdir -p $(ECO_BUILD)
	@hash=$$(sha256sum $< | cut -c1-16); if [ "$$hash" != "$(ECO_BASE_SHA256)" ]; then \
	  echo "eco: $< has sha256 $$hash..., not release 1.2's $(ECO_BASE_SHA256)" >&2; exit 1; fi
	sha256sum $(BUILD)/final/mci.def $(BUILD)/final/mci.odb $(BUILD)/final/mci.gds > $@

eco-layout: $(ECO_BUILD)/final/mci.gds

$(ECO_BUILD)/eco_patch.stamp: $(ECO_BUILD)/base.txt FORCE
	@$(STAMP) $@ $(ECO_BUILD)/base.txt $(ECO_PATCH) flow/eco_patch.tcl scripts/routed_parasitics.tcl $(LAYOUT_COMMON)

$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/eco_patch.stamp
	@FLOW_IN=$(BUILD)/final/mci.odb ECO_PATCH=$(ECO_PATCH) FLOW_OUT=$(ECO_BUILD) \
	  $(RUN) eco_patch $(ECO_BUILD)/logs/eco_patch.log $(LAYOUT) flow/eco_patch.tcl
	@grep '^eco patch:' $(ECO_BUILD)/logs/eco_patch.log | tail -n 2

$(ECO_BUILD)/final/mci.def: $(ECO_BUILD)/eco_patch.odb flow/finish.tcl
	@FLOW_IN=$(ECO_BUILD)/eco_patch.odb FLOW_OUT=$(ECO_BUILD) $(RUN) eco_finish $(ECO_BUILD)/logs/finish.log $(LAYOUT) \
	  flow/finish.tcl

$(ECO_BUILD)/final/mci.gds: $(ECO_BUILD)/final/mci.def scripts/write_gds.py
	@$(RUN) eco_gds $(ECO_BUILD)/logs/gds.log $(PYTHON_EXE) scripts/write_gds.py --def $< --tech $(PLATFORM)/sg13g2.lyt \
	  $(addprefix --lef ,$(FINAL_LEF)) $(addprefix --gds ,$(FINAL_GDS)) --out $@
	@tail -n 1 $(ECO_BUILD)/logs/gds.log
include tools/eco_equivalence.mk

# REROUTED NETS
# Every net whose routing differs from release 1.2's, against the nets that the patch stage freed.
.PHONY: eco-rerouted

eco-rerouted: $(ECO_BUILD)/rerouted.txt

$(ECO_BUILD)/rerouted.txt: $(ECO_BUILD)/final/mci.def $(BUILD)/final/mci.def scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py $(BUILD)/final/mci.def $< --freed $(ECO_BUILD)/eco_patch_nets.txt > $@.part
	@mv $@.part $@
	@cut -c1-160 $@

# SCAN
# The spare flops join chains in the metal layers, so the chain table is traced again from the ECO's netlist.
.PHONY: eco-scan-flush test-eco-patch test-scan-chains

$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final/mci.def scripts/scan_chains.py
	python3 scripts/scan_chains.py $(ECO_BUILD)/final/mci.v --compare $(BUILD)/scan_chains.txt > $@.part
	@mv $@.part $@

eco-scan-flush: $(ECO_BUILD)/scan_chains.txt
	sh tests/test_scan_flush.sh $(ECO_BUILD)/final/mci.v $(ECO_BUILD)/scan_chains.txt

test-scan-chains: $(BUILD)/final/mci.def
	sh tests/test_scan_chains.sh $(BUILD)/final/mci.v $(BUILD)/scan_chains.txt build/tests/scan_chains

test-eco-patch: $(ECO_BUILD)/base.txt
	LAYOUT="$(LAYOUT)" sh tests/test_eco_patch.sh $(BUILD)/final/mci.odb build/tests/eco_patch

# ECO NETS
# Length, slew and load of every net of the patch, clock arrival at the clock nets' sinks against release 1.2
# (the flow's own extraction of both layouts), and the worst paths through the used spares, for each mode at
# each corner on the parasitics that sign-off extracted from the ECO layout. The clock arrivals of both layouts
# come from the flow's own extraction, so that one engine gives the difference.
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
ECO_NETS_OUT = $(ECO_BUILD)/nets
ECO_NETS_RUNS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ECO_NETS_OUT)/$(mode)_$(corner).tsv))
eco_nets_corner = $(word 2,$(subst _, ,$(notdir $(basename $(1)))))
eco_nets_mode = $(word 1,$(subst _, ,$(notdir $(basename $(1)))))
ECO_NETS_SPEF_slow = slow_1p08V_125C
ECO_NETS_SPEF_typ = typ_1p20V_25C
ECO_NETS_SPEF_fast = fast_1p32V_m40C

.PHONY: eco-nets

eco-nets: $(ECO_NETS_OUT)/nets.tsv

$(ECO_NETS_OUT)/nets.txt: $(ECO_PATCH) scripts/eco_nets.py
	python3 scripts/eco_nets.py list --patch $(ECO_PATCH) --out $(ECO_NETS_OUT)

$(ECO_NETS_RUNS): $(ECO_NETS_OUT)/nets.txt $(ECO_BUILD)/final/mci.def scripts/eco_nets.tcl
	@ECO_NETS_CORNER=$(call eco_nets_corner,$@) ECO_NETS_DEF=$(ECO_BUILD)/final/mci.def \
	  ECO_NETS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(ECO_NETS_SPEF_$(call eco_nets_corner,$@)).spef \
	  ECO_NETS_SDC=constraints/mci_$(call eco_nets_mode,$@).sdc ECO_NETS_LIST=$(ECO_NETS_OUT)/nets.txt \
	  ECO_NETS_SPARES=$(ECO_NETS_OUT)/spares.txt ECO_NETS_SIGNOFF=$(ECO_SIGNOFF_OUT) ECO_NETS_OUT=$@.part \
	  openroad -exit -no_init scripts/eco_nets.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	@mv $@.part $@

$(ECO_NETS_OUT)/before_func_slow.tsv: $(ECO_NETS_OUT)/nets.txt $(BUILD)/final/mci.def scripts/eco_nets.tcl
	@ECO_NETS_CORNER=slow ECO_NETS_DEF=$(BUILD)/final/mci.def ECO_NETS_SPEF=$(BUILD)/eco.spef \
	  ECO_NETS_SDC=$(FUNC_SDC) ECO_NETS_LIST=$(ECO_NETS_OUT)/nets_before.txt ECO_NETS_SPARES=$(ECO_NETS_OUT)/spares_before.txt \
	  ECO_NETS_OUT=$@.part openroad -exit -no_init scripts/eco_nets.tcl > $(basename $@).log 2>&1 || \
	  { tail -n 5 $(basename $@).log; exit 1; }
	@mv $@.part $@

$(ECO_NETS_OUT)/after_func_slow.tsv: $(ECO_NETS_OUT)/nets.txt $(ECO_BUILD)/final/mci.def scripts/eco_nets.tcl
	@ECO_NETS_CORNER=slow ECO_NETS_DEF=$(ECO_BUILD)/final/mci.def ECO_NETS_SPEF=$(ECO_BUILD)/eco.spef \
	  ECO_NETS_SDC=$(FUNC_SDC) ECO_NETS_LIST=$(ECO_NETS_OUT)/nets.txt ECO_NETS_SPARES=$(ECO_NETS_OUT)/spares_before.txt \
	  ECO_NETS_OUT=$@.part openroad -exit -no_init scripts/eco_nets.tcl > $(basename $@).log 2>&1 || \
	  { tail -n 5 $(basename $@).log; exit 1; }
	@mv $@.part $@

$(ECO_NETS_OUT)/nets.tsv: $(ECO_NETS_RUNS) $(ECO_NETS_OUT)/before_func_slow.tsv $(ECO_NETS_OUT)/after_func_slow.tsv
	python3 scripts/eco_nets.py report --patch $(ECO_PATCH) --out $(ECO_NETS_OUT) --def $(ECO_BUILD)/final/mci.def \
	  > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# SPARES AND SCAN RULES
# The used spares come from the patch file, and every other spare is held as in release 1.2.
.PHONY: eco-spares eco-floorplan

eco-spares: $(ECO_BUILD)/spares.txt

$(ECO_BUILD)/spares.txt: $(ECO_BUILD)/final/mci.def $(BUILD)/detail_place.def $(ECO_PATCH) scripts/list_spares.py \
  scripts/check_floorplan.py scripts/eco_patch.py flow/settings.tcl
	python3 scripts/list_spares.py --settings flow/settings.tcl --placed $(BUILD)/detail_place.def --patch $(ECO_PATCH) \
	  $< > $@.part || (grep -E '^FAIL|^spares' $@.part | head -n 20; exit 1)
	@mv $@.part $@
	@sed -n '/^type /,$$p' $@

eco-floorplan: $(ECO_BUILD)/check_floorplan.txt

$(ECO_BUILD)/check_floorplan.txt: $(ECO_BUILD)/final/mci.def $(BUILD)/scan_swap.def $(ECO_PATCH) \
  scripts/check_floorplan.py scripts/eco_patch.py flow/settings.tcl
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --start $(BUILD)/scan_swap.def --patch $(ECO_PATCH) \
	  $< > $@.part || (cat $@.part; exit 1)
	@mv $@.part $@
	@grep -E '^FAIL|chain|spare flops|^check_floorplan' $@

# CONTINUOUS INTEGRATION
.PHONY: eco-function

eco-function: $(ECO_SRC)/design.json
	signoff run signoff/mci_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco-function

# ECO RELEASE
# The own checks and hand-off steps of a release run on the ECO layout as on the flow's: a second make reads
# the ECO's build folder as its own, with the ECO's final layout taken as it stands.
ECO_POST_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)/unused HANDOFF_CONFIG=signoff/mci_eco.toml \
  -o $(ECO_BUILD)/final/mci.def -o $(ECO_BUILD)/final/mci.gds

.PHONY: eco-all eco-reset-x eco-reset-x-netlist test-reset-x-netlist eco-own-checks eco-post

eco-all: eco-sources eco-synth eco-layout

eco-reset-x: $(ECO_SRC)/design.json
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/reset_x.sh $(ECO_SRC)/rtl $(ECO_BUILD)/reset_x

# The same reset check on the ECO layout's netlist, with the kit's cell models, so that the layout's own reset
# wiring is simulated and not only proved equal with the test inputs held.
eco-reset-x-netlist: $(ECO_BUILD)/final/mci.def
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_NETLIST_OPTIONS="$(FOUR_STATE_NETLIST_OPTIONS)" scripts/reset_x_netlist.sh $(ECO_BUILD)/final/mci.v $(ECO_BUILD)/reset_x_netlist

test-reset-x-netlist: $(ECO_BUILD)/final/mci.def
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_NETLIST_OPTIONS="$(FOUR_STATE_NETLIST_OPTIONS)" bash tests/test_reset_x_netlist.sh $(ECO_BUILD)/final/mci.v build/tests/reset_x_netlist

eco-own-checks: eco-rerouted eco-nets eco-scan-flush eco-reset-x eco-reset-x-netlist eco-spares eco-floorplan eco-masks
	$(ECO_POST_MAKE) clock-report clock-ports signoff-clock-drop reset-timing read-registers

eco-post: eco-own-checks
	$(MAKE) mutant-list eco-bench
	$(ECO_POST_MAKE) slew-report power-ratio-final path-groups handoff-figures views test-compare-views

# PICTURE
# The used spares and the data nets of the patch, over the clusters from the west column to the confidence unit.
# Brackets in names become wildcards, because the selection takes glob patterns.
ECO_PICTURE_AREA ?= 760 0 1500 900

eco-picture: $(ECO_BUILD)/eco_spares.png

$(ECO_BUILD)/eco_spares.png: $(ECO_BUILD)/final/mci.def $(ECO_NETS_OUT)/nets.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$< FLOW_PICTURE=$@ FLOW_AREA="$(ECO_PICTURE_AREA)" \
	  FLOW_HIGHLIGHT="$$(tr '[]\n' '** ' < $(ECO_NETS_OUT)/spares.txt)" \
	  FLOW_HIGHLIGHT_NETS="$$(grep -v -e '^clknet' -e '^net[0-9]' $(ECO_NETS_OUT)/nets.txt | tr '[]\n' '** ')" \
	  openroad -gui -exit flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
