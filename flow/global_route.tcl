source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
source $platform/setRC.tcl

# ROUTING RESOURCES
# Crowding Metal2 slows detailed routing most, so global routing leaves most of its tracks to pin access. Metal3
# keeps 70% of its tracks. With half of them, the channels' horizontal wires into the gap east of the middle macro
# column overflowed by up to 7 tracks a gcell, where the detailed router still had room.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$signal_layer_top 0.15

# Gcell edges over the adjusted capacity, one entry each in the congestion report
proc overflow_edges {report_file} {
  if {![file exists $report_file]} {
    error "global route: no congestion report $report_file"
  }
  set file [open $report_file]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# GLOBAL ROUTE
set congestion_report $::env(FLOW_OUT)/global_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
puts "global route: [overflow_edges $congestion_report] gcell edges over capacity before repair"

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# The hooks add the options that keep registers where the tree clustered them.
set repair_options {}
source_hooks repair
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# Shift paths into the scan inputs get their hold repair under the shift constraints, then the functional
# constraints stand again.
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
# Hold repair under the shift constraints does not see the reset assertion paths, which only the functional
# constraints time, and a delay that it adds on a scan output's wire lies on the reset path to that output too.
# Functional setup repair therefore runs again for what it broke, and functional hold repair for what that changed.
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -allow_congestion
global_connect

# RESULTS
estimate_parasitics -global_routing
set overflow [overflow_edges $congestion_report]
puts "global route: $overflow gcell edges over capacity"
foreach corner $corners {
  puts [format "global route: corner %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "global route: setup_tns_ns %.3f hold_tns_ns %.3f" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
check_placement -verbose

write_db $::env(FLOW_OUT)/global_route.odb
write_def $::env(FLOW_OUT)/global_route.def
