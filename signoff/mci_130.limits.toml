kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the virus power, scaled to the virus power

[routing]
top_layer = "Metal5"           # TopMetal1 and TopMetal2 carry power only

[power]
workload = "test=virus"        # power virus

# 130 MHz SPEED GRADE
# The same block as the 115 MHz grade, with clk at 7.69 ns. The port delays stay in ns as the specification
# gives them, since the wires and neighbours outside the pins do not change with the grade, so the block takes
# the whole cut. pclk, scan shift, the outline and every other limit are those of the 115 MHz grade.

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["row0_*", "row1_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["vec_*", "tc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# GOALS
[[goal]]
figure = "bench_min_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_first_pixel_cycles"
max = 30

[[goal]]
figure = "bench_max_first_pixel_spread_cycles"
max = 0

[[goal]]
figure = "first_pixel_cycles_between_runs"
value = "bench_max_first_pixel_cycles - bench_min_first_pixel_cycles"
max = 0

# OUTLINE
# Frozen with the RTL: 2908.8 x 1818.0 um, the 1.6:1 die at 52% starting utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
min = 5287700
max = 5288700
