# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DESIGN RULES
# Data slew stays inside the SRAM timing tables, whose last input-slew index is 0.595 ns at the slow corner, with a
# margin for the difference between the flow's extraction and sign-off's. Clock nets get about 3.5% of the clk period.
set_max_transition 0.55 [current_design]
set_max_transition -clock_path 0.30 [all_clocks]
set_max_fanout 8 [current_design]

# MODE
# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed, so each flop's reset comes from its domain's reset pin.
set_case_analysis 1 [get_ports test_mode]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports presetn]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set outside [at_mean_arrival clk]

set core_inputs [get_ports {rst_n row0_valid row0_sof row0_sol row0_data[*] row1_valid row1_sof row1_sol row1_data[*]
  vec_valid vec_sof vec_sol vec_data[*] tc_frame_start tc_line_start scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {row0_ready row1_ready vec_ready pix_valid pix_sof pix_sol pix_eol pix_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# APB CLOCK PORTS
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_input_delay {*}$apb_outside -max 16.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# No chain crosses clocks, so the only paths from pclk to clk are the functional crossings, which end at a
# two-flop synchronizer or at a transfer register that the synchronized request loads.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The only paths from clk to pclk are the functional crossings, which end at a two-flop synchronizer or at a
# status register that the synchronized acknowledge loads.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
