# EQUIVALENCE
EQCHECK_NETLIST ?= $(BUILD)/detail_place.v
EQCHECK_STAGES ?= $(BUILD)/synth/stages
EQCHECK_OUT ?= $(BUILD)/eqcheck
EQCHECK_LOG ?= $(LOGS)/eqcheck.log
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 600
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

.PHONY: equivalence

equivalence: $(EQCHECK_OUT)/verdict.txt

$(EQCHECK_OUT)/eqcheck.stamp: $(BUILD)/detail_place.odb FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS) $(EQCHECK_VERSION)" $(STAMP) $@ $(EQCHECK_NETLIST) $(EQCHECK_STAGES)/hints.lec \
	  $(EQCHECK_STAGES)/ladder.txt $(RTL_FILES) tools/eqcheck.sh tools/eqcheck_job.yaml.in scripts/remove_ports.py

$(EQCHECK_OUT)/verdict.txt: $(EQCHECK_OUT)/eqcheck.stamp
	@EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) $(RUN) eqcheck $(EQCHECK_LOG) \
	  tools/eqcheck.sh $(EQCHECK_OUT) $(EQCHECK_NETLIST) $(EQCHECK_STAGES) $(RTL_FILES)
	@cat $@
