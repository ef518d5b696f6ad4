# SPEED GRADE
# Every layout stage reads this file after flow/settings.tcl, so a speed grade's own settings file, named by
# FLOW_GRADE_SETTINGS, is read here and overrides the settings that it names.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef

# CORNERS
# Stages up to placement time the slow corner alone; from the clock tree on, hold is repaired at the fast corner too.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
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

proc source_hooks {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  foreach hook [lsort [glob -nocomplain -directory $::env(FLOW_HOOKS) $stage*.tcl]] {
    uplevel #0 [list source $hook]
  }
}
