Reset timing to the outputs
===========================

Design review case R2-4 asks that a reset asserted in mid-traffic never changes a ready or valid output inside a neighbour's setup window, and the interface note promised that the paths through the clear pins to the outputs are timed. Sign-off's timer leaves the flops' clear arcs out by default, so the passing run :doc:`r06-signoff-pass` said nothing about them. The project's own check ``scripts/reset_timing.tcl`` times them at the slow corner with the clear arcs enabled, on the final layout and its SPEF.

On the layout of commit d4bfd40 it failed:

.. code-block:: text

   to outputs         worst setup slack   -4.271 ns at pix_data[8] from rst_n
   rst_n -> input buffer -> reset tree -> u_core_reset.second_stage clear -> Q -> mux -> reset tree
         -> u_line_ctrl.u_rx_row0.ready clear -> Q -> row0_ready        slack -4.032
   presetn -> ... -> pready                                              slack -0.88

The reset synchronizers asserted asynchronously, and every output register was cleared through the whole reset tree. Commit 16cebbb makes the synchronizers sample the pin, so each domain enters reset right after the first edge that samples it low, and clears the ready, pixel and APB response registers with the pin itself at that edge. No port can then take a transfer while the logic behind it is in reset, and the outputs change only at clock edges. Release is unchanged. The bench now takes a reset as in effect from the sampling edge.

.. list-table::
   :header-rows: 1

   * - Paths, slow corner, clear arcs enabled
     - d4bfd40
     - 16cebbb
   * - From ``rst_n``, worst
     - -7.04 ns (into the datapath through cleared flops)
     - +2.96 ns (``pix_data[0]`` register)
   * - From ``presetn``, worst
     - -4.39 ns
     - +7.71 ns (``prdata[28]`` register)
   * - Into the outputs, worst
     - -4.27 ns (``pix_data[8]`` from ``rst_n``)
     - +0.23 ns (``scan_out[0]`` from the reset register)

The layout's die did not change (2908.8 x 1818.0 um), and the whole sign-off was run again on it (record :doc:`r09-signoff-after-reset`).
