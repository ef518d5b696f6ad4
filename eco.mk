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
