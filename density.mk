# METAL DENSITY
# The kit's density rules on the final GDS. The block carries no metal fill, so the figures tell the chip how much
# fill its own step must add over the block. It takes about 30 minutes and is not part of sign-off or CI.
DENSITY_OUT = build/density
DENSITY_THREADS ?= 4
DENSITY_RUN ?= $(HANDOFF_RUN)
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density-report test-density-report

density-report: $(BUILD)/final/mci.gds scripts/density_report.py
	@test -n "$(DENSITY_RUN)" || { echo "density report: name the run, DENSITY_RUN=rNN" >&2; exit 2; }
	rm -rf $(DENSITY_OUT)
	mkdir -p $(DENSITY_OUT)
	-$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $<) --topcell=mci --run_dir=$(abspath $(DENSITY_OUT))/run \
	  --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY_OUT)/run.log 2>&1
	python3 scripts/density_report.py $(DENSITY_OUT)/run.log --run $(DENSITY_RUN) --out $(DENSITY_OUT)/density.txt

test-density-report:
	bash tests/test_density_report.sh build/tests/density_report
