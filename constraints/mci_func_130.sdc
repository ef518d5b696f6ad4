# 130 MHz SPEED GRADE
# The functional constraints of the 115 MHz grade (mci_func.sdc) with clk at 7.69 ns. The port delays stay in ns,
# as the specification's limits of the grade give them; only the clk period, the scan ports' budgets (40% of the
# period) and the bound on the pclk to clk crossing (the destination period) change. tests/test_grade_sdc.sh fails
# on any other difference between the two files.

# CLOCKS
create_clock -name clk -period 7.69 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
# margin for the difference between the flow's extraction and sign-off's. Clock nets keep the 115 MHz grade's 0.30 ns,
# about 3.9% of this clk period.
set_max_transition 0.55 [current_design]
set_max_transition -clock_path 0.30 [all_clocks]
set_max_fanout 8 [current_design]

# MODE
# Scan shift and test bypasses are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in circuit, and scan takes no reset from the pins.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set outside [at_mean_arrival clk]

set row_inputs [get_ports {row0_valid row0_sof row0_sol row0_data[*] row1_valid row1_sof row1_sol row1_data[*]}]
set_input_delay {*}$outside -max 4.35 $row_inputs
set_input_delay {*}$outside -min 0.0 $row_inputs
set_output_delay {*}$outside -max 4.35 [get_ports {row0_ready row1_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {row0_ready row1_ready}]

set vector_inputs [get_ports {vec_valid vec_sof vec_sol vec_data[*] tc_frame_start tc_line_start}]
set_input_delay {*}$outside -max 3.5 $vector_inputs
set_input_delay {*}$outside -min 0.0 $vector_inputs
set_output_delay {*}$outside -max 3.5 [get_ports vec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports vec_ready]

set pixel_outputs [get_ports {pix_valid pix_sof pix_sol pix_eol pix_data[*]}]
set_output_delay {*}$outside -max 3.9 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# APB CLOCK PORTS
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# TEST PORTS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 3.076 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -min 0.0 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_output_delay {*}$outside -max 3.076 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

set_input_delay {*}$apb_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -max 8.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# Every path from pclk to clk ends at a two-flop synchronizer or at a transfer register that the synchronized request
# loads, so it gets the destination period as a bound and no hold check.
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Every path from clk to pclk ends at a two-flop synchronizer or at a status register that the synchronized
# acknowledge loads, so it gets the destination period as a bound and no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
