source flow/settings.tcl

# LIBRARIES
# Power is taken at the typical corner, 1.2 V and 25 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${row_macro}_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${vector_macro}_typ_1p20V_25C.lib
set_thread_count $::env(POWER_THREADS)

# DESIGN
read_def $::env(POWER_DEF)
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/mci_func.sdc"}]

# PARASITICS
# A routed layout brings its extracted SPEF. Before routing, wires are estimated from the placement with the
# platform's layer values, as in the flow's placement stages.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
# The dump holds the active pixels of one line. Pins it does not name would take the tool's default input
# activity, so each run must annotate every pin, which the annotation report shows.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set out $::env(POWER_OUT)
report_activity_annotation -report_unannotated > $out/annotation.rpt

# REPORTS
report_power -digits 6 > $out/power.rpt

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
foreach cell [get_cells *] {
  set power [sta::instance_power $cell $scene]
  puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$power] "\t"]
}
close $table

# CLOCK PORT NETS
# A net driven by a clock port has no driver cell, so its switching power is in no group of the report. It is
# written out with the power of a full swing at every edge of its clock, at the corner's 1.2 V.
set supply 1.2
set nets [open $out/clock_nets.tsv w]
puts $nets "net\tcapacitance\tperiod\tpower"
foreach clock [all_clocks] {
  set period [expr {[get_property $clock period] * 1e-9}]
  foreach source [get_property $clock sources] {
    set net [get_nets [get_full_name $source]]
    set capacitance [$net capacitance $scene max]
    set power [expr {$capacitance * $supply * $supply / $period}]
    puts $nets [join [list [get_full_name $net] $capacitance $period $power] "\t"]
  }
}
close $nets
