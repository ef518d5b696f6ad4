source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

set block [ord::get_db_block]

# REPAIR
# Every switching port gets a buffer. Fan-out, slew and capacitance repair then also builds the trees of scan_en
# and test_mode, which the mode's case analysis would else leave on their ports.
buffer_ports
estimate_parasitics -placement
repair_design

# Each net of the scan_en tree drives at most 8 pins.
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set leaves 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr leaves
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "detail place: scan_en reaches $leaves pins, at most $widest loads on a net of its tree"
if {$widest > 8} {
  error "detail place: the scan_en tree has a net with $widest loads"
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUT)/detail_place.odb
write_def $::env(FLOW_OUT)/detail_place.def
write_verilog $::env(FLOW_OUT)/detail_place.v
