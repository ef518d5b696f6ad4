First placement
===============

The first pass of the flow on the real RTL (commit b11abb9) placed the block on the planned floorplan: die 2894.4 x 1809.0 um (exactly 1.6:1), core 5.13 mm2 at 52.04% starting utilization, 54.0% after detailed placement. Seven scan chains of 978 flops in ``clk`` and one of 266 in ``pclk`` were stitched by location. The whole run from synthesis to detailed placement took under a minute.

Placed timing at the slow corner, before any repair and with ideal clocks: WNS -2.77 ns, TNS -54.6 ns, hold -0.56 ns on the paths into the macros. The worst paths were the phase multiply of run :doc:`r01-first-synthesis` and the ``_sol`` inputs of the stream receivers, which pass through about eight gates before the receiver's state register because ``ready`` must drop in the cycle after the last wanted word. The placement stage had no repair of its own yet.

What followed: the vector-read change, and timing repair at placement in the flow.
