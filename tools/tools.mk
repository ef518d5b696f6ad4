# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# LAYOUT
LAYOUT = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

TOOL_VERSIONS = $(SYNTHESIS_VERSION) $(LAYOUT_VERSION)

# SIMULATION
# The four-state reset simulation; the bench itself runs in Verilator through sign-off.
FOUR_STATE_SIM = poppy sim
# A netlist runs with the cell models alone, without their timing checks.
FOUR_STATE_NETLIST_OPTIONS = -nospecify
