# Skew and insertion delay of clk and pclk over every register and macro clock pin, at the slow corner.
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set report_file $::env(CLOCK_REPORT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "clock report: $file is missing"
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
read_sdc constraints/mci_func.sdc
read_spef $spef_file

# SINKS
# Registers are the flops; clock gates belong to the tree. Macros are clocked at A_CLK. Spare flops have their
# clock pins tied low and are left out by name; any other flop without a clock stops the report.
source flow/settings.tcl
set sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
  if {[string match ${spare_prefix}_* [get_full_name $cell]]} continue
  if {[llength [get_property $pin clocks]] == 0} {
    puts "clock report: no clock at [get_full_name $pin]"
    exit 2
  }
  dict lappend sinks register $pin
}
foreach pin [get_pins -hierarchical */A_CLK] {
  dict lappend sinks macro $pin
}

set out [open $report_file w]
puts $out [format "%-6s %-9s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns spread_ns]
set failures 0

foreach clock {clk pclk} {
  set all_arrivals {}
  foreach kind {register macro} {
    set arrivals {}
    if {[dict exists $sinks $kind]} {
      foreach pin [dict get $sinks $kind] {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
          puts "clock report: no arrival at [get_full_name $pin]"
          exit 2
        }
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set all_arrivals [concat $all_arrivals $arrivals]
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    puts $out [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] [lindex $sorted 0] \
      [expr {$total / [llength $arrivals]}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  if {[llength $all_arrivals] == 0} {
    puts "clock report: $clock reaches no register or macro"
    exit 2
  }
  set sorted [lsort -real $all_arrivals]
  set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set verdict pass
  if {$spread > $skew_limit} {
    set verdict fail
    incr failures
  }
  puts $out [format "%-6s %-9s %6d %8.3f %8s %8.3f %8.3f  %s (skew limit %.3f ns)" $clock all [llength $all_arrivals] \
    [lindex $sorted 0] - [lindex $sorted end] $spread $verdict $skew_limit]
}
close $out

set handle [open $report_file r]
puts [read $handle]
close $handle
if {$failures > 0} {
  exit 1
}
