source flow/settings.tcl

# LIBRARIES
# Power is taken at the typical corner, 1.2 V and 25 C, where the limits are stated.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${row_macro}_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${vector_macro}_typ_1p20V_25C.lib
set_thread_count $::env(IR_THREADS)

# OpenROAD cannot read the layout tool's database, so a DEF is read where one is given.
if {[file extension $::env(IR_IN)] eq ".def"} {
  read_def $::env(IR_IN)
} else {
  read_db $::env(IR_IN)
}
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# POWER
# Wires are estimated from the technology LEF's values of one layer each, unless a routed layout brings its
# SPEF. No set_layer_rc is given, so that the drop, like sign-off's, uses the LEF's resistances for the grid
# and its vias.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# A dump, where one is given, sets the activity of every pin that it names in place of the assumed activity.
if {[info exists ::env(IR_VCD)] && $::env(IR_VCD) ne ""} {
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
  report_activity_annotation -report_unannotated > $::env(IR_OUT)/annotation.txt
} else {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
}
report_power > $::env(IR_OUT)/power.txt

# CLOCK CELLS
# Every cell that drives a clock net, registers and macros aside, is a clock cell: buffers, inverters and the
# clock gates, which count as sequential.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_file [open $::env(IR_OUT)/die.txt w]
puts $die_file [format "%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $die_file

source scripts/clock_cells.tcl
write_clock_cells $block $::env(IR_OUT)/clock_cells.tsv $clock_gate_cell

# SUPPLY TAPS
# The block pins of each supply net are its only sources, one square source on each pin.
set supply 1.2
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "ir report: $net_name has no block pin to feed it"
  }
  set sources [open $::env(IR_OUT)/$net_name.sources.csv w]
  set count 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size $volts]
      incr count
    }
  }
  close $sources
  if {$count == 0} {
    error "ir report: $net_name has a block pin without shapes"
  }
  puts "ir report: $net_name fed at $count taps"
}

# DROP
# IR_CURRENTS also writes each grid segment's current, from which the hand-off sums the current of each tap.
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set currents {}
  if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne ""} {
    set currents [list -enable_em -em_outfile $::env(IR_OUT)/$net_name.current.csv]
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/$net_name.sources.csv \
    -voltage_file $::env(IR_OUT)/$net_name.voltage.csv -error_file $::env(IR_OUT)/$net_name.errors.txt {*}$currents
}
puts "ir report: done"
