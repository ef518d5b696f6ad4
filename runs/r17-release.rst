r17: release 1.4
================

Release 1.4 takes new base layers. It carries the forced blend in the RTL, fixes the dropped commit of design review EC-6 and reports a commit that a core reset may have cleared (T-3, T-12), and is laid out by the normal flow at 115 MHz to the same locked limits, outline and pins. Layout commit 2618b41, figures commit 7d5be99, final DEF sha256 ced8ea9e8d9eb8df.

Fold of the forced blend
------------------------

``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` were applied to ``rtl/``, ``model/`` and ``tb/`` as they stood (commit 3571874), and ``design.json`` lists the runs ``force_blend`` and ``force_reset``. Before anything else changed:

* The folded sources are textually identical to release 1.3's patched copy as ``make eco-sources`` builds it from a clean export of 41fe974 (``diff -r`` of ``rtl``, ``tb`` and ``model``, no difference).
* Equivalence of the folded RTL's synthesis against release 1.3's patched RTL as the reference passed: ``verdict EQUIVALENT (exit 0)`` in 16 s, with ``scan_en`` and ``test_mode`` held at 0.
* The model tests passed (12 passed in 3.9 s), and sign-off's bench passed every run of ``design.json``, ``force_blend`` and ``force_reset`` among them (``signoff run --only bench``, 89 s).

Release 1.3's patches, ECO configuration and the make steps that served only it then left the tree (commit e41e960). Release 1.3 is rebuilt from its own commits, below.

EC-6, T-3 and T-12
------------------

The transfer block changed twice, each time after an independent reading of the proposal. The findings are in the design review, sections Review of the acknowledge filter (T-1 to T-12) and Review of the dropped-commit report (U-1 to U-10).

* Commit c65bad4 ends a transfer only on an acknowledge seen at two successive ``pclk`` edges, so a runt acknowledge from a core reset at the capture edge, or at one of the two edges after it, no longer ends the transfer (EC-6, T-1, T-2).
* Commit 8620cbd adds ``STATUS.DROPPED`` (bit 2), set when the APB side sees a core reset after the last accepted commit's transfer has ended, and keeps ``BUSY`` high for two cycles after each transfer, so that no commit changes the transfer register while a short core reset lets the core capture the same commit again (T-3, T-12). It adds seven flops: ``core_ready`` on ``clk``, its two-flop synchronizer, ``delivered``, ``cfg_dropped`` and the two-bit ``end_window``. ``BUSY`` now lasts 8 to 10 ``pclk`` cycles per commit, against 5 to 7 in release 1.3. The crossing has its entry in ``signoff/mci.toml``.

The first proposal for T-3 and T-12 also held ``BUSY`` while a core reset seen at the end of a transfer lasted. The reading found that ``BUSY`` fell for one cycle before that hold armed (U-1, serious) and that a reset could raise ``BUSY`` again with no commit (U-2, serious). The revision holds ``BUSY`` for two cycles after every transfer instead. With the hold kept as well, its four mutants survived the timed test at reset lengths of two to six cycles, and a reset hold with no effect on any case is no function of the design, so it was left out before the RTL was committed. On the reading's bench the smallest time from a second capture to the first edge that can accept a new commit is 48.8 ns (2.6 ns before the fix).

``make cdc-timed`` is the timed test of the transfer block alone, with the release 1.2 layout's reset-tree delays at both corners, the ``pclk`` phase swept in 0.01 ns steps and the reset moved over every cycle of a transfer, held for two and six cycles:

.. list-table::
   :header-rows: 1

   * - Transfer block
     - Summary line
   * - release 1.3
     - ``cdc-timed: 119192 trials, 948 failed in 12 classes, 2352 open``
   * - acknowledge filter alone (c65bad4)
     - ``cdc-timed: 134708 trials, 0 failed in 0 classes, 2202 open``
   * - release 1.4 (8620cbd), with the checks of a611b74
     - ``cdc-timed: 167278 trials, 0 failed in 0 classes``

The first failing lines on release 1.3 are ``FAIL slow max, commit lost, reset cycle 0, hold 6 cycles, phase 0.01 to 1.83 ns, 183 trials`` and ``FAIL slow max, runt acknowledge ended the transfer, reset cycle 0, hold 2 cycles, phase 0.01 to 1.83 ns, 183 trials``. The open trials of the filter alone are T-12's second captures, which the test now fails. Release 1.3's block cannot run the current test, which reads ``cfg_dropped``. The block without the filter (a copy made by the test) ends ``151082 trials, 113488 failed in 168 classes``. The test takes about 70 s.

``make cdc-timed-mutants`` draws 18 mutants: 17 caught, one equivalent (the filter flop's reset value), none surviving. Three mutants on lines that the timed test cannot reach were run through sign-off's bench check on a copy of the tree, and each failed it (the design review gives the runs). Sign-off's bench on the committed RTL passed all 16 runs, the reset runs among them (``signoff run --only bench``, 105 s).

Pins
----

A trial layout of the new RTL placed the south-edge pins in another order than release 1.3: ``doc/pins.rst`` regenerated from it differed in 90 rows, for example ``south 14`` holding ``prdata[28]`` instead of ``scan_in[4]``. The pin placer chooses places within each edge band by the netlist. The floorplan now places every signal pin from ``flow/pins.tcl``, which ``scripts/pin_places.py`` generated from release 1.3's final DEF (e0b8aff13fec2339), and ``make check-floorplan`` holds each pin to its place in the table (commit 2618b41). Its test sees the check fail on the wrong floorplan. ``doc/pins.rst`` from the release layout is identical to release 1.3's apart from its header.

Layer ceiling of the ECO stage
------------------------------

The ECO stage routes the nets that it touches no higher than Metal4, unless a ``max_layer`` line names another layer. On the scratch patch ``tests/cases/eco_scratch.eco`` the global route kept the freed net on Metal1 to Metal4, and the detailed router left that range and put 458 um of it on Metal5. Setting the detailed router's top layer to Metal4 for the whole design makes it route anew every one of the 5,637 nets with wire above Metal4, and that run ended with 5,806 violations after 15 rounds. The stage now holds the freed nets alone to the ceiling through a router hook (``tools/``, commit f6a02df), and stops with an error when any wire of a rerouted net lies above it (commit 6bc5f6a). Run once with no hooks, the check stopped the stage: ``eco patch: rerouted nets above the ceiling Metal4: eco_scratch_d (wire 458.1 um, vias 2)``. With the hook, on the trial layout of c2b1924 (final DEF 39c2a57e2e2824ac), the mask comparison found no layer above Metal4 changed:

.. code-block:: text

   Via3         drawing      49/0 metal           0.2166      0  (1621.35, 938.19) to (2078.93, 964.84)
   Metal4       drawing      50/0 metal           5.7380      0  (1621.34, 938.13) to (2078.99, 964.88)
   Via4         drawing      66/0 metal           0.0000      0
   Metal5       drawing      67/0 metal           0.0000      0
   masks: metal and via layers that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4
   masks: no base layer differs

The scratch net ran 566.6 um on Metal3 and 28.4 um on Metal4, with 0 router and 0 antenna violations (``eco patch: 3 rerouted nets, none above Metal4``). The refusal test passed 5 of 5. The showing ran on the trial layout, not on the release layout.

Release 1.3 rebuilt
-------------------

In a fresh clone of 41fe974 with an empty build folder, ``make eco-layout`` ran the flow to the finished layout and then stopped, because that commit's rule hashes the flow's GDS without building it: ``sha256sum: build/flow/final/mci.gds: No such file or directory``. ``make final`` and then ``make eco-layout`` in the same folder gave the flow's final DEF d2f6d0d4f1cff8d3 and the ECO's final DEF **e0b8aff13fec2339**, release 1.3's (``eco patch: 17 spares used, 5 pins moved, 47 nets rerouted``, 0 router and 0 antenna violations).

Release sign-off
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r17`` in a fresh clone of 2618b41 with an empty build folder, flow at four threads (flow about 3 min, sign-off 4,796 s to the end of DRC)
     - **SIGNOFF PASS** ``mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The lock was checked (2 of 2). The make step then stopped at the reset timing check (below), 5,155 s after the start.
   * - The remaining post steps, run with ``make -k`` on the same build
     - Reset ``x`` simulation 2 of 2, scan flush 2 of 2, read registers (every register within 40 um of its pin, worst 31.6 um), spares (390 and 180 ties in place, tied and open), slew report, worst paths by group, virus ratio 1.374 and the hand-off figures (``doc/handoff.rst`` from run r17) passed. The run was stopped during its views, which were built in the ``--release`` clone instead (next rows).
   * - Figures commit 7d5be99 (``runs/signoff.csv`` and ``doc/pins.rst``)
     - 20 figures recorded
   * - ``signoff run signoff/mci.toml --release`` in a fresh clone of 7d5be99, after ``make all`` there gave the same final DEF (ced8ea9e8d9eb8df)
     - **SIGNOFF PASS** ``mci: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock checked (2 of 2) and the recorded figures matched (``record``, 22 of 22). The run took 3,040 s. In that clone ``make all`` had built the layout at de1d242 with an empty build folder (149 s, the same final DEF) and found every stage up to date at 7d5be99.
   * - ``make views test-compare-views`` in the ``--release`` clone, against that run's sign-off (535 s)
     - Read-back 19 of 19. Every port arc within 30 ps of flat timing (worst 17.6 ps, ``pwrite`` hold, typical) and within 100 ps of sign-off (worst 73.2 ps, ``rst_n`` setup, slow). The fast corner's early clock-to-output reads at most 15.2 ps later than sign-off. The comparison's test passed 12 of 12.
   * - CI from an empty folder on de1d242 (empty HOME, bare environment)
     - ``ci: 11 passed, 0 failed`` in 597 s, and again on 5662490 in 639 s. The run on 2618b41 before them failed at the last step (below).

The flow reproduced: the trial in a worktree, the recorded run and the ``--release`` clone each gave final DEF ced8ea9e8d9eb8df.

Reset timing into ``scan_out[0]``: missed
-----------------------------------------

``make reset-timing`` times the reset assertion through the flops' clear pins (design review R2-4). On the release layout it ends:

.. code-block:: text

   from rst_n         worst setup slack    2.254 ns at u_blend.pix_data[0]$_SDFF_PP0_/D
   from presetn       worst setup slack    7.739 ns at u_apb_regs.prdata[31]$_SDFF_PP0_/D
   to outputs         worst setup slack   -1.106 ns at scan_out[0] from u_core_reset.sampled$_DFF_P_/Q
   reset timing: FAIL

The failing path runs from the core reset synchronizer through the test-mode multiplexer and 19 buffers of the reset tree to the clear pin of ``u_blend.missing_late[13]``, the last flop of scan chain 0, at 6.95 ns, then through its clear-to-output arc (0.54 ns) and the port buffer ``output278`` (0.79 ns) to ``scan_out[0]`` at 8.28 ns, against 7.18 ns required in functional mode. The flow placed ``output278`` as a ``sg13g2_buf_1``, and hold repair made it a ``sg13g2_dlygate4sd2_1`` after the clock tree and a ``sg13g2_dlygate4sd3_1`` at global route. Every other output meets the check: the worst output that the interface names is ``row1_ready`` at +2.280 ns, and ``scan_out[1]`` to ``scan_out[7]`` are at +3.44 ns or more. Release 1.3 had +2.18 ns into the outputs.

The cause is in the flow: its timing leaves the clear arcs out, as the timer does by default, so neither repair nor the port buffer's resizing sees the reset paths, and only the own check times them. The fix is to time the clear arcs in the flow's repair and to keep the port buffers out of hold resizing. It needs a new layout and a new sign-off, which this session had no time for, so the target stays open. The check's scope was not changed. The interface promises nothing about ``scan_out`` after a reset in functional mode, but the constraints give it a functional output budget, and the check holds every budgeted output to it.

Figures against releases 1.2 and 1.3
------------------------------------

Release 1.4's figures come from this run: sign-off's report of the recorded run, then ``make clock-report``, ``clock-ports``, ``signoff-clock-drop``, ``reset-timing``, ``slew-report``, ``power-ratio-final``, ``scan-flush`` and ``spares`` on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - Release 1.3 (r16)
     - Release 1.4 (r17)
   * - Setup slack, func, slow / typ / fast
     - +1.032 / +2.346 / +2.962 ns
     - +1.032 / +2.350 / +2.962 ns
     - +1.100 / +2.346 / +2.939 ns
   * - Hold slack, func, slow / typ / fast
     - fast +0.079 ns
     - +0.217 / +0.146 / +0.079 ns
     - +0.223 / +0.146 / +0.091 ns
   * - Setup slack, shift, slow / typ / fast
     - slow +19.07 ns
     - +19.06 / +20.90 / +21.93 ns
     - +18.77 / +20.65 / +21.75 ns
   * - Hold slack, shift, slow / typ / fast
     - fast +0.079 ns
     - +0.217 / +0.146 / +0.079 ns
     - +0.223 / +0.146 / +0.091 ns
   * - Timed endpoints, excepted endpoints, sign-off's synthesis count
     - 32,935, 684, 27,825
     - 32,957, 688, 27,809
     - 32,995, 692, 27,801
   * - Cells (sign-off's count), standard cells, cell area, utilization, wire
     - 26,342, 42,548, 846,263 um2, 55.0%, 3,426,340 um
     - 26,324, 42,548, 846,263 um2, 55.0%, 3,429,775 um
     - 26,241, 43,237, 851,663 um2, 55.1%, 3,445,400 um
   * - Starting utilization, die
     - 52.1%, 2908.8 x 1818.0 um
     - the same
     - 52.13%, 2908.8 x 1818.0 um
   * - Core skew (own report), ``clk`` insertion, ``pclk``
     - 0.331 ns, 2.00 to 2.33 ns
     - 0.331 ns, 2.00 to 2.33 ns; 0.091 ns over 268 sinks
     - 0.413 ns, 2.045 to 2.458 ns over 7,032 sinks; 0.074 ns over 275 sinks
   * - Port skew (sign-off, slow), clock roots and loads
     - 0.124 ns; 10.1 and 12.9 um, 0.018 and 0.019 pF
     - the same
     - ``clk`` 0.157 ns, ``pclk`` 0.023 ns; 10.1 and 11.0 um, 0.018 and 0.018 pF
   * - Worst slew, data / clock (slow)
     - 0.484 / 0.266 ns
     - 0.486 / 0.266 ns
     - 0.488 / 0.272 ns slow, clock 0.221 / 0.184 ns typical / fast, fanout 8 at most; request path +4.02 ns
   * - Virus power, IR drop (sign-off)
     - 83.1 mW, 0.226%
     - 83.1 mW, 0.226% (2.72 mV)
     - 81.8 mW, 0.223% VSS (2.68 mV), 0.172% VDD
   * - Drop at clock cells
     - 0.226% (0.398% both rails)
     - 0.226% (0.398% both rails)
     - 0.212% (0.373% both rails), 2,839 cells
   * - Virus ratio (final netlist and SPEF)
     - 1.372 (83.0 / 60.5 mW)
     - 1.372
     - 1.374 (81.8 / 59.5 mW)
   * - Reset timing, from ``rst_n`` / ``presetn`` / into the outputs
     - +2.52 / +6.96 / +2.18 ns
     - +2.52 / +6.71 / +2.18 ns
     - +2.254 / +7.739 / **-1.106 ns** (``scan_out[0]``)
   * - Global-route overflow, router violations, antenna
     - 30 edges, 0, 0
     - 30 edges, 0, 0
     - 30 edges (worst by 2 tracks), 0, 0
   * - Scan chains, flops
     - 1001 (0, 3), 1002 (1, 2, 4, 5, 6), 266 (7)
     - 1003 (0), 1002 (1 to 6), 268 (7); flush passes
     - 1002 (0, 1, 2, 4, 5), 1003 (3, 6), 275 (7); flush passes
   * - Spares used, left
     - 0, 390
     - 17, 373
     - 0, 390 in 30 clusters, 180 ties, all tied and open
   * - Mutants
     - 54, survivors 7, 24, 107
     - 54, survivors 7, 24, 108
     - 54, survivors 7, 24, 108 (none drawn on the transfer block's new lines)
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Final DEF, sha256
     - d2f6d0d4f1cff8d3
     - e0b8aff13fec2339
     - ced8ea9e8d9eb8df

The utilization counts the macros with the cells, as in r15 and r16. The core skew rose from 0.331 to 0.413 ns, within the 0.6 ns target, and the read registers stay within 40 um of their macro pins with no cell between (``make read-registers``, worst 31.6 um).

CI
--

The first CI run on 2618b41, in a fresh clone with an empty build folder, failed at its last step after 710 s: ``scan chains: the traced table differs from build/flow/scan_chains.txt``. The release 1.4 netlist ties ``scan_out[0]`` to its net by an ``assign``, which the chain tracer did not follow. Commit cadcaf1 mends the tracer. The spare test (``make test-own-checks``, not in CI) failed 13 of its cases on the new layout because its patch case named release 1.2's cells and nets. Commit a54dbcc writes it for the release 1.4 layout, and it passes 20 of 20.

What ran and what did not
-------------------------

* Ran: everything above, the timed tests and their mutants, the whole-block bench, sign-off's recorded and release runs, the own checks, slews, worst paths and the virus ratio on the release layout, the rebuild of release 1.3, and CI from an empty folder.
* Missed: the reset timing into ``scan_out[0]``.
* Not measured again: the reset-tree delays of the timed transfer test, which are release 1.2's.
* Not run on the release layout: the ECO stage's scratch patch and mask comparison, which ran on the trial layout of c2b1924.
* ``signoff/pending`` keeps its one ``tool:`` row. Tried again on signoff 1.6d with a trial layout of the release 1.4 RTL: with the ``-clock_path`` limit lowered to 0.05 ns on both clocks in a copy of the electrical check's own session, its slew report still listed no clock pin (only ``rebuffer14376/A`` against 0.55 ns). ``make slew-report`` stands in for it, with a worst clock slew of 0.272 ns.
