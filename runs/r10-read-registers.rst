Read registers at their macro pins
==================================

The specification registers the read data at the macro, and the plan puts every read register at its DOUT pin. The r09 layout did not: the placer had pulled each register toward the twenty-odd loads of its output and away from the one pin that drives it. ``make read-registers`` (new, ``scripts/read_registers.tcl``) follows every macro data output through buffers and inverters to its read register, and gives the distance from pin to data pin, the cells between and the slack at the register's data pin, on sign-off's extracted wires. On r09's layout, with the parasitics of that sign-off run:

.. code-block:: text

   read registers: outputs 880 worst_um 1858.9 median_um 184.7 over_20um 880 with_cells 427 cells 539 setup_ns 0.302 hold_ns 4.791 corner slow
   read registers: outputs 880 worst_um 1858.9 median_um 184.7 over_20um 880 with_cells 427 cells 539 setup_ns 5.480 hold_ns 1.721 corner fast

The farthest registers were those of the west column's macros, ``u_fetch_next.u_row0`` and ``u_row3``, at 1.1 to 1.3 mm on average, beside the logic in the middle of the channel. The 539 cells between pin and register were all setup and capacitance repair (248 ``rebuffer`` inverters and buffers, 290 ``max_cap`` buffers), mostly ``sg13g2_inv_8`` pairs. None was a hold cell.

Fix
---

At commit db4128e the global placement stage places each register in the two rows off its macro's pin edge before the placer runs, with its data pin in line with the macro pin (neighbouring pins are 11.24 um apart and a scan flop is 18.24 um wide, so the registers alternate between the two rows). The registers are held while the global placement runs, and a soft band 20 um deep along the pin edge keeps other cells out of it. The band is taken away after the global placement, because the legalizer pushes cells out of it. For this the halo above and below a macro falls from 20 to 5 um, and it stays 20 um at the sides. Two tries came before the committed version, each taken through global route. Without the band, global route overflowed on 1,191 gcell edges, because the read-data select cells (``sg13g2_a22oi``) packed into the rows at the pin edges near the corner between the middle and east columns. With the band left in place for the later stages, the legalizer moved the registers out of it, 20 to 44 um from their pins. A third try also held the registers during the first legalization of the detailed placement stage. It left 80 rather than 114 registers past 20 um, but 558 gcell edges over capacity, so it was dropped.

Results
-------

Sign-off's slack, electrical and clock checks (``--only slack,electrical,clocks``) on the layout of commit db4128e, against the whole run r09:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (16cebbb)
     - r10 (db4128e)
   * - Setup slack, slow corner (sign-off), ns
     - 0.340
     - 0.948
   * - Hold slack, worst corner (sign-off), ns
     - 0.090
     - 0.084
   * - Read path setup at the register, slow, ns
     - 0.302
     - 0.914
   * - Read path hold at the register, fast, ns
     - 1.721
     - 1.738
   * - Pin to register, worst / median, um
     - 1858.9 / 184.7
     - 28.5 / 11.5
   * - Registers over 20 um from their pin
     - 880 of 880
     - 114 of 880
   * - Cells between pin and register
     - 539 (no hold cell)
     - 0
   * - Global route, gcell edges over capacity
     - 186
     - 102
   * - Router violations after detailed route
     - 0
     - 0

The register slack is read with the kit's own cell Liberty, which the flow uses. Sign-off reads the platform's copy, an earlier release, and its slack is 30 to 40 ps higher. The worst setup path is still an SRAM read, now ``u_fetch_next.u_row4`` ``A_DOUT[25]`` into its register with nothing between them. The 114 registers past 20 um (worst 28.5 um) were moved by the legalizer after setup repair resized their neighbours. Hold repair added no cell on any read path before or after.

``make channel-picture`` draws the south channel's middle column with the read registers marked. The release layout's picture is ``runs/channel-read-registers.png``.

This run did not include DRC, LVS, power or the function checks. The release run covers them.
