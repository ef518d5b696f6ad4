# DESIGN
set design mci
set row_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set vector_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set flop_cell sg13g2_dfrbp_1
set scan_flop_cell sg13g2_sdfrbp_1
set clock_gate_cell sg13g2_slgcp_1

# FLOORPLAN
# The outline was sized for release 1.2's netlist at 52% starting utilization, 1.6:1, and is frozen since.
set die_width 2908.8
set die_height 1818.0
set core_utilization_max 0.53
# The margins hold the TopMetal2 supply taps clear of the core's straps, on the cells' grid.
set core_margin_x 10.08
set core_margin_y 11.34
set channel_height 200.0
set vector_channel_height 120.0
set vector_pair_gap 120.0
set macro_halo_x 20.0
# The read registers sit in the rows just off each macro's pin edge, so the halo above and below a macro is small.
set macro_halo_y 5.0
set read_band 20.0
set north_outer_orientation R0
set north_inner_orientation MX
set south_inner_orientation R0
set south_outer_orientation MX
set vector_upper_orientation R0
set vector_lower_orientation MX
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# POWER GRID
set rail_width 0.44
set strap_layer_macro Metal5
set strap_width_macro 2.0
set strap_pitch_macro 20.0
set strap_width_vertical 5.0
set strap_pitch_vertical 37.8
set strap_width_horizontal 14.0
set strap_pitch_horizontal 100.0
# TopMetal2 lines wider than 5.0 um keep at least 5.0 um apart where they run side by side for over 50.0 um (the
# kit's TM2.bR, SG13G2 Layout Rules, section 5.25). A channel strap lies midway between two core straps, 8 um from
# each. The two trunks of a tap pair lie 6 um apart, 28 um wide, and each tap keeps its center of release 1.4.
set strap_width_channel 20.0
set trunk_width 28.0
set trunk_spacing 6.0
set trunk_depth 300.0
set tap_depth 8.0

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Each cluster holds these cells and tie-low cells of its own. The uniform grid is columns by rows over the
# core, channel clusters count per frame and unit clusters per instance. A cluster takes the least crowded place
# within the search radius of its point, and unit clusters must end within the reach of a cell of their unit.
set spare_prefix spare
set spare_cells {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_sdfrbp_1 2}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 6
set spare_uniform_grid {5 3}
set spare_channel_clusters 4
set spare_units {scheduler u_fetch_prev.u_sched scheduler u_fetch_next.u_sched line_control u_line_ctrl}
set spare_scheduler_clusters 2
set spare_line_control_clusters 3
set spare_search 60.0
set spare_unit_bin 100.0
set spare_unit_search 30.0
set spare_unit_reach 60.0

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_root_reach 25.0
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 600.0
set hold_margin 0.1

# SCAN
set scan_chains_core 7
set scan_chains_apb 1

# ROUTING
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# SPEED GRADE
# Options that the setup repairs after the clock tree add to their own. A speed grade's settings file, named by
# FLOW_GRADE_SETTINGS (flow/grade_130.tcl for the 130 MHz grade), may set them; flow/libraries.tcl reads it.
set setup_repair_options {}
# A cell for the tree buffers that drive only macro clock pins, or {} to keep the tree builder's choice
set macro_clock_driver {}
