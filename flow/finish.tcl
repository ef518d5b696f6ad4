source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)

# CHECKS
check_placement -verbose
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations in the routed design"
}

file mkdir $::env(FLOW_OUT)/final
write_db $::env(FLOW_OUT)/final/$design.odb
write_def $::env(FLOW_OUT)/final/$design.def
write_verilog $::env(FLOW_OUT)/final/$design.v
