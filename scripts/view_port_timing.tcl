set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# LIBRARIES
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# DESIGN
# The flat netlist with the corner's parasitics and the functional constraints as sign-off reads them, driving
# cells included.
read_verilog $views/mci.v
link_design mci
read_spef $views/mci_[dict get $cell_corners $corner].spef
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set out [open $::env(PORT_TIMING) w]
proc emit {args} { puts $::out [join $args "\t"] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# The first cells behind a port, where the outside driver's delay ends. A port's net has the port's name.
proc port_loads {name} {
  get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"
}

proc pin_arrival {pins side edge} {
  set times {}
  foreach pin $pins {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value]} { lappend times $value }
  }
  if {![llength $times]} { return "" }
  tcl::mathfunc::$side {*}$times
}

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set name [get_full_name $port]
  dict set clock_ports $name [get_name $clock]
  set loads [port_loads $name]
  emit clock [get_name $clock] $name [pin_arrival $loads min rise] [pin_arrival $loads max rise] \
    [get_property $port slew_min_rise] [get_property $port slew_max_rise]
}

# Every register's clock arrival, so that another reference pin's latency can be looked up.
foreach pin [all_registers -clock_pins] {
  emit latency [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# PORTS
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [dict exists $clock_ports $name]} continue
  set slews [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} { get_property $port $property }]
  set load [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
  emit port $name $direction {*}$slews $load

  foreach side {max min} {
    if {$direction eq "output"} {
      foreach end [find_timing_paths -to $port -path_delay $side] {
        if {[$end is_unconstrained]} continue
        set reference [get_full_name [[$end target_clk_path] pin]]
        emit output $name $side [get_name [get_property $end startpoint_clock]] [ns [$end slack]] \
          [ns [$end data_arrival_time]] [ns [$end target_clk_delay]] $reference
      }
      continue
    }
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_unconstrained] || ![$end is_check] || [$end is_path_delay]} continue
      set points [get_property $end points]
      set first [lindex $points [expr {[llength $points] > 1 ? 1 : 0}]]
      emit input $name $side [get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]] \
        [$end check_role] \
        [get_full_name [get_property $end endpoint]] [ns [$end slack]] \
        [ns [expr {[$end data_arrival_time] - [$first arrival]}]] [ns [$end margin]] [ns [$end target_clk_delay]]
    }
  }
}
close $out
puts "port timing: $corner written to $::env(PORT_TIMING)"
