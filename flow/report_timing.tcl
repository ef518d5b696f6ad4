source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
estimate_parasitics -placement

set report $::env(FLOW_OUT)/timing_$::env(FLOW_MODE).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_properties >> $report

set summary [open $::env(FLOW_OUT)/timing_$::env(FLOW_MODE).txt w]
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  puts $summary [format "mode %s corner %s setup_wns_ns %.3f hold_wns_ns %.3f" $::env(FLOW_MODE) $corner \
    [worst_slack -max {*}$scene] [worst_slack -min {*}$scene]]
}
puts $summary [format "mode %s all corners setup_tns_ns %.3f hold_tns_ns %.3f" $::env(FLOW_MODE) \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
