r21: the 130 MHz grade
======================

The specification's 130 MHz speed grade, built from release 1.4's RTL, floorplan and flow with ``clk`` at 7.69 ns (the plan, section Speed grade: 130 MHz). Layout commit 53a57d3, figures commit 1d97a57, final DEF sha256 75f23cd2f6785330. The 115 MHz grade (release 1.4) is unchanged: with the grade's changes in the tree, ``make all`` still builds its final DEF e01c903be9511a29. The picture ``runs/layout-130.png`` was this layout's until run r23 drew release 1.5's there.

Layouts
-------

**First: the constraints alone.** The first layout took the 115 MHz grade's flow with only ``clk`` at 7.69 ns, the scan port budgets at 40% of it and the crossing bound at 7.69 ns. The flow's own timing after the routed ECO read +0.039 ns at the slow corner. Sign-off's timing checks (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) failed slack with -0.033 ns, 9 of 15,743 endpoints:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.033045 ns (at least 0), row1_sol to u_line_ctrl.u_rx_row1.state[0]$_DFFE_PP0P_/D;
        9 of 15743 endpoints miss, by 0.09514 ns in all

The misses were the row-stream inputs into the row 1 and row 0 receivers (``row1_sol``, ``row0_valid``). The path runs from the pin at x = 0.4 um to the receiver at x = 1189 um, by the middle column of row macros that it writes. The input buffer (``sg13g2_buf_2``, 89.5 fF) and one repeater (78.3 fF) take 0.72 ns of wire and cell delay. The capture register's clock also arrives 0.255 ns before the mean that the port budget counts from. The flow's extraction read this wire about 70 ps faster than sign-off's.

**Second: a setup margin.** ``flow/grade_130.tcl`` gave the repairs after the clock tree a setup margin of 0.15 ns. The row-stream inputs then met, and sign-off's worst setup slack became +0.088 ns, on the SRAM read path (``u_fetch_prev.u_row4.u_macro`` to its read registers). The macro's clock pin took a 0.194 ns edge from an ``sg13g2_buf_2`` leaf that drives it and one other macro, and its clock arrived 0.30 ns after the read register's. A timing session on sign-off's parasitics then sized the eight tree buffers that drive only macro clock pins to ``sg13g2_buf_16``, and the worst slack rose to +0.16 ns.

**Third: macro clock drivers.** ``flow/clock_tree.tcl`` swaps those eight buffers to ``macro_clock_driver`` right after the tree is built, and ``flow/grade_130.tcl`` sets it to ``sg13g2_buf_16`` (commit d54341f). This layout (final DEF ef02c28d88c91923) passed sign-off. ``signoff run signoff/mci_130.toml --record`` without ``drc`` and ``lvs`` passed 27, and ``--release`` in a fresh clone of 21dbd4b gave SIGNOFF PASS (30 passed, record 22 of 22, lock 3 of 3, ``runs/excerpts/r21-release-130-layout3.txt``) at +0.144 ns, with its worst path ``row1_sol`` into ``u_rx_row1.row_index``. Its hand-off figures then failed: the constraints gave the scan ports 3.08 ns, 4 ps over 40% of the period, and the figures hold every port delay to the specification's value (3.076 ns).

**Fourth: scan budgets at 3.076 ns.** Commit 53a57d3 sets the scan port budgets to exactly 40% of the period, and the layout was built again. This is the grade's layout. Global routing left 32 gcell edges over their adjusted capacity, worst by 2 tracks (the 115 MHz grade: 22). Detailed routing left no violation. The read registers are not clocked later than their macros, and the receivers were not moved.

Sign-off
--------

* In a fresh clone of 53a57d3 with an empty build folder, ``make all GRADE=130`` gave the final DEF 75f23cd2f6785330. ``signoff run signoff/mci_130.toml --record`` ran every check but ``drc`` and ``lvs``. It gave SIGNOFF PARTIAL with 27 passed and none failed in 1,272 s, and wrote the grade's figures into ``runs/signoff.csv`` (commit 1d97a57). The excerpt is ``runs/excerpts/r21-record.txt``.
* In a fresh clone of 1d97a57 with an empty build folder, ``make all GRADE=130`` gave the same final DEF, and ``signoff run signoff/mci_130.toml --release`` gave **SIGNOFF PASS** ``mci_130: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock checked (3 of 3) and the recorded figures matched (``record``, 22 of 22), in 1,419 s (``runs/excerpts/r21-release-130.txt``).
* In a fresh clone of 21dbd4b, ``make all`` gave the 115 MHz grade's final DEF e01c903be9511a29. ``signoff run signoff/mci.toml --release`` gave **SIGNOFF PASS** ``mci: 30 passed``, with the lock (3 of 3) and the record (22 of 22), in 1,778 s (``runs/excerpts/r21-release-115.txt``). Nothing that sign-off reads for the 115 MHz grade changed after 21dbd4b.

.. list-table::
   :header-rows: 1

   * - Figure
     - 130 MHz grade (r21)
     - 115 MHz grade (r18)
   * - Setup, func, slow / typ / fast
     - +0.157 / +1.374 / +1.942 ns
     - +1.062 / +2.224 / +2.873 ns
   * - Hold, func, slow / typ / fast
     - +0.313 / +0.178 / +0.088 ns
     - +0.202 / +0.140 / +0.089 ns
   * - Shift setup (slow)
     - +20.04 ns
     - +19.37 ns
   * - Port skew, ``clk``
     - 0.117 ns
     - 0.156 ns
   * - Virus power, IR drop
     - 93.4 mW (bench at 7.70 ns), 0.245% (2.93 mV)
     - 81.9 mW, 0.225%
   * - Cells, utilization
     - 26,327 (sign-off's count), 55.2%
     - 26,241, 55.2%
   * - Mutants
     - 55 drawn, survivors 7 and 108; mutant 24 judged equivalent and replaced by 32 (caught)
     - 54 drawn, survivors 7, 24 and 108

The worst setup paths are the SRAM read paths, from +0.157 ns (``u_fetch_next.u_row4``); the row-stream inputs keep more than +0.3 ns. Sign-off's timer and OpenSTA on sign-off's parasitics agree within 0.4 ps on every worst slack (``make path-groups GRADE=130``). Which mutant list a run gives depends on whether sign-off's proof of mutant 24 finishes in time, as in run r20.

Own checks
----------

All on the final DEF 75f23cd2f6785330. Where a check reads sign-off's results, they come from the record run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan GRADE=130``
     - pass: the 115 MHz grade's die, pins, taps, macros and chains; starting utilization 52.12%
   * - ``make clock-report GRADE=130``
     - ``clk`` 0.284 ns over 7,016 registers and 16 macro clock pins (2.047 to 2.331 ns); ``pclk`` 0.107 ns. Limit 0.6 ns
   * - ``make clock-ports GRADE=130``
     - roots 10.1 and 11.0 um from the ``clk`` and ``pclk`` pins, 0.018 pF at each pin (slow corner)
   * - ``make signoff-clock-drop GRADE=130``
     - worst clock cell 0.244% (VSS), 0.434% with both rails added. Limit 1.2% per rail
   * - ``make reset-timing GRADE=130``
     - from ``rst_n`` +1.643 ns, from ``presetn`` +7.741 ns, into the outputs +1.303 ns, into the clock gate enables and macro inputs +0.387 ns
   * - ``make reset-x``, ``make scan-flush GRADE=130``
     - 2 passed each; chains of 1,002 and 1,003 flops in ``clk`` and 275 in ``pclk``
   * - ``make read-registers GRADE=130``
     - every read register within 40 um of its macro pin (worst 26.5 um), with no cell between
   * - ``make spares GRADE=130``
     - 390 spares in 30 clusters and 180 ties, in place, tied and open
   * - ``make slew-report GRADE=130``
     - data 0.486 ns, clock 0.290 ns at the slow corner (limits 0.55 and 0.30 ns)
   * - ``make path-groups GRADE=130``
     - worst slacks within 0.4 ps of sign-off's at both corners
   * - ``make power-ratio-final GRADE=130``
     - virus to workload 1.368, the bench at 7.70 ns
   * - ``make fill-timing GRADE=130``, ``make compare-grades``
     - pass; see below
   * - ``make views test-compare-views GRADE=130``
     - read-back 19 of 19; every port arc within 9.6 ps of flat timing and 54.8 ps of sign-off; the fast view's early clock-to-output reads at most 15.0 ps later than sign-off's; the comparison's test 12 of 12
   * - ``make handoff-figures GRADE=130 HANDOFF_RUN=r21``
     - ``doc/handoff_130.rst``: 77.8 mA into each rail under the virus, 18.9 mA at the worst tap (VSS, north, x = 2441 um), 56.9 mA under the workload; its test 9 of 9

Fill
----

``make fill-timing GRADE=130`` draws the kit's metal fill on Metal1 to Metal5, by the rules of its fill macro:

* squares of 3.5 um (Metal1, Metal2) or 4.0 um (Metal3 to Metal5), with squares of 1.0 um in what is left;
* 1.5 or 2.0 um between squares, and 0.42 um from other metal of the layer.

OpenROAD's fill command drew 600,673 squares. They cover 1.2% of the die on Metal1, 13.8% on Metal2, 9.2% on Metal3, 11.9% on Metal4 and 15.6% on Metal5. The extraction leaves fill shapes out, so the squares are drawn as VSS wires. Each then loads its neighbours with its whole coupling, which is more than floating fill does, so the losses below are upper bounds.

.. code-block:: text

   slow setup: worst slack +0.1566 ns without fill, +0.1566 ns with fill (the flow's extraction)
   slow setup: largest loss +0.0651 ns at u_line_ctrl.u_rx_row0.row_index[0]$_DFFE_PP0P_/D, mean +0.0144 ns over 859 endpoints
   slow setup: sign-off's worst slack +0.1566 ns, +0.0915 ns after the largest loss
   fast hold: worst slack +0.0881 ns without fill, +0.0908 ns with fill (the flow's extraction)
   fast hold: largest loss +0.0154 ns at u_fetch_next.u_row0.u_macro/A_ADDR[7], mean -0.0023 ns over 15799 endpoints
   fast hold: sign-off's worst slack +0.0881 ns, +0.0727 ns after the largest loss
   fill timing: pass

The measure uses the layout stages' extraction on both sides, not sign-off's, with each corner's capacitance factor (1.12 slow, 0.88 fast).

* **Earlier layouts.** On the first layout the same measure lost up to 0.078 ns of setup, which that layout's -0.033 ns could not cover. On the third it lost 0.070 ns at setup and 0.016 ns at hold.
* **The 115 MHz grade.** The same check ran on the 115 MHz grade's release layout (``make fill-timing`` in the clone of 21dbd4b, with the script of commit d089761, against that clone's ``--release`` run). It loses at most 0.092 ns of setup and 0.021 ns of hold, leaving +0.970 and +0.068 ns.
* **Window.** The first try there stopped, since no endpoint lay within 1 ns of zero slack. The window now counts from the worst slack (commit d089761).

Drop-in
-------

``make compare-grades`` on the two grades' final layouts, built in the same clone:

.. code-block:: text

   pass  die: DIEAREA ( 0 0 ) ( 2908800 1818000 ) ;
   pass  pins: 299 pins, same layer, shape and place
   pass  macros: 16 the same
   pass  spare cells: 570 cells of the same names and masters
   note  spare cluster places: 9 of 30 clusters in the same place; the largest move is 1927 um (spare_line_control_0)
   pass  clock roots: clk sg13g2_buf_16 at (10080, 1107540), pclk sg13g2_buf_16 at (986880, 11340)
   pass  supply grid: 154852 lines, sha256 7c875639f614fb44
   pass  scan chains: clk 1002, clk 1002, clk 1002, clk 1003, clk 1002, clk 1002, clk 1003, pclk 275
   grades: the 130 MHz grade is a drop-in for the 115 MHz grade

The spare clusters beside a unit go to the densest bins of that unit's placed cells, so they follow the grade's placement. The specification's list of what stays the same names the spare clusters. This run reads that as the same clusters of the same cells, and holds their names and masters, not their places. The clusters of the line control moved furthest, since its cells lie in several dense bins across the die and another of them came out densest.

Tool row
--------

The ``tool:`` row of ``signoff/pending`` was tried again on the third layout's ``--release`` run. In a copy of the electrical check's own session (functional mode, slow corner), the constraints' ``-clock_path`` limit was lowered from 0.30 to 0.05 ns on both clocks, and the effective constraints read 0.050000. The check's slew report still listed only ``rebuffer14381/A``, against 0.55 ns, and no clock pin, though clock pins reach 0.279 ns there (0.290 ns on the fourth layout). The row stays, and ``make slew-report`` stands in.

Not done
--------

* The receivers were not placed at the west pins, and the read registers were not clocked later than their macros. These are levers 1 and 3 of the Downdrafter-MCI architecture's section Speed grade: 130 MHz, in part. The margin and the macro clock drivers closed the grade without them, at +0.157 ns.
* The fill timing grounds the fill and uses the layout stages' extraction. No extraction of floating fill and no sign-off run of a filled layout was made.
* The grade has no metal-only change of its own.
