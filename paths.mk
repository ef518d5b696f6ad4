# WORST PATHS BY GROUP
# The final layout's worst setup and hold path of each path group at the slow and fast corners, timed with the
# parasitics that sign-off extracted from it.
SIGNOFF_OUT ?= $(SIGNOFF_FULL)
PATHS_OUT ?= $(BUILD)/paths
PATHS_THREADS ?= 2
# The groups are timed with the cell Liberty that sign-off names for each corner.
PATHS_CELL_LIBRARY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PATHS_ENV = PATHS_NETLIST=$(BUILD)/final/mci.v PATHS_DEF=$(BUILD)/final/mci.def PATHS_SDC=$(FUNC_SDC) \
  PATHS_GROUPS=scripts/path_groups_list.tcl PATHS_SIGNOFF=$(SIGNOFF_OUT) PATHS_CELL_LIBRARY_DIR=$(PATHS_CELL_LIBRARY_DIR) \
  PATHS_OUT=$(PATHS_OUT)

.PHONY: path-groups test-path-groups

path-groups: path-groups-slow path-groups-fast
	@awk 'FNR > 1 || NR == 1' $(PATHS_OUT)/slow/groups.tsv $(PATHS_OUT)/fast/groups.tsv > $(PATHS_OUT)/groups.tsv
	@grep -h '^cross-check' $(PATHS_OUT)/slow.log $(PATHS_OUT)/fast.log

# One corner per session.
path-groups-%:
	@mkdir -p $(PATHS_OUT)
	@PATHS_CORNER=$* $(PATHS_ENV) sta -no_splash -threads $(PATHS_THREADS) -exit scripts/path_groups.tcl \
	  > $(PATHS_OUT)/$*.log 2>&1 || { tail -n 20 $(PATHS_OUT)/$*.log; exit 1; }
	@cat $(PATHS_OUT)/$*/groups.txt

test-path-groups:
	PATHS_THREADS=$(PATHS_THREADS) sh tests/test_path_groups.sh $(BUILD) $(SIGNOFF_OUT) build/tests/path_groups
