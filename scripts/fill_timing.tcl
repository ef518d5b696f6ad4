# Endpoint slacks of the final layout at one corner, once with the parasitics without fill and once with them
# (scripts/fill_parasitics.tcl), for the functional mode: setup at the slow corner, hold at the fast corner.
# The slack of each endpoint within 1 ns of the worst lands in FILL_OUT/CORNER_VARIANT.tsv; scripts/fill_timing.py
# compares them.
proc fail {message} {
  puts "fill timing: $message"
  exit 1
}
foreach name {FILL_CORNER FILL_NETLIST FILL_SDC FILL_OUT FILL_CELL_LIBRARY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FILL_CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set checks {slow max fast min}
if {![dict exists $cell_corners $corner]} {
  fail "corner $corner is neither slow nor fast"
}
set out $::env(FILL_OUT)
set spefs {}
foreach variant {nofill fill} {
  set spef $out/${corner}_$variant.spef
  if {![file isfile $spef]} {
    fail "$spef is missing"
  }
  dict set spefs $variant $spef
}
foreach file [list $::env(FILL_NETLIST) $::env(FILL_SDC)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# DESIGN
set_cmd_units -time ns
read_liberty $::env(FILL_CELL_LIBRARY_DIR)/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $macro_corners $corner].lib
}
read_verilog $::env(FILL_NETLIST)
link_design mci

# The port budgets in the SDC measure the tree, so the wires without fill are read before it, as sign-off's
# timer reads them; each variant's wires are then read again after it.
read_spef [dict get $spefs nofill]
set ::clock_tree_built 1
source $::env(FILL_SDC)

set check [dict get $checks $corner]
foreach variant {nofill fill} {
  read_spef [dict get $spefs $variant]
  # Every endpoint within 1 ns of the worst one
  set window [expr {[sta::time_sta_ui [sta::worst_slack_cmd $check]] + 1.0}]
  set worst ""
  set channel [open $out/${corner}_$variant.tsv w]
  puts $channel "endpoint\tslack_ns"
  set count 0
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window] {
    set slack [sta::time_sta_ui [$path slack]]
    puts $channel [format "%s\t%.4f" [get_full_name [$path pin]] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  close $channel
  if {!$count} {
    fail "$corner $variant: no endpoint within 1 ns of the worst"
  }
  puts [format "fill timing: %s %s worst %s slack %.4f ns, %d endpoints within 1 ns of it" $corner $variant \
    [expr {$check eq "max" ? "setup" : "hold"}] $worst $count]
}
