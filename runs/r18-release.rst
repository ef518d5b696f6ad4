r18: release 1.4, second layout
===============================

Release 1.4's first layout (run r17, layout commit 2618b41, final DEF ced8ea9e8d9eb8df) passed both sign-off runs but missed one of release 1.2's own targets: the reset assertion reached ``scan_out[0]`` 1.106 ns after its functional budget (``make reset-timing``, design review R2-4). This run lays out the same RTL again with that miss fixed in the flow, and signs the new layout off. Layout commit 4fb0a5d, figures commit 59bf369, final DEF sha256 e01c903be9511a29. The RTL, bench, model, constraints, floorplan, pins and outline are those of r17.

Cause
-----

On r17's layout the failing path runs from the core reset synchronizer through the test-mode multiplexer and 17 buffers of the reset tree, most of them ``sg13g2_buf_1`` and ``sg13g2_buf_2`` driving up to 8 loads each, to the clear pin of ``u_blend.missing_late[13]`` at 6.949 ns, then through its clear-to-output arc and a port buffer that hold repair had made a ``sg13g2_dlygate4sd3_1`` (0.788 ns) to ``scan_out[0]`` at 8.284 ns, against 7.179 ns required. The timer leaves the clear arcs out by default, and so did every repair of the flow: the reset tree was shaped by slew and fanout repair alone, and hold repair put a delay on the one wire that the reset path to that output shares. With the clear arcs enabled on r17's layout, 192 endpoints missed (worst -1.930 ns): 139 flop data pins, 32 clock gate enables, 20 macro pins and ``scan_out[0]``. With the flops' data pins left out, 33 remained: ``scan_out[0]`` and the 32 clock gate enables of the row fetch units, up to -0.719 ns.

Fix
---

``flow/reset_paths.tcl`` enables the clear arcs in every stage that repairs timing from the clock tree on and leaves the paths into flop data pins out of the repairs' view, with the reason written there: a flop with a clear pin is held clear during a reset, and what a flop without one takes in then is as good as unknown, which the four-state reset simulation covers. Clock gate enables, macro pins and outputs stay timed. Hold repair under the shift constraints cannot see these paths, so functional setup and hold repair run once more after it. The constraints that sign-off reads are unchanged, and sign-off's timing still leaves the clear arcs out. Commit 83073cd; the plan has a section Reset tree.

Trials
------

Each trial ran the whole flow at four threads (about 2.5 minutes) and was judged at global route, then by ``make reset-timing`` on its final layout. Overflow is the count of gcell edges over capacity before and after the global-route stage's repair. Setup is the flow's own figure at the slow corner, which includes the clear-arc paths where the trial timed them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup at global route
     - After the routed repair
     - Reset into the outputs
   * - r17's flow, no clear arcs
     - 24 / 30
     - +1.078 ns
     - +1.116 ns
     - -1.106 ns
   * - Clear arcs from placement on
     - 36 / 38
     - +1.119 ns
     - +1.174 ns
     - +2.084 ns
   * - Clear arcs from the clock tree on
     - 35 / 36
     - +0.955 ns
     - +0.752 ns
     - +0.899 ns
   * - The same, with setup repair held to the cells of failing paths
     - 23 / 25
     - -0.641 ns (``scan_out[0]``, after the shift-mode hold repair)
     - -0.408 ns
     - not kept
   * - From the clock tree on, functional repair again after the shift-mode hold repair (committed)
     - 23 / 22
     - +1.090 ns
     - +0.613 ns (a clock gate enable through the clear arcs; +1.130 ns without them)
     - +2.102 ns
   * - The committed flow with setup repair held to the cells of failing paths
     - 23 / 30
     - -0.104 ns
     - +0.004 ns
     - not kept

With the clear arcs timed at placement, the placement stage's setup repair took back a rebuffering step that r17's flow keeps (2,154 buffers removed, 3,606 inserted), and sized 3,917 cells instead of 3,458. From the clock tree on, the first setup repair after the tree sized 1,435 cells where r17's sized 42. Holding setup repair to the cells of failing paths kept the overflow low but left the reset paths to a few cells, which the shift-mode hold repair then broke. Running functional repair again after that hold repair closed them, and is what the flow keeps. The overflow moved between 22 and 38 edges across these trials for changes far from the hot spots, so the committed flow's 22 edges are not claimed as a fix of the congestion itself (Open and weak points in the README). The same flow gave the same final DEF in three folders and in CI.

Reset-tree figures of the timed transfer test
---------------------------------------------

The timed transfer test (``make cdc-timed``) models the core reset with release 1.2's reset-tree figures, as the issue for release 1.4 asked: from the capture edge to ``cfg_ack`` cleared, 1.93 to 2.23 ns at the slow corner and 0.80 to 0.92 ns at the fast one. Release 1.2's layout was rebuilt from e73d90e (final DEF d2f6d0d4f1cff8d3), and a timing session with the clear arcs enabled read ``cfg_ack`` falling 3.79 to 4.33 ns after the ``clk`` port edge at the slow corner, with its clock at 1.89 to 2.14 ns, which brackets the test's figures. On this run's layout the same reading gives ``cfg_ack`` falling 5.45 to 6.18 ns after the port edge (sign-off's slow extraction), with its clock at 1.93 to 2.18 ns: 3.27 to 4.25 ns from the capture edge, and 1.28 to 1.71 ns at the fast corner. The repaired reset tree is faster where the outputs and clock gates needed it and slower at ``cfg_ack``. A copy of the test's bench with these four figures (``cfg_update`` given ``cfg_ack``'s figures, since it falls 0.1 ns earlier here and the bench models only a later fall) ran once on the RTL: ``cdc-timed: 167280 trials, 0 failed in 0 classes``, with runt windows up to 3.85 ns slow and 1.54 ns fast, 260 and 154 phases inside. The block without the filter failed it: ``cdc-timed: 151084 trials, 114419 failed in 168 classes``. The committed test keeps release 1.2's figures, and CI runs that.

Release sign-off
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r18`` in a fresh clone of 4fb0a5d with an empty build folder, flow at four threads
     - **SIGNOFF PASS** ``mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, the lock checked (2 of 2). DRC took 5,435 s of the run, the longest check. The make step then ran the mutant list, the own checks, the slew report, the virus ratio, the worst paths, the hand-off figures and the views on the same build. All passed up to the hand-off figures (``doc/handoff.rst`` from run r18). Its views then passed their read-back (19 of 19) and stopped on ``views: doc/pins.rst is not the pin order of build/flow/final/mci.def``, because ``doc/pins.rst`` at 4fb0a5d still named the first layout's DEF; the figures commit regenerated it (pins unchanged), and the views were built and compared in the ``--release`` clone from the same final DEF (rows below). The make step ended 11,302 s after the start.
   * - Figures commit 59bf369 (``runs/signoff.csv`` and ``doc/pins.rst``)
     - 20 figures recorded
   * - ``signoff run signoff/mci.toml --release`` in a fresh clone of 59bf369, after ``make all`` there gave the same final DEF (e01c903be9511a29)
     - **SIGNOFF PASS** ``mci: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock checked (2 of 2) and the recorded figures matched (``record``, 22 of 22). The run took 2,968 s, DRC 2,059 s of it without the kit's extra rules. ``make all`` there had built the layout from an empty build folder.
   * - ``make views test-compare-views VIEWS_SIGNOFF=build/signoff-release`` in the ``--release`` clone (570 s, then 35 s)
     - Read-back 19 of 19. **The comparison failed** on one arc: ``FAIL slow pwrite hold or removal: view -0.0035 ns, flat -0.0435 ns``, 40.0 ps against the 30 ps bound (26.3 ps typical, 18.3 ps fast; r17's worst was 17.6 ps at this arc, typical). Every other port arc is within 30 ps of flat timing (next worst 4.5 ps), and every arc within 100 ps of sign-off (worst 73.6 ps, ``pix_data[14]`` clock-to-output, slow). The comparison's test gave 11 of 12: its good case, which runs the comparison on these views, fails with it.
   * - CI (``.ci/run``) in a fresh clone of d9e2a51 with an empty build folder, empty HOME, bare environment
     - ``ci: 11 passed, 0 failed`` in 756 s. Its routed layout had the same final DEF. Again on 99b1b0e, the record commit: 11 passed, 0 failed in 618 s.

The flow gave final DEF e01c903be9511a29 in the working tree (three times), in the trial folder, in the recorded run, in the ``--release`` clone and in CI.

Views: ``pwrite`` hold missed
-----------------------------

The views' comparison holds every port arc of the timing views within 30 ps of flat timing on the same parasitics. On this layout the hold arc of ``pwrite`` at the slow corner asks -3.5 ps where the flat netlist asks -43.5 ps, so the view is 40.0 ps pessimistic: a chip built on it keeps 40 ps more hold at ``pwrite`` than it needs, and none less. The worst flat hold ends of ``pwrite`` are the APB shadow registers and the enables of the APB register file's clock gates. The three gaps are close to 5% of ``pclk``'s mean insertion at the port registers (0.821, 0.522 and 0.351 ns give 41.1, 26.1 and 17.6 ps, against 40.0, 26.3 and 18.3 ps at the slow, typical and fast corners), which points at the 5% clock-path derate counted on one side of the comparison and not on the other for the end that sets this arc. That reading is arithmetic only: which end and which slews set the view's arc was not traced in this session, and no change to the views or the layout was tried. The check stays as it is and the miss is open (README, Open and weak points).

Figures against releases 1.2 and 1.4's first layout
----------------------------------------------------

Release 1.4's figures now come from this run: sign-off's report of the recorded run, then ``make clock-report``, ``clock-ports``, ``signoff-clock-drop``, ``reset-timing``, ``slew-report``, ``power-ratio-final``, ``scan-flush``, ``read-registers`` and ``spares`` on the same build. The r15 and r17 columns repeat those runs' records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - Release 1.4, first layout (r17)
     - Release 1.4 (r18)
   * - Setup slack, func, slow / typ / fast
     - +1.032 / +2.346 / +2.962 ns
     - +1.100 / +2.346 / +2.939 ns
     - +1.062 / +2.224 / +2.873 ns
   * - Hold slack, func, slow / typ / fast
     - fast +0.079 ns
     - +0.223 / +0.146 / +0.091 ns
     - +0.202 / +0.140 / +0.089 ns
   * - Setup slack, shift, slow / typ / fast
     - slow +19.07 ns
     - +18.77 / +20.65 / +21.75 ns
     - +19.37 / +21.02 / +21.97 ns
   * - Hold slack, shift, slow / typ / fast
     - fast +0.079 ns
     - +0.223 / +0.146 / +0.091 ns
     - +0.202 / +0.140 / +0.089 ns
   * - Cells (sign-off's count), standard cells in the final DEF without fill and decap, cell area, utilization, wire
     - 26,342, 42,548, 846,263 um2, 55.0%, 3,426,340 um
     - 26,241, 43,237, 851,663 um2, 55.1%, 3,445,400 um
     - 26,241, 43,790, 856,743 um2, 55.2%, 3,444,590 um
   * - Core skew (own report), ``clk`` insertion, ``pclk``
     - 0.331 ns, 2.00 to 2.33 ns
     - 0.413 ns, 2.045 to 2.458 ns over 7,032 sinks; 0.074 ns over 275 sinks
     - 0.386 ns, 2.049 to 2.435 ns over 7,032 sinks; 0.062 ns over 275 sinks
   * - Port skew (sign-off, slow), clock roots and loads
     - 0.124 ns; 10.1 and 12.9 um, 0.018 and 0.019 pF
     - ``clk`` 0.157 ns, ``pclk`` 0.023 ns; 10.1 and 11.0 um, 0.018 and 0.018 pF
     - ``clk`` 0.156 ns, ``pclk`` 0.020 ns; 10.1 and 11.0 um, 0.018 and 0.019 pF
   * - Worst slew, data / clock (slow)
     - 0.484 / 0.266 ns
     - 0.488 / 0.272 ns
     - 0.462 / 0.266 ns slow, clock 0.216 / 0.179 ns typical / fast, fanout 8 at most; request path +4.48 ns
   * - Virus power, IR drop (sign-off)
     - 83.1 mW, 0.226%
     - 81.8 mW, 0.223% VSS (2.68 mV), 0.172% VDD
     - 81.9 mW, 0.225% VSS (2.70 mV), 0.168% VDD
   * - Drop at clock cells
     - 0.226% (0.398% both rails)
     - 0.212% (0.373% both rails), 2,839 cells
     - 0.212% (0.373% both rails), 2,839 cells
   * - Virus ratio (final netlist and SPEF)
     - 1.372 (83.0 / 60.5 mW)
     - 1.374 (81.8 / 59.5 mW)
     - 1.374 (81.8 / 59.6 mW)
   * - Reset timing, from ``rst_n`` / ``presetn`` / into the outputs
     - +2.52 / +6.96 / +2.18 ns
     - +2.254 / +7.739 / **-1.106 ns** (``scan_out[0]``)
     - +2.150 / +7.801 / +2.102 ns (``scan_out[0]``)
   * - Global-route overflow, router violations, antenna
     - 30 edges, 0, 0
     - 30 edges (worst by 2 tracks), 0, 0
     - 22 edges (worst by 3 tracks), 0, 0
   * - Scan chains, flops
     - 1001 (0, 3), 1002 (1, 2, 4, 5, 6), 266 (7)
     - 1002 (0, 1, 2, 4, 5), 1003 (3, 6), 275 (7); flush passes
     - 1002 (0, 1, 2, 4, 5), 1003 (3, 6), 275 (7); flush passes
   * - Read registers (slow)
     - not in the record
     - every register within 40 um of its pin, worst 31.6 um
     - every register within 40 um of its pin, worst 31.6 um, median 11.9 um, no cell between; setup +1.118 ns
   * - Spares used, left
     - 0, 390
     - 0, 390 in 30 clusters, 180 ties, all tied and open
     - 0, 390 in 30 clusters, 180 ties, all tied and open
   * - Mutants
     - 54, survivors 7, 24, 107
     - 54, survivors 7, 24, 108
     - 54, survivors 7, 24, 108, no change against r17's list
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Final DEF, sha256
     - d2f6d0d4f1cff8d3
     - ced8ea9e8d9eb8df
     - e01c903be9511a29

The utilization counts the macros with the cells, as in r15 and r17. The RTL and synthesis are unchanged from r17, so sign-off's cell count is the same; the final DEF holds 553 more cells and 5,080 um2 more cell area than r17 recorded. On the flow's extraction at the slow corner, the reset assertion reaches the clear pin of ``u_blend.missing_late[13]``, the last flop of chain 0, at 3.82 ns (6.95 ns in r17), and the latest clear pin at 6.02 ns. With the clear arcs enabled and flop data pins left out as the flow leaves them, no path misses on this layout (worst +0.614 ns, a clock gate enable in ``u_fetch_prev``). The worst clock cell drop and the chain lengths are r17's.

Sign-off's electrical check and the clock-path slew limit
---------------------------------------------------------

The ``tool:`` row of ``signoff/pending`` was tried again on signoff 1.6d with this run's layout: in a copy of the electrical check's own session for the functional mode at the slow corner, with the constraints' ``-clock_path`` limit lowered from 0.30 to 0.05 ns on both clocks (the check's effective constraints read 0.050000 for ``clk`` and ``pclk``), its slew report still listed one pin only, ``u_fetch_prev.u_row5.u_read_gate.u_gate/SCE`` against 0.55 ns, and no clock pin, though clock pins reach 0.266 ns. The row stays, and ``make slew-report`` stands in for it (worst clock slew 0.266 ns).

What ran and what did not
-------------------------

* Ran: the six flow trials to their final layouts, the reset timing on each that was kept, sign-off's recorded and release runs, the own checks, slews, worst paths, the virus ratio, the hand-off figures and the views on the release layout, CI from an empty folder, the rebuild of release 1.2's layout for the reset-tree figures, and the timed transfer test once with this layout's figures.
* Not run again: the whole-block bench and the timed test on new RTL, since the RTL did not change; sign-off's bench and mutants ran inside both sign-off runs.
* Not run on this layout: the ECO stage's scratch patch and mask comparison, which ran on the trial layout of c2b1924 (r17). The spare test ran on it (20 passed, 0 failed) after its patch case took this layout's reset net.
* The overflow fell from 30 to 22 edges, but across the trials it moved between 22 and 38 for changes far from the hot spots, which lie where they lay in r15 and r17 (the south channel's east end, the north channel by the middle macro column's west edge, and the south pins). No change in this run aimed at them.
