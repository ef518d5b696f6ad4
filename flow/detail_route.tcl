source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# FILL
# Gaps of four sites or more take decap cells, the rest plain fill. Both go in before detailed routing, so the
# router sees their Metal1 and keeps its spacing to them.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $::env(FLOW_OUT)/detail_route_drc.rpt

# ANTENNAS
set antenna_cell sg13g2_antennanp
set antenna_violations [check_antennas -report_file $::env(FLOW_OUT)/detail_route_antenna.rpt]
if {$antenna_violations > 0} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $::env(FLOW_OUT)/detail_route_drc.rpt
  set antenna_violations [check_antennas -report_file $::env(FLOW_OUT)/detail_route_antenna.rpt]
}
puts "detail route: $antenna_violations antenna violations"

# RESULTS
set file [open $::env(FLOW_OUT)/detail_route_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "detail route: $router_violations router violations"
check_placement -verbose

write_db $::env(FLOW_OUT)/detail_route.odb
write_def $::env(FLOW_OUT)/detail_route.def

# ROUTED TIMING
source scripts/routed_parasitics.tcl
read_routed_parasitics $::env(FLOW_OUT)/detail_route.spef
foreach corner $corners {
  puts [format "detail route: corner %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "detail route: setup_tns_ns %.3f hold_tns_ns %.3f" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
