source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# REPAIR
# The flops keep the single drive of the scan swap until the clock tree is built, so that the chains stay one
# scan flop type for the floorplan check.
set_dont_use sg13g2_sdfrbp_2

# Every switching port gets a buffer. Fan-out, slew and capacitance repair then also builds the trees of scan_en
# and test_mode. Their case analysis is lifted for it, because the timer gives a held net no slew and the repair
# would else leave their long wires unbuffered. Later stages keep these trees as built here, so the repair keeps
# the same margin as the routed ECO.
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIE CELLS
source scripts/share_ties.tcl

# TEST TREES
# The scan_en and test_mode trees are finished here, and later repairs leave them as they are: setup repair
# would else rebuild their buffers as pairs of inverters.
source scripts/check_trees.tcl
foreach port {scan_en test_mode} {
  foreach net [check_tree $port 8] {
    $net setDoNotTouch true
  }
}

# LEGALIZE
detailed_placement

# Spare cells stay on the sites that this first legalization gave them. The database calls this FIRM, and the
# DEF writes it as FIXED.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
unset_dont_use sg13g2_sdfrbp_2
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_worst_slack -max

# CHECKS
# An unconstrained endpoint or an unclocked register stops the flow here, and so does a supply pin off the grid.
# A constraint that matches nothing is caught from the stage's log. Spare flops are the only registers left
# without a clock.
check_tree scan_en 8
check_tree test_mode 8
if {![check_setup -unconstrained_endpoints -loops -generated_clocks]} {
  error "detail place: the constraints leave endpoints unconstrained"
}
source scripts/unclocked_registers.tcl
set unclocked [unclocked_registers $spare_prefix]
if {[llength $unclocked]} {
  error "detail place: [llength $unclocked] registers have no clock, such as [lindex $unclocked 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/detail_place.odb
write_def $::env(FLOW_OUT)/detail_place.def
write_verilog $::env(FLOW_OUT)/detail_place.v
