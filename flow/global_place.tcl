source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# ROUTING RESOURCES
# Metal2 is left mostly to pin access, so the estimate takes most of its tracks away.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15

# Synthesis buffers are taken out; repair builds buffer trees again once cells have places.
remove_buffers

# READ REGISTERS
source scripts/place_read_registers.tcl
set read_registers [place_read_registers [ord::get_db_block] $scan_flop_cell]

global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

# The read registers are free again for sizing and legalization, which move them little.
foreach register $read_registers {
  $register setPlacementStatus PLACED
}
foreach blockage $read_bands {
  odb::dbBlockage_destroy $blockage
}

write_db $::env(FLOW_OUT)/global_place.odb
write_def $::env(FLOW_OUT)/global_place.def
