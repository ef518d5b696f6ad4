# METAL-ONLY ECO
# A patch file connects spare cells on the flow's final database and reroutes the nets that it touches. Release
# 1.3 was made this way on release 1.2, and is rebuilt from its own commits.
ECO_BUILD ?= build/eco
ECO_PATCH ?=
ECO_BASE_SHA256 ?=

.PHONY: eco-base eco-layout

eco-base: $(ECO_BUILD)/base.txt

# A release's ECO names the final DEF it starts from, and stops on any other.
$(ECO_BUILD)/base.txt: $(BUILD)/final/mci.def $(BUILD)/final/mci.gds
	@mkdir -p $(ECO_BUILD)
	@hash=$$(sha256sum $< | cut -c1-16); if [ -n "$(ECO_BASE_SHA256)" ] && [ "$$hash" != "$(ECO_BASE_SHA256)" ]; then \
	  echo "eco: $< has sha256 $$hash..., not $(ECO_BASE_SHA256)" >&2; exit 1; fi
	sha256sum $(BUILD)/final/mci.def $(BUILD)/final/mci.odb $(BUILD)/final/mci.gds > $@

eco-layout: $(ECO_BUILD)/final/mci.gds

$(ECO_BUILD)/eco_patch.stamp: $(ECO_BUILD)/base.txt FORCE
	@if [ -z "$(ECO_PATCH)" ]; then echo "eco: no patch file given (ECO_PATCH)" >&2; exit 1; fi
	@$(STAMP) $@ $(ECO_BUILD)/base.txt $(ECO_PATCH) flow/eco_patch.tcl scripts/routed_parasitics.tcl \
	  $(wildcard $(HOOKS)/eco_route*.tcl) $(LAYOUT_COMMON)

$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/eco_patch.stamp
	@FLOW_IN=$(BUILD)/final/mci.odb ECO_PATCH=$(ECO_PATCH) FLOW_HOOKS=$(HOOKS) FLOW_OUT=$(ECO_BUILD) \
	  $(RUN) eco_patch $(ECO_BUILD)/logs/eco_patch.log $(LAYOUT) flow/eco_patch.tcl
	@grep '^eco patch:' $(ECO_BUILD)/logs/eco_patch.log | tail -n 3

$(ECO_BUILD)/final/mci.def: $(ECO_BUILD)/eco_patch.odb flow/finish.tcl
	@FLOW_IN=$(ECO_BUILD)/eco_patch.odb FLOW_OUT=$(ECO_BUILD) $(RUN) eco_finish $(ECO_BUILD)/logs/finish.log $(LAYOUT) \
	  flow/finish.tcl

$(ECO_BUILD)/final/mci.gds: $(ECO_BUILD)/final/mci.def scripts/write_gds.py
	@$(RUN) eco_gds $(ECO_BUILD)/logs/gds.log $(PYTHON_EXE) scripts/write_gds.py --def $< --tech $(PLATFORM)/sg13g2.lyt \
	  $(addprefix --lef ,$(FINAL_LEF)) $(addprefix --gds ,$(FINAL_GDS)) --out $@
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

# REROUTED NETS
# Every net whose routing differs from the base layout's, against the nets that the patch stage freed.
.PHONY: eco-rerouted

eco-rerouted: $(ECO_BUILD)/rerouted.txt

$(ECO_BUILD)/rerouted.txt: $(ECO_BUILD)/final/mci.def $(BUILD)/final/mci.def scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py $(BUILD)/final/mci.def $< --freed $(ECO_BUILD)/eco_patch_nets.txt > $@.part
	@mv $@.part $@
	@cut -c1-160 $@

# SCAN
# Spare flops join chains in the metal layers, so the chain table is traced again from the ECO's netlist.
.PHONY: eco-scan-flush test-eco-patch test-scan-chains

$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final/mci.def scripts/scan_chains.py
	python3 scripts/scan_chains.py $(ECO_BUILD)/final/mci.v --compare $(BUILD)/scan_chains.txt > $@.part
	@mv $@.part $@

eco-scan-flush: $(ECO_BUILD)/scan_chains.txt
	sh tests/test_scan_flush.sh $(ECO_BUILD)/final/mci.v $(ECO_BUILD)/scan_chains.txt

test-scan-chains: $(BUILD)/final/mci.def
	sh tests/test_scan_chains.sh $(BUILD)/final/mci.v $(BUILD)/scan_chains.txt build/tests/scan_chains

test-eco-patch: $(BUILD)/final/mci.def
	LAYOUT="$(LAYOUT)" sh tests/test_eco_patch.sh $(BUILD)/final/mci.odb build/tests/eco_patch

# ECO NETS
# Length, slew and load of every net of the patch, clock arrival at the clock nets' sinks against the base
# layout, and the worst paths through the used spares, for each mode at each corner on the parasitics that
# sign-off extracted from the ECO layout. The clock arrivals of both layouts come from the flow's own
# extraction, so that one engine gives the difference.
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
# The used spares come from the patch file, and every other spare is held as in the base layout.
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
  scripts/check_floorplan.py scripts/eco_patch.py flow/settings.tcl flow/pins.tcl
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --pins flow/pins.tcl --start $(BUILD)/scan_swap.def \
	  --patch $(ECO_PATCH) $< > $@.part || (cat $@.part; exit 1)
	@mv $@.part $@
	@grep -E '^FAIL|chain|spare flops|^check_floorplan' $@

# RESET WIRING
# The four-state reset check on the ECO layout's netlist, with the kit's cell models, so that the layout's own
# reset wiring is simulated and not only proved equal with the test inputs held.
.PHONY: eco-reset-x-netlist test-reset-x-netlist

eco-reset-x-netlist: $(ECO_BUILD)/final/mci.def
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_NETLIST_OPTIONS="$(FOUR_STATE_NETLIST_OPTIONS)" \
	  scripts/reset_x_netlist.sh $(ECO_BUILD)/final/mci.v $(ECO_BUILD)/reset_x_netlist

test-reset-x-netlist: $(BUILD)/final/mci.def
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_NETLIST_OPTIONS="$(FOUR_STATE_NETLIST_OPTIONS)" \
	  bash tests/test_reset_x_netlist.sh $(BUILD)/final/mci.v build/tests/reset_x_netlist

# PICTURE
# The used spares and the data nets of the patch. Brackets in names become wildcards, because the selection
# takes glob patterns.
ECO_PICTURE_AREA ?= 0 0 3000 3000

eco-picture: $(ECO_BUILD)/eco_spares.png

$(ECO_BUILD)/eco_spares.png: $(ECO_BUILD)/final/mci.def $(ECO_NETS_OUT)/nets.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$< FLOW_PICTURE=$@ FLOW_AREA="$(ECO_PICTURE_AREA)" \
	  FLOW_HIGHLIGHT="$$(tr '[]\n' '** ' < $(ECO_NETS_OUT)/spares.txt)" \
	  FLOW_HIGHLIGHT_NETS="$$(grep -v -e '^clknet' -e '^net[0-9]' $(ECO_NETS_OUT)/nets.txt | tr '[]\n' '** ')" \
	  openroad -gui -exit flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
