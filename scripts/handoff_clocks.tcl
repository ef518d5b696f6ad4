proc stop {message} {
  puts "handoff clocks: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc present {file} {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
  return $file
}

# SETTINGS
# The SRAM Liberty of the fast corner is characterized at -55 C, the kit's nearest to the cells' -40 C.
set corner [setting HANDOFF_CORNER]
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $macro_corners $corner]} {
  stop "unknown corner $corner"
}
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set def_file [present [setting HANDOFF_DEF]]
set sdc_file [present [setting HANDOFF_SDC]]
set spef_file [present [setting HANDOFF_SPEF]]
set cell_library [present [setting HANDOFF_CELL_LIBRARY_DIR]/sg13g2_stdcell_$corner.lib]
set macro_libraries [lmap name $macro_names {
  present [setting HANDOFF_MACRO_LIBRARY_DIR]/${name}_[dict get $macro_corners $corner].lib
}]
set out [setting HANDOFF_OUT]
file mkdir $out

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef [present $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
read_lef [present $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach name $macro_names {
  read_lef [present $kit/sg13g2_sram/lef/$name.lef]
}
read_liberty $cell_library
foreach library $macro_libraries {
  read_liberty $library
}
read_def $def_file

# The port budgets in the SDC measure the tree, so the wires are read before it and again after it.
set_cmd_units -time ns
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file
read_spef $spef_file
write_sdc $out/applied.sdc

# CLOCK SINKS
# Each sink's arrival is midway between its early and late rising arrival, as the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
  set names [get_property [get_property $pin clocks] full_name]
  if {[llength $names] != 1} {
    return ""
  }
  return [lindex $names 0]
}

set sinks [open $out/sinks.tsv w]
puts $sinks "clock\tkind\tpin\tarrival_ns"
set counts [dict create]
# Spare flops have their clock pins tied low and are left out by name; any other flop needs exactly one clock.
source flow/settings.tcl
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
    continue
  }
  if {[string match ${spare_prefix}_* [get_full_name $cell]]} {
    continue
  }
  if {[llength [get_property $pin clocks]] == 0} {
    stop "register clock pin [get_full_name $pin] has no clock"
  }
  set clock [clock_of $pin]
  if {$clock eq ""} {
    continue
  }
  puts $sinks [format "%s\tregister\t%s\t%.6f" $clock [get_full_name $pin] [arrival $pin]]
  dict incr counts $clock
}
foreach pin [get_pins -hierarchical */A_CLK] {
  set clock [clock_of $pin]
  if {$clock eq ""} {
    stop "macro clock pin [get_full_name $pin] has no single clock"
  }
  puts $sinks [format "%s\tmacro\t%s\t%.6f" $clock [get_full_name $pin] [arrival $pin]]
}

# PORT REGISTERS
# The registers at the far end of every timed path from an input port or to an output port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  lappend outputs $port
}
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    dict set register_clocks [get_full_name $cell] $pin
  }
}
set port_registers [dict create]
proc add_register {pin} {
  upvar port_registers port_registers register_clocks register_clocks
  if {[get_property $pin is_port]} {
    return
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_clocks $cell]} {
    set clock_pin [dict get $register_clocks $cell]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach side {max min} {
  foreach path_end [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    add_register [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 100000] {
    add_register [get_property $path_end startpoint]
  }
}
dict for {name pin} $port_registers {
  set clock [clock_of $pin]
  if {$clock eq ""} {
    stop "port register $name has no single clock"
  }
  puts $sinks [format "%s\tport_register\t%s\t%.6f" $clock $name [arrival $pin]]
}
close $sinks

# PORT SLACKS
set slacks [open $out/ports.tsv w]
puts $slacks "port\tdirection\tsetup_slack_ns\thold_slack_ns"
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set row [list $name $direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set found [find_timing_paths -from $port -path_delay $side]
    } else {
      set found [find_timing_paths -to $port -path_delay $side]
    }
    set worst none
    foreach path_end $found {
      set slack [get_property $path_end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend row [expr {$worst eq "none" ? "none" : [format %.6f $worst]}]
  }
  puts $slacks [join $row \t]
}
close $slacks

# CROSS-CHECK
set whole [open $out/worst.tsv w]
puts $whole "setup_slack_ns\thold_slack_ns"
puts $whole [format "%.6f\t%.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $whole
puts "handoff clocks: done"
