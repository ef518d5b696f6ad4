# Distance from every macro data output to its read register, the cells between them, and the read paths' slack.
set def_file $::env(READ_DEF)
set spef_file $::env(READ_SPEF)
set report_file $::env(READ_REPORT)
set corner $::env(READ_CORNER)
set limit_um $::env(READ_LIMIT_UM)
set far_um 20.0

# Before routing, the wires are estimated from the placement.
set files [expr {$spef_file eq "" ? [list $def_file] : [list $def_file $spef_file]}]
foreach file $files {
  if {![file exists $file]} {
    puts "read registers: $file is missing"
    exit 2
  }
}

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $macro_corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $macro_corners $corner].lib
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/mci_func.sdc
if {$spef_file eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_flop {master} {
  string match sg13g2_*df* $master
}

# TRACE
# Each output is followed through buffers, inverters and delay cells to the flop data pins that it reaches.
set rows {}
set unused {}
set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name]} continue
    lassign [center [$iterm getBBox]] pin_x pin_y
    set chain {}
    set ends {}
    set others {}
    set frontier [list [$iterm getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {$load_inst eq $inst} continue
        set master [[$load_inst getMaster] getName]
        if {[is_repeater $master]} {
          lappend chain "[$load_inst getName]($master)"
          foreach out [$load_inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend frontier [$out getNet]
            }
          }
        } elseif {[is_flop $master] && [[$load getMTerm] getName] eq "D"} {
          lappend ends $load
        } else {
          lappend others "[$load_inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
    set macro_pin "[$inst getName]/$pin_name"
    if {[llength $ends] == 0 && [llength $others] == 0 && [llength $chain] == 0} {
      lappend unused $macro_pin
      continue
    }
    if {[llength $ends] != 1 || [llength $others]} {
      puts "read registers: $macro_pin reaches [llength $ends] flop data pins and [llength $others] other pins $others"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    lassign [center [$end getBBox]] end_x end_y
    set distance [expr {(abs($end_x - $pin_x) + abs($end_y - $pin_y)) / double($dbu)}]
    set register [[$end getInst] getName]
    set timer_pin [get_pins -of_objects [get_cells [string map {\\ ""} $register]] -filter "name == D"]
    set setup [get_property $timer_pin slack_max]
    set hold [get_property $timer_pin slack_min]
    lappend rows [list $macro_pin $register $distance [llength $chain] $setup $hold [join $chain " "]]
  }
}

if {$failures || [llength $rows] == 0} {
  puts "read registers: [llength $rows] outputs traced, $failures could not be"
  exit 1
}

# REPORT
set distances [lsort -real [lmap row $rows { lindex $row 2 }]]
set count [llength $distances]
set median [lindex $distances [expr {$count / 2}]]
set far [llength [lmap d $distances { if {$d > $far_um} { set d } else continue }]]
set worst_setup [lindex [lsort -real [lmap row $rows { lindex $row 4 }]] 0]
set worst_hold [lindex [lsort -real [lmap row $rows { lindex $row 5 }]] 0]
set with_cells [llength [lmap row $rows { if {[lindex $row 3] > 0} { set row } else continue }]]
set cells_between 0
foreach row $rows {
  incr cells_between [lindex $row 3]
}

set out [open $report_file w]
puts $out "unused outputs: [llength $unused] [join $unused " "]"
puts $out [format "read registers: outputs %d worst_um %.1f median_um %.1f over_%.0fum %d with_cells %d cells %d setup_ns %.3f hold_ns %.3f corner %s" \
  $count [lindex $distances end] $median $far_um $far $with_cells $cells_between $worst_setup $worst_hold $corner]
puts $out [format "%-40s %-52s %9s %5s %8s %8s  %s" macro_pin register distance cells setup_ns hold_ns between]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row macro_pin register distance cells setup hold chain
  puts $out [format "%-40s %-52s %9.1f %5d %8.3f %8.3f  %s" $macro_pin $register $distance $cells $setup $hold $chain]
}
close $out
puts "read registers: [llength $unused] outputs without loads"
puts [format "read registers: outputs %d worst_um %.1f median_um %.1f over_%.0fum %d with_cells %d cells %d setup_ns %.3f hold_ns %.3f corner %s" \
  $count [lindex $distances end] $median $far_um $far $with_cells $cells_between $worst_setup $worst_hold $corner]

# LIMIT
# A register beside its pin needs no repeater, and lies within the band off the pin edge plus a flop's width.
if {[lindex $distances end] > $limit_um || $cells_between > 0} {
  puts [format "read registers: FAIL, the farthest register is %.1f um from its pin (limit %.1f) and %d cells lie between" \
    [lindex $distances end] $limit_um $cells_between]
  exit 1
}
puts "read registers: every register within $limit_um um of its pin, with no cell between"
