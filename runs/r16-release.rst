Release 1.3
===========

Release 1.3 of ``mci`` adds ``CONFIDENCE.FORCE_BLEND`` (bit 8) as a change in the metal and via layers alone, on the base layers of release 1.2. The frozen design's RTL, bench, model and scripts are those of release 1.2, which this tree still builds (final DEF sha256 d2f6d0d4f1cff8d3). The patches in ``eco/`` make the ECO's RTL, bench and model in ``build/eco/src/``, synthesis of that RTL gives the netlist that equivalence proves the ECO layout against, and ``flow/eco_patch.tcl`` connects 17 spare cells of the 1.2 database as ``eco/force_blend.eco`` says. The ECO's layout commit is 41fe974 and its figures commit c8919f6.

How the run was made
--------------------

Commit 41fe974 was cloned into a new folder beside the project, with ``build`` a link to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r16`` ran there from 04:30:09 UTC on 2026-12-24. It built release 1.2's layout from the RTL at four threads, checked its final DEF against d2f6d0d4f1cff8d3, applied the patches, synthesized the patched RTL, applied the layout patch, and ran ``signoff run signoff/mci_eco.toml --record``, which gave SIGNOFF PASS. The make step after it stopped at once, because the ECO nets report looked for sign-off's parasitics in a folder of another name. That was mended in c8919f6, and the clone was brought forward to the later commits of this session, whose changes are make files, the hand-off figures' and two test scripts, documents and ``runs/signoff.csv``, so the layout and sign-off's results stood. The own checks and hand-off steps then ran on the same build folder, and the two that failed on the ECO's two DEF inputs (the hand-off figures and one case of the views' comparison test) were mended and run again there.

The figures that the recorded run wrote into ``runs/signoff.csv`` were committed as c8919f6. ``signoff run signoff/mci_eco.toml --release`` then ran in a second fresh clone of c8919f6, after ``make all eco-all`` there had built the 1.2 layout again (the same DEF, checked against its sha256) and the ECO layout (the same DEF as the first clone, sha256 e0b8aff13fec2339).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Release 1.2's layout, synthesis to the merged GDS
     - 2 min 41 s
   * - The ECO: sources, synthesis (12 s), layout patch (17 s), final layout and GDS
     - 59 s
   * - ``signoff run --record`` (the last check, DRC, ended 5,118 s after the start)
     - 85 min 21 s, to 05:59:10
   * - Own checks and hand-off steps (``make eco-post`` from 06:02, stopped at 06:15 and run on as four make calls side by side: own checks and the mutant list, the ECO bench, slews and worst paths, virus ratio with the hand-off figures and views)
     - to 07:30 (the final netlist's simulation build 20 min, the hand-off figures' drop analyses 24 min)
   * - ``signoff run --release``, after ``make all eco-all`` (3 min 8 s)
     - 49 min 49 s, to 06:55:06 (routing, the last, ended at 2,986 s)

Verdicts
--------

.. code-block:: text

   make signoff:     SIGNOFF PASS mci_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   --release:        SIGNOFF PASS mci_eco: 31 passed; not applicable: rebuilt, levels, faults

The check lines and notes of both runs are in ``runs/excerpts/r16-signoff.txt``. The ``--release`` run's lock check passed, its record check compared the run's figures with the committed ``runs/signoff.csv`` and passed 22 of 22, its DRC left out the kit's extra rules, as it does for releases of over 10,000 cells, and its mutants had the same three survivors.

Notes that leave something out
------------------------------

The notes are those of release 1.2 with these figures: 81 of 25,930 compare points of the RTL check rest on 20,000 random cycles (85 in r15), the size check counts 26,324 of the 62,000 planned cells, and mutants set aside 12 by rule. Equivalence and the RTL check compare the functional mode only, crossings did not search the shift mode, maximum and minimum RC are the nominal extraction times 1.12 and 0.88, power is without glitches, the drop is static with ideal supplies at the ten TopMetal2 taps, the router's checker skips some LEF58_ENCLOSURE rules, DRC and LVS treat the SRAMs as black boxes, and DRC did not check density. The recorded run's lock check passed, since its clone stood beside the locked limits, and its record check only wrote the ECO's 20 figures.

The change
----------

The RTL patch adds ``force_blend`` at the top of the configuration word (bit 54), so that no existing register moves or is renamed (the design review, EC-3). It writes and reads bit 8 of ``CONFIDENCE`` and ORs the active bit into the confidence unit's force to zero. Synthesis of the patched RTL gives five more registers (``u_apb_regs.shadow[54]``, ``u_cfg_cdc.transfer[54]``, ``u_cfg_cdc.cfg_data[54]``, ``u_line_ctrl.pending[54]``, ``u_line_ctrl.cfg[54]``), and 27,809 cells in sign-off's synthesis count.

The layout patch uses 17 spares of three clusters (the plan, section Spare cells). Each flop takes the reset of the register it implements, is clocked from a leaf of its own group's gated clock with fewer than 8 sinks, carries the register name that synthesis of the patched RTL gives it, and sits on a scan chain. The shadow bit keeps its group's hold multiplexer, because synthesis enables the ``CONFIDENCE`` clock gate on every write phase to the address and selects the data on the accepted one.

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Clock leaf (sinks before, after)
     - Reset
     - Chain
   * - ``u_apb_regs.shadow[54]``
     - ``spare_channel_1_sdfrbp_0``
     - ``clknet_0__00964_`` (6, 7)
     - APB reset (``net6881``)
     - 7
   * - ``u_cfg_cdc.transfer[54]``
     - ``spare_channel_1_sdfrbp_1``
     - ``clknet_leaf_6__00903_`` (4, 5)
     - none, ``RESET_B`` from a spare inverter on a tie-low net
     - 7
   * - ``u_cfg_cdc.cfg_data[54]``
     - ``spare_uniform_1_sdfrbp_1``
     - ``clknet_leaf_1__00902_`` (4, 5)
     - none, as above
     - 0
   * - ``u_line_ctrl.pending[54]``
     - ``spare_uniform_1_sdfrbp_0``
     - ``clknet_leaf_1__00900_`` (3, 4)
     - none, as above
     - 0
   * - ``u_line_ctrl.cfg[54]``
     - ``spare_scheduler_3_sdfrbp_0``
     - ``clknet_leaf_7__00899_`` (4, 5)
     - core reset (``net10559``)
     - 3

Three trials of the patch preceded it, each judged by sign-off's electrical, slack and frozen checks on the ECO layout (3 minutes each). The first read the ``CONFIDENCE`` decode from a ``nor3_1`` 240 um away, whose wire reached 1.07 ns of slew. The second read it from nets of single-stage drivers and passed at 0.534 ns, but the next build's routing gave 0.558 ns, so the decode now comes from ``net15107``, the address decode already buffered 80 um from the cluster. The capture and pending flops first sat on chain 2 beside the line controller, which left the core's chains 1001 to 1005 flops long against the floorplan check's balance rule of one flop, so they moved to the west column's cluster on chain 0. The two new shift paths into gated flops then had 36 and 54 ps of hold at the fast corner, so the shift data passes a spare buffer and a spare multiplexer held on its first input, which brought the worst hold back to release 1.2's +0.079 ns.

The stage
---------

``flow/eco_patch.tcl`` reads the 1.2 final database, checks every line of the patch file before any connection changes, and stops on a line that is not ``net``, ``use`` or ``reconnect`` (a cell move among them), on a ``use`` of a cell that is not a spare, on a pin the cell does not have and on a spare whose pins are not all given (``make test-eco-patch``, 4 cases, each seen to stop). It then lifts dont_touch from the nets it changes, connects the spares, moves five input pins, frees the wires of the 47 nets it touched, and routes them with incremental global routing and detailed routing. The router reported no violation and no antenna. Against the 1.2 DEF, 18 nets are new, 29 existing nets changed their connections (the tie nets of the used spares among them), and of the existing nets' routing 30 changed: the 29 that the patch touched and one that it did not, ``_20606_``, which the router moved (``make eco-rerouted``, which stops on a run without a list of freed nets or a DEF without nets). Sign-off's frozen check counts 48 nets rerouted.

``make eco-base`` refuses any start whose DEF is not release 1.2's (seen with a wrong hash: "build/flow/final/mci.def has sha256 d2f6d0d4f1cff8d3..., not release 1.2's 0123456789abcdef").

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - Release 1.3 (r16)
   * - Setup slack, func, slow / typ / fast
     - +1.032 / +2.346 / +2.962 ns
     - +1.032 / +2.350 / +2.962 ns
   * - Hold slack, func, slow / typ / fast
     - fast +0.079 ns (slow and typical not recorded)
     - +0.217 / +0.146 / +0.079 ns
   * - Setup slack, shift, slow / typ / fast
     - slow +19.07 ns
     - +19.06 / +20.90 / +21.93 ns
   * - Hold slack, shift, slow / typ / fast
     - fast +0.079 ns
     - +0.217 / +0.146 / +0.079 ns
   * - Timed endpoints, excepted endpoints, sign-off's synthesis count
     - 32,935, 684, 27,825
     - 32,957, 688, 27,809
   * - Frozen check: cells added, removed, resized, moved
     - not run
     - 5, 5, 0, 0 (the renamed spare flops, under ``except``); base layers, placement, pins, pin order and outline unchanged
   * - Nets rerouted (sign-off's count)
     - not run
     - 48
   * - Spares used, left
     - 0, 390
     - 17, 373
   * - Scan chains, flops
     - 1001 (0, 3), 1002 (1, 2, 4, 5, 6), 266 (7)
     - 1003 (0), 1002 (1 to 6), 268 (7); flush passes
   * - Virus power, IR drop
     - 83.1 mW, 0.226%
     - 83.1 mW, 0.226% (2.72 mV)
   * - Clock skew (own report), ``clk`` insertion
     - 0.331 ns, 2.00 to 2.33 ns
     - 0.331 ns, 2.00 to 2.33 ns; ``pclk`` 0.091 ns over 268 sinks
   * - Port skew, clock ports
     - 0.124 ns; roots 10.1 and 12.9 um, 0.018 and 0.019 pF
     - 0.124 ns; the same roots and loads
   * - Drop at clock cells
     - 0.226% (0.398% both rails)
     - 0.226% (0.398% both rails)
   * - Reset timing, from ``rst_n`` / ``presetn`` / into the outputs
     - +2.52 / +6.96 / +2.18 ns
     - +2.52 / +6.71 / +2.18 ns (``prdata[17]`` from ``presetn``)
   * - Cells, area, utilization, wire
     - 42,548, 846,263 um2, 55.0%, 3,426,340 um
     - 42,548, 846,263 um2, 55.0%, 3,429,775 um
   * - Mutants
     - 54, survivors 7, 24, 107
     - 54, survivors 7, 24, 108 (the same three); one new mutant, caught
   * - DRC, LVS
     - 0, clean
     - 0, clean

ECO nets
--------

``make eco-nets`` reads the patch's 37 nets (tie nets aside) in the ECO layout with sign-off's parasitics, at both modes and three corners, and fails on a data net over 0.55 ns, a clock net over 0.30 ns, a fanout over 8 or a negative slack through a spare. It passed, and its whole table is in ``runs/excerpts/r16-eco-nets.tsv``. The load a net gained is given in pins driven, before and after. The worst slews are at the slow corner, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Net
     - Length
     - Pins driven (1.2)
     - Slew, slow
   * - ``eco_pending_to_active`` (spare buffer)
     - 777 um
     - 1 (new)
     - 0.341 ns
   * - ``net8285`` (read setup, inverted)
     - 271 um
     - 6 (5)
     - 0.431 ns
   * - ``eco_prdata_d8``
     - 375 um
     - 1 (new)
     - 0.391 ns
   * - ``eco_transfer_to_core`` (spare buffer)
     - 359 um
     - 1 (new)
     - 0.211 ns
   * - ``eco_confidence_force``
     - 272 um
     - 1 (new)
     - 0.261 ns
   * - clock leaves, worst (``clknet_leaf_1__00902_``)
     - 168 um
     - 5 (4)
     - 0.143 ns

On the five clock leaves the added flop moved the sinks' arrival later by 5 to 47 ps at the slow corner, on the flow's own extraction of both layouts (``clknet_leaf_1__00902_`` 2.174 to 2.222 ns, ``clknet_leaf_7__00899_`` 2.120 to 2.159 ns, ``clknet_0__00964_`` 0.867 to 0.872 ns). The own clock report gives the same skew as release 1.2, since no used leaf is at either end of its clock's spread.

The worst paths through the spares are +5.80 ns setup at the slow corner (``u_line_ctrl.cfg[54]`` to ``u_confidence.confidence[4]``) and +0.158 ns hold at the fast corner (``u_cfg_cdc.cfg_data[54]`` to the pending flop's scan input); in shift mode +19.87 ns setup (``paddr[6]`` to the shadow flop) and the same hold.

Masks
-----

``make eco-masks`` compares the 1.2 and the ECO GDS layer by layer by a KLayout XOR (165 s, ``runs/excerpts/r16-masks.txt``). No base layer differs. Eight masks differ:

.. list-table::
   :header-rows: 1

   * - Layer
     - Differing area
   * - Metal2
     - 145.2 um2
   * - Via1
     - 1.30 um2
   * - Metal3
     - 353.3 um2
   * - Via2
     - 7.62 um2
   * - Metal4
     - 339.6 um2
   * - Via3
     - 2.78 um2
   * - Metal5
     - 216.6 um2
   * - Via4
     - 1.23 um2

Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. Of the touched nets only ``net39`` had Metal5 in release 1.2, so holding its wiring and limiting the ECO's nets to Metal4 could spare Metal5 and Via4. That was not tried. The comparison was seen to fail on a copy of the 1.2 GDS with one cell moved by 0.48 um (Activ, GatPoly, Cont and pSD reported, ``make test-eco-masks``).

Own checks
----------

The own checks ran on the ECO layout and the recorded run's results, as on any release. Each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-nets``
     - 37 nets and 17 spares, no slew, fanout or slack failure (above)
   * - ``make eco-masks``
     - no base layer differs, eight masks (above)
   * - ``make eco-spares``, ``make eco-floorplan``
     - 17 spares used as the patch file says, 373 spares and 180 ties tied, open and fixed; chains 1002 and 1003 flops in ``clk``, 5 used spare flops on chains
   * - ``make eco-scan-flush``
     - the traced table (chains 0, 3 and 7 longer by 2, 1 and 2 flops) flushes, and a table one flop short fails
   * - ``make eco-reset-x``, ``make eco-reset-x-netlist``
     - no unknown output in 2,921 cycles after reset, on the patched RTL and on the ECO netlist
   * - ``make clock-report``
     - ``clk`` 0.331 ns over 7,031 sinks, 2.00 to 2.33 ns; ``pclk`` 0.091 ns over 268 sinks
   * - ``make clock-ports``
     - roots 10.1 and 12.9 um from the pins, 0.018 and 0.019 pF at the slow corner
   * - ``make signoff-clock-drop``
     - 2,906 clock cells, worst 0.226% per rail (0.398% both)
   * - ``make reset-timing``
     - +2.52 ns from ``rst_n``, +6.71 ns from ``presetn``, +2.18 ns into the outputs
   * - ``make read-registers``
     - 880 read registers, worst 26.8 um from its pin, 22 over 20 um, no cell between
   * - ``make slew-report``
     - data 0.486 ns, clock 0.266 / 0.218 / 0.182 ns at the slow / typical / fast corner, no pin over its limit in either mode; request path +4.12 ns
   * - ``make path-groups``
     - the worst path of each group at the slow and fast corners (50 rows), worst slacks equal to sign-off's within 1 fs
   * - ``make power-ratio-final``
     - 1.372 (83.0 / 60.5 mW)
   * - ``make eco-bench``
     - 19 of 19, the seven mutants of the changed lines caught
   * - ``make mutant-list``
     - 54 mutants, survivors 7, 24, 108; against release 1.2's list, 2 moved by lines and 7 control mutants renumbered around one new mutant
   * - ``make eco-rerouted``
     - 30 nets rerouted, one of them (``_20606_``) not freed by the stage; run on a second build of the same DEFs

``make handoff-figures`` wrote ``doc/handoff.rst`` from this run. Its first try stopped, because it looked for exactly one DEF among sign-off's inputs and an ECO's run reads two; it now finds the layout by its path. The clock insertion is that of release 1.2 to the picosecond at ``clk``'s mean, with 7,015 and 268 registers. ``make views`` wrote the views of the ECO layout: the read-back passed 19 of 19, and every port arc lay within 30 ps of flat timing (worst 9.9 ps, a hold arc at ``pwdata[14]``) and within 100 ps of sign-off (worst 78.5 ps, ``pix_data[12]`` late at the slow corner). The fast view's early clock-to-output reads at most 19.0 ps later than sign-off, as in release 1.2, so the chip's hold margin of 25 ps stands. ``make test-compare-views`` passed 11 of 12 at first: its case of a sign-off run on another layout cleared the hash of ``build/flow/final/mci.def`` only, which is the frozen start in an ECO's run. With the hashes of both DEFs cleared it passed 12 of 12.

Function
--------

The bench has two new runs, ``+test=force_blend`` and ``+test=force_reset``, written from the interface note. ``make eco-bench`` runs the patched bench on both RTLs: the ten runs of release 1.2 pass on both, and the new runs pass on the patched RTL and fail on the 1.2 RTL with their recorded lines (``tests/cases/eco_bench_expected.txt``):

.. code-block:: text

   test=force_blend: ERROR 334330 ns: read of 00c returned 00000077, expected 00000177
   test=force_reset: ERROR 26152200 ns: line 1 pixel 4: valid 1 sof 0 sol 0 eol 0 data 6179, expected data 617a

The ``apb`` run's all-ones write to ``CONFIDENCE`` became 0xFFFFFEFF in the patched bench, because bit 8 now reads back. Seven mutants of the changed lines are all caught. Sign-off's mutant draw on the patched RTL matches release 1.2's list but for one new control mutant on the ``CONFIDENCE`` write condition, caught by ``+test=reset``, and the renumbering it causes (``runs/excerpts/r16-mutants.tsv``).

What failed or went unchecked
-----------------------------

* The make step after the recorded sign-off run stopped on a wrong parasitics folder, and the steps were run again with the mended make file on the same build.
* Eight masks change. Metal5 and Via4 could perhaps be spared, which was not tried.
* The design review's EC-6, a commit lost when ``rst_n`` meets its capture, is in release 1.2's base layers. The interface was corrected, no test shows it, and the fix waits for the next base-layer release.
* The netlist's reset check runs with ``test_mode`` at 0 only.
* CI took 1,161 s in a fresh clone of 82e2c00 with the ECO bench's mutants, just under its aim of 20 minutes; CI now leaves those mutants to ``make signoff``, and passed 12 of 12 in 1,091 s in a fresh clone of 0a05420, with an empty HOME and a bare environment. The commits after 0a05420 change documents and run records only.
