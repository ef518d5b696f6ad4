source flow/settings.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef
read_def $::env(FLOW_IN)

save_image -resolution 2 $::env(FLOW_PICTURE)
