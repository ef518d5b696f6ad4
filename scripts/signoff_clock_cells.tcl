# Clock cells of the final layout, for the drop check on sign-off's own IR results.
source flow/settings.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef
read_def $::env(CLOCK_DEF)

source scripts/clock_cells.tcl
write_clock_cells [ord::get_db_block] $::env(CLOCK_CELLS) $clock_gate_cell
