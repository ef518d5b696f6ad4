# RESET ASSERTION PATHS
# Sourced by the stages that repair timing from the clock tree on, after each reading of the functional
# constraints. Before the tree the clocks are ideal, and in a trial with these paths timed at placement, its setup
# repair took back a rebuffering that the rest of the design gained from.
#
# The timer leaves the flops' clear arcs out by default, and sign-off's timing does too, so without this the
# repairs neither see nor protect the paths that a reset assertion starts: through the reset tree, a clear pin and
# the flop's output. Design review case R2-4 holds every output to its budget after a reset that is asserted
# synchronously, and make reset-timing checks that on the final layout. Release 1.4 missed it by 1.106 ns into
# scan_out[0]: the reset tree had grown as chains of small buffers that only slew repair had shaped, and hold
# repair had made the port buffer a delay cell on the same wire. With the clear arcs timed here, setup repair
# works on the reset tree where it is late, and hold repair keeps these paths' setup slack.
set sta_preset_clear_arcs_enabled 1

# The paths that the clear arcs add into the data pins of flops are taken out of the repairs' view, with this
# reason: during a reset, a flop with a clear pin is held clear whatever its data pin sees, and what a flop without
# one takes in while the reset is asserted is as good as unknown. The four-state reset simulation (make reset-x)
# starts every such register unknown and finds no control output unknown after the reset. The clock gates' enable
# pins, the macros' pins and the outputs stay timed. The exception is the flow's alone: the constraints that
# sign-off reads have no clear arcs and do not hold it.
set reset_flop_data_pins {}
foreach pin [get_pins -hierarchical {*/D */SCD}] {
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_sdfrbp_* [get_property $cell ref_name]] ||
      [string match sg13g2_dfrbp_* [get_property $cell ref_name]]} {
    lappend reset_flop_data_pins $pin
  }
}
if {[llength $reset_flop_data_pins] == 0} {
  error "reset paths: no flop data pin found"
}
set_false_path -through [get_pins -hierarchical */RESET_B] -to $reset_flop_data_pins
puts "reset paths: clear arcs timed, [llength $reset_flop_data_pins] flop data pins left out of them"
