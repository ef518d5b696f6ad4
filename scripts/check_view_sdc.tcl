set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)

# LIBRARIES
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# VIEWS
read_verilog $views/mci.v
link_design mci
read_spef $views/mci_[dict get $cell_corners $corner].spef
read_sdc $views/$sdc

# CHECKS
# OpenSTA also counts outputs that drive no load, which have no wires, as drivers without parasitics.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [[get_pins $name] net]
  if {$net eq "NULL"} continue
  set net [get_nets [get_full_name $net]]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] "\n"]
  error "view sdc: [llength $missing] driven nets without parasitics at $corner"
}
# Every check but the one for unclocked registers, which spare flops would fail with their clock pins tied low
with_output_to_variable problems {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $problems] ne ""} {
  puts $problems
  error "view sdc: check_setup finds problems with $sdc at $corner"
}
source flow/settings.tcl
source scripts/unclocked_registers.tcl
set unclocked [unclocked_registers $spare_prefix]
if {[llength $unclocked]} {
  error "view sdc: [llength $unclocked] registers have no clock with $sdc at $corner, such as [lindex $unclocked 0]"
}
puts [format "view sdc: %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $sdc $corner [worst_slack -max] [worst_slack -min]]
