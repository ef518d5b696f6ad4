source flow/settings.tcl

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef

# The kit has its fast SRAM views at -55 C only, so the fast corner pairs them with the cells at -40 C, as the
# layout stages do.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners $::env(FLOW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${row_macro}_[dict get $macro_corners $corner].lib
  read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${vector_macro}_[dict get $macro_corners $corner].lib
}
set_thread_count $::env(FLOW_THREADS)

# DESIGN
read_db $::env(FLOW_IN)

# Each corner reads its own parasitics, ahead of the constraints, whose port budgets count from the mean arrival
# of the clock tree.
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$corner_option [dict get $::env(FLOW_SPEFS) $corner]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The hooks set how the timer reads the netlist, so that the views time the block as sign-off's timer does. The
# comparison with the flat timing (compare-views) fails where they do not.
if {![info exists ::env(FLOW_HOOKS)]} {
  error "views: FLOW_HOOKS is not set"
}
foreach hook [lsort [glob -nocomplain -directory $::env(FLOW_HOOKS) views*.tcl]] {
  source $hook
}

foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  puts [format "views: corner %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
    [worst_slack -max {*}$corner_option] [worst_slack -min {*}$corner_option]]
}

# ABSTRACT
# Every layer from Metal1 to TopMetal2 carries wiring over most of the die, so each is blocked whole. The top
# reaches the pins and the supply taps from outside the die.
if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}

# CONSTRAINTS
if {[info exists ::env(FLOW_SDC_OUT)]} {
  write_sdc $::env(FLOW_SDC_OUT)
}

# TIMING VIEW
# Each corner's view comes from a session with that corner alone, so that no view can take the clock-to-output
# of another corner.
if {[info exists ::env(FLOW_LIB)]} {
  if {[llength $corners] != 1} {
    error "views: a timing view needs a session with one corner, not $corners"
  }
  write_timing_model -library_name ${design}_[dict get $cell_corners $corners] $::env(FLOW_LIB)
}
