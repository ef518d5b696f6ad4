# Clock arrival at each macro's clock pin against its read registers, the flops that its data outputs load.
# Without a limit the spread is only reported.
proc report_macro_clocks {report_file {limit ""}} {
  set report [open $report_file w]
  puts $report [format "%-34s %9s %9s %9s %9s" macro clock_pin reg_min reg_max spread]
  set worst 0.0
  foreach macro [get_cells -filter "is_memory == true || ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set arrivals {}
    foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -levels 4] {
      set register [get_full_name [get_cells -of_objects $endpoint]]
      lappend arrivals [get_property [get_pins $register/CLK] arrival_max_rise]
    }
    if {![llength $arrivals]} {
      close $report
      error "macro clocks: no read register found at the outputs of $name"
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set spread [expr {max(abs($high - $clock_arrival), abs($clock_arrival - $low))}]
    set worst [expr {max($worst, $spread)}]
    puts $report [format "%-34s %9.3f %9.3f %9.3f %9.3f" $name $clock_arrival $low $high $spread]
  }
  puts $report [format "largest spread %.3f ns" $worst]
  close $report
  if {$limit ne "" && $worst > $limit} {
    error "macro clocks: a macro clock pin lies [format %.3f $worst] ns from its read registers, over $limit ns"
  }
}
