# ECO EQUIVALENCE
# The ECO layout's netlist against the patched RTL, with the hints of its synthesis.
.PHONY: eco-equivalence

eco-equivalence: $(ECO_BUILD)/eqcheck/verdict.txt

$(ECO_BUILD)/eqcheck.stamp: $(ECO_BUILD)/final/mci.def $(ECO_BUILD)/synth/mci.v FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS) $(EQCHECK_VERSION)" $(STAMP) $@ $(ECO_BUILD)/final/mci.v \
	  $(ECO_BUILD)/synth/stages/hints.lec $(ECO_BUILD)/synth/stages/ladder.txt $(ECO_PATCHES) $(RTL_FILES) \
	  tools/eqcheck.sh tools/eqcheck_job.yaml.in scripts/remove_ports.py

$(ECO_BUILD)/eqcheck/verdict.txt: $(ECO_BUILD)/eqcheck.stamp
	@EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) $(RUN) eco_eqcheck $(ECO_BUILD)/logs/eqcheck.log \
	  tools/eqcheck.sh $(ECO_BUILD)/eqcheck $(ECO_BUILD)/final/mci.v $(ECO_BUILD)/synth/stages $(ECO_RTL_FILES)
	@cat $@
