source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# TREE
# Liberty's fan-out limit of 8 binds the clock nets too, so no cluster holds more sinks.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
source_hooks clock_tree
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# Port budgets now count from the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift paths into the scan inputs get their hold repair under the shift constraints, then the functional
# constraints stand again for the reports and later stages.
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(FLOW_SDC)
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_OUT)/clock_tree.odb
write_def $::env(FLOW_OUT)/clock_tree.def
