# 130 MHz SPEED GRADE
# Settings of the 130 MHz grade, read after flow/settings.tcl. Everything else is the 115 MHz grade's.

# The first layout at 7.69 ns closed the row-stream input paths in the flow's own timing (+0.039 ns after the
# routed ECO) and missed them at sign-off by up to 0.033 ns (row1_sol into the row 1 receiver's state register):
# on these paths, a 1150 um wire from the west pins to the receiver, the flow's extraction reads about 70 ps
# faster than sign-off's. The setup repairs after the clock tree therefore keep a margin above that difference.
set setup_repair_options {-setup_margin 0.15}

# The SRAM read path then binds: on that layout, with the 0.15 ns margin, the eight tree buffers that drive the
# row and vector macros' clock pins, in pairs, were the tree builder's sg13g2_buf_2 to buf_4, with up to 0.19 ns of
# slew at the pins. Sized up to sg13g2_buf_16 in a timing session on sign-off's parasitics, they raised the worst
# setup slack from +0.09 to +0.16 ns, through a lower slew at the macro clock pins and their earlier arrival.
set macro_clock_driver sg13g2_buf_16
