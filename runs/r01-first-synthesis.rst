First synthesis
===============

The first synthesis of the whole RTL (commit 1d16a7d, ``PERIOD_COUNT`` 8) gave 22,346 logic cells, 3,488 buffers and inverters and 7,082 flops, with a worst path of -1.35 ns at the slow corner by the synthesis tool's own estimate (ideal clocks, wires by fan-out).

.. code-block:: text

   Endpoint u_position_prev.scale_product_x[16]$_DFF_P_/D, slack -1.3505
   Startpoint u_vec_store.window_base[1]$_DFFE_PP0P_/CLK, rising edge of clk
       0.5391     0.5391 ^   u_vec_store.window_base[1]$_DFFE_PP0P_/CLK -> Q
       ...        3.2305 ^   (read-register select of the four vector macros)
       ...        9.5260     arrival at u_position_prev.scale_product_x[16]

The block vector left the vector store through the 4:1 select of the macros' read registers and went straight into the 7x11 phase multiply. The multiply alone fits a cycle, the select in front of it does not. Column 0 of a line could not be read earlier, because the read waited for the registered line start.

The fix reads each vector column one cycle earlier, column 0 enabled straight from line control's accept decision, and registers the selected vector before the multiply (run :doc:`r03-vector-read`).
