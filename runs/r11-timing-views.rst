Timing views on corner parasitics
=================================

Until commit d586f8c the hand-off's timing views came from one extraction at nominal capacitance, so the fast view read the block's clock-to-output later than sign-off, which times the fast corner with minimum RC. A chip that reads that view for hold takes the block's outputs as later than they are. Since d586f8c each corner's view is written in a session of its own, from the extraction of the final layout with that corner's capacitance factor (1.12 slow, 1 typical, 0.88 fast), and ``make compare-views`` holds each view's port arcs to flat timing in OpenSTA and sets them beside sign-off's port timing at the same corner. Integration notes, section Views, describes the method.

Figures in this record come from the release layout (commit c3a04c8, the layout of ``make signoff`` in run :doc:`r13-release`). ``make views`` was run in the release clone, and sign-off's port timing is that of the same run's ``build/signoff-full``.

Before and after, fast corner
-----------------------------

The "before" view was written by hand on the same release layout, by the same ``flow/views.tcl`` session with the fast Liberty, but reading the typical (nominal) SPEF in place of the fast one, as the views did before d586f8c. ``scripts/compare_view_ports.py`` then compared it with the same flat timing and sign-off report. Positive differences mean that the view reads later than the other side.

.. list-table::
   :header-rows: 1

   * - Fast corner, worst port
     - View on nominal RC: view - flat
     - view - sign-off
     - View on minimum RC (release): view - flat
     - view - sign-off
   * - Clock-to-output, late
     - +93.9 ps (``scan_out[5]``)
     - +97.0 ps (``scan_out[6]``)
     - +9.7 ps (``scan_out[7]``)
     - +21.3 ps (``pix_data[13]``)
   * - Clock-to-output, early
     - +76.5 ps (``scan_out[5]``)
     - +76.7 ps (``scan_out[5]``)
     - +8.0 ps (``scan_out[7]``)
     - +19.5 ps (``pix_data[13]``)
   * - Setup or recovery
     - +74.2 ps (``paddr[10]``)
     - +159.3 ps (``paddr[10]``)
     - -9.9 ps (``pwdata[18]``)
     - +90.1 ps (``row0_sol``)
   * - Hold or removal
     - +66.8 ps (``vec_data[25]``)
     - +100.0 ps (``vec_data[25]``)
     - +13.6 ps (``pwdata[8]``)
     - +43.7 ps (``vec_valid``)

The nominal view failed the comparison's 30 ps bound against flat timing on many ports (``pix_data[0]`` late clock-to-output 1.4232 ns in the view against 1.3648 ns flat, and more), so the judged part of ``make compare-views`` is seen to fail on that input. The early clock-to-output, which the chip's hold analysis reads, came down from 76.7 to 19.5 ps later than sign-off.

All corners, release views
--------------------------

``make compare-views`` passed at a tolerance of 30 ps with 0 problems. The columns give the worst port of each kind. View - flat is judged; view - sign-off and flat - sign-off are reported.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Ports
     - View - flat
     - View - sign-off
     - Flat - sign-off
   * - fast
     - clock-to-output, late
     - 65
     - +9.7 ps
     - +21.3 ps
     - +23.1 ps
   * - fast
     - clock-to-output, early
     - 65
     - +8.0 ps
     - +19.5 ps
     - +21.1 ps
   * - fast
     - setup or recovery
     - 221
     - -9.9 ps
     - +90.1 ps
     - +93.1 ps
   * - fast
     - hold or removal
     - 221
     - +13.6 ps
     - +43.7 ps
     - +39.7 ps
   * - typ
     - clock-to-output, late
     - 65
     - +9.1 ps
     - +34.8 ps
     - +40.8 ps
   * - typ
     - clock-to-output, early
     - 65
     - +7.7 ps
     - +31.3 ps
     - +36.1 ps
   * - typ
     - setup or recovery
     - 221
     - -10.9 ps
     - +108.2 ps
     - +111.1 ps
   * - typ
     - hold or removal
     - 221
     - +16.0 ps
     - +54.7 ps
     - +50.3 ps
   * - slow
     - clock-to-output, late
     - 65
     - -17.1 ps
     - +58.3 ps
     - +72.1 ps
   * - slow
     - clock-to-output, early
     - 65
     - -14.2 ps
     - +39.3 ps
     - +53.2 ps
   * - slow
     - setup or recovery
     - 221
     - -12.0 ps
     - +158.3 ps
     - +160.9 ps
   * - slow
     - hold or removal
     - 221
     - +20.3 ps
     - +70.8 ps
     - +53.9 ps

Sign-off's report lists 65 outputs at every corner, 175 or 176 inputs with a setup or recovery check and 197 with a hold or removal check; the views have arcs for 221 inputs. The reference registers of sign-off and the flat timing agree within 20 ps at the slow corner and within 8 ps at the others (clk at the slow corner: 2.1707 ns in sign-off, 2.1904 ns flat).

What remains between the views and sign-off
-------------------------------------------

The view follows flat timing within 21 ps at every corner. Flat timing differs from sign-off by up to 23 ps in clock-to-output at the fast corner and up to 72 ps at the slow corner. Flat timing and the views use the kit's cell Liberty (revision 0.1.4) and the layout tool's extraction. Sign-off uses the platform's copy of the Liberty (revision 0.1.3) and its own OpenRCX extraction, which on this layout reads about 2.5% less wire capacitance. The views read clock-to-output later than sign-off at every corner. For the chip's hold analysis this leaves up to 19.5 ps of optimism at the fast corner, so the chip should keep that much hold margin at the block's outputs or time hold with the platform's Liberty. Integration notes, section Views, says so. The input checks read from 44 to 158 ps more setup and hold constraint than sign-off, which is pessimistic for the chip.

The checks
----------

``make check-views`` passed 19 of 19 on the release views. The constraints of both modes were read back at each corner alone in OpenSTA:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Slow setup / hold, ns
     - Typical setup / hold, ns
     - Fast setup / hold, ns
   * - ``mci.sdc``
     - 0.922 / 0.262
     - 2.428 / 0.161
     - 2.998 / 0.097
   * - ``mci_shift.sdc``
     - 18.640 / 0.262
     - 20.667 / 0.161
     - 21.814 / 0.097

These slacks come from the views' own SPEF and the kit's Liberty, so they sit 26 ps below sign-off's slow setup (0.948 ns) and 5 ps below its fast hold (0.102 ns). Late clock-to-output ranges over 0.651 to 1.613 ns fast, 0.959 to 2.512 ns typical and 1.496 to 4.068 ns slow, and clock latency over 1.177, 1.657 and 2.475 ns for ``clk`` (0.442, 0.635 and 0.960 ns for ``pclk``), at 0.1 ns input slew and 0.02 pF load.

Not done here: no chip-level run read these views, and the views were not compared with sign-off's own extraction, because sign-off keeps that inside its run.
