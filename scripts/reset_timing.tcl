# Timing of the reset assertion through the flops' clear pins, which the timer leaves out by default, at the slow
# corner: in operation both resets are asserted synchronously, so every path they start must meet its budget.
set def_file $::env(RESET_DEF)
set spef_file $::env(RESET_SPEF)
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "reset timing: $file is missing"
    exit 2
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_def $def_file
set ::clock_tree_built 1
set sta_preset_clear_arcs_enabled 1
read_sdc [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "constraints/mci_func.sdc"}]
read_spef $spef_file

# PATHS FROM THE RESET PINS
# Each pin must start paths, and all of them must meet their setup.
set failures 0
foreach port {rst_n presetn} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "reset timing: no path starts at $port"
    exit 2
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts [format "from %-13s worst setup slack %8.3f ns at %s" $port $slack [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0.0} {
    incr failures
  }
}

# PATHS TO THE OUTPUTS
# With the clear arcs in, no output may change later than its budget after a reset.
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "reset timing: no path ends at an output"
  exit 2
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
puts [format "to %-15s worst setup slack %8.3f ns at %s from %s" outputs $slack \
  [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
if {$slack < 0.0} {
  incr failures
}

# PATHS TO THE CLOCK GATES AND MACROS
# Through the clear arcs, a reset assertion also reaches the clock gates' enables and the macros' inputs, where a
# late edge can open a gate or start an access in the cycle after the reset.
set gate_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] \
  -filter "lib_pin_name == GATE"]
set macro_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input"]
if {[llength $gate_pins] == 0 || [llength $macro_pins] == 0} {
  puts "reset timing: [llength $gate_pins] clock gate enables and [llength $macro_pins] macro inputs found"
  exit 2
}
set paths [find_timing_paths -through [get_pins -hierarchical */RESET_B] -to [concat $gate_pins $macro_pins] \
  -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "reset timing: no path through a clear pin ends at a clock gate or macro"
  exit 2
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
puts [format "to %-15s worst setup slack %8.3f ns at %s from %s (%d enables, %d macro inputs)" gates,macros \
  $slack [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]] \
  [llength $gate_pins] [llength $macro_pins]]
if {$slack < 0.0} {
  incr failures
}

if {$failures > 0} {
  puts "reset timing: FAIL"
  exit 1
}
puts "reset timing: pass"
