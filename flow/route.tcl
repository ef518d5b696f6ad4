source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so global routing leaves most of its tracks to pin access.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15
global_route -congestion_report_file $::env(FLOW_OUT)/route_congestion.rpt -allow_congestion

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift hold, then the functional constraints again
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(FLOW_SDC)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "route: corner %s setup_wns_ns %.3f hold_wns_ns %.3f at global routing" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $::env(FLOW_OUT)/route_drc.rpt

check_placement -verbose

write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
