Last placement
==============

Placed timing of the frozen RTL (commit d4bfd40, ``build/flow/timing_func.rpt``), at the slow corner with scan flops, clock gates, 5% OCV and the specification's uncertainty, ideal clocks and wires estimated from the placement: setup WNS +0.704 ns, TNS 0, against the target of -0.43 ns or better. Hold at this stage reads -0.593 ns on the paths into the macros, and is repaired after the clock tree.

The worst paths are all SRAM reads into the read registers at the macros' outputs, as the plan's budget foresaw:

.. code-block:: text

   Startpoint u_fetch_prev.u_row0.u_macro, endpoint u_fetch_prev.u_row0.read_data[53]
       0.000 ^ u_fetch_prev.u_row0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
       6.810 ^ u_fetch_prev.u_row0.u_macro/A_DOUT[53]
       7.197 ^ max_cap5627/X (sg13g2_buf_2)
       7.280 ^ u_fetch_prev.u_row0.read_data[53]/D (sg13g2_sdfrbp_1)
       8.440   clock edge less 0.260 uncertainty
      -0.455   library setup time
       0.704   slack (MET)

   next: u_fetch_next.u_row3 read_data[12] 0.709, u_fetch_next.u_row3 read_data[15] 0.715,
         u_fetch_next.u_row4 read_data[13] 0.716, u_fetch_prev.u_row3 read_data[10] 0.720

The access is 6.81 ns with the derate and the output load, and the scan flop's setup at this slew is 0.455 ns rather than the 0.33 ns the plan assumed, so the read path keeps 0.7 ns. The APB group's worst path keeps 6.1 ns, and the reset recovery paths 2.6 ns.

After the reset change of commit 16cebbb the placement was rebuilt: setup WNS +0.609 ns, TNS 0, hold -0.590 ns before the tree, and the worst paths are still the SRAM reads (``u_fetch_next.u_row0`` into ``read_data[11]``, 0.609 ns, then ``u_fetch_next.u_row3``, 0.629 and 0.643 ns). The repair drove that read output through a pair of ``sg13g2_inv_8`` in place of one buffer.
