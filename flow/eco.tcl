source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

source scripts/routed_parasitics.tcl

proc report_routed {label} {
  foreach corner $::corners {
    puts [format "eco: %s corner %s setup_wns_ns %.3f hold_wns_ns %.3f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}


# The repairs start from the routed wires with their coupling, as the detailed route stage extracted them.
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
report_routed before

# REPAIR
# Slew into the macro pins grows most with the neighbours' coupling, so repair keeps a margin on every limit.
# On extracted wires hold needs a smaller margin than on estimates: the full margin of the earlier stages
# padded over 3,000 endpoints here.
set eco_hold_margin 0.05
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10

# TEST TREES
# The scan_en and test_mode trees were built at placement and kept untouched since, while the flops they feed
# moved. Case analysis gives their nets no slew, so they are repaired here on the extracted wires with it lifted.
source scripts/check_trees.tcl
set test_nets [concat [check_tree scan_en 8] [check_tree test_mode 8]]
foreach net $test_nets {
  $net setDoNotTouch false
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net [concat [check_tree scan_en 8] [check_tree test_mode 8]] {
  $net setDoNotTouch true
}

# The hooks add the options that keep registers where the tree clustered them.
set repair_options {}
source_hooks repair
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
# Hold repair under the shift constraints does not see the reset assertion paths, which only the functional
# constraints time, and a delay that it adds on a scan output's wire lies on the reset path to that output too.
# Functional setup repair therefore runs again for what it broke, and functional hold repair for what that changed.
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
detailed_placement
global_route -end_incremental -allow_congestion

# ROUTE
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $::env(FLOW_OUT)/eco_drc.rpt
set antenna_violations [check_antennas -report_file $::env(FLOW_OUT)/eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
set file [open $::env(FLOW_OUT)/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type:} [read $file]] router violations"
close $file
check_placement -verbose

# CHECKS
check_tree clk 8
check_tree pclk 8
check_tree scan_en 8

write_db $::env(FLOW_OUT)/eco.odb
write_def $::env(FLOW_OUT)/eco.def

# Extraction drops the router's patches, so it comes after the database is written.
read_routed_parasitics $::env(FLOW_OUT)/eco.spef
report_routed after
