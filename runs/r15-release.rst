Release 1.2
===========

Release 1.2 of ``mci`` is the layout built from commit e73d90e and recorded at commit fe230d4. The RTL, the locked limits, the die and the pins are those of release 1.1. The release settles the review of the 1.1 hand-off (the design review, section Review of the release 1.1 hand-off) in the base layers: the clock roots stand at their pins, every clock net meets the clock slew limit, global routing ends with a tenth of the 1.1 overflow, the view comparison's test sees each case's own reason, and releases are named by commit.

How the run was made
--------------------

Commit e73d90e was cloned into a new folder, with ``build`` a link to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r15`` ran there from 22:57:46 UTC on 2026-12-23. It built the layout from the RTL at four threads, ran ``signoff run signoff/mci.toml --record`` from 23:00:53 to 00:21:05 with SIGNOFF PASS, and then the mutant list, the own checks, the slew report, the virus ratio on the final netlist, the worst paths by group, the hand-off figures, the views and the views' comparison test, which all passed. The final DEF (sha256 d2f6d0d4f1cff8d3) is the one that the trial layouts of the same flow gave, and the abstract's pin order from it was committed ahead of the run.

The recorded run gave ``lock`` not applicable, because the locked limits are looked up beside the project's folder and that clone's folder had none. The figures that it wrote into ``runs/signoff.csv`` were committed as fe230d4, and ``signoff run signoff/mci.toml --release`` then ran on fe230d4 in a clone where the lock check could compare the project's copies, on a build folder where the same flow had built the same DEF.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Synthesis to the merged GDS (18 stages, the longest the clock tree 26.9 s and detailed route 28.2 s)
     - 3 min 7 s
   * - ``signoff run --record`` (checks side by side; the last, DRC, ended 4,810 s after the start)
     - 80 min 12 s
   * - Mutant list, own checks, slew report, virus ratio, worst paths, hand-off figures, views and their test
     - 80 min 35 s, to 01:41:40 (the hand-off figures 00:54 to 01:32, with their two drop analyses; the views and their test 9 min)
   * - ``signoff run --release``
     - 43 min 51 s (routing, the last, ended at 2,621 s)

DRC read its GDS from 23:20. The kit's six extra rule sets ran on one thread each from 23:20 to 00:16, the longest for 56 minutes, and the main deck's back-end part ran last, from 00:04 to 00:20. The routing check took 3,263 s (3,537 s in r14) and ended before DRC.

Verdicts
--------

.. code-block:: text

   make signoff:     SIGNOFF PASS mci: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   --release:        SIGNOFF PASS mci: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines and notes of both runs are in ``runs/excerpts/r15-signoff.txt``.

Notes that leave something out
------------------------------

The recorded run gave the notes of r14, with these figures: 85 of 25,915 compare points of the RTL check rest on 20,000 random cycles (82 in r14), and the size check counts 26,342 of the 62,000 planned cells, as in r14. Equivalence and the RTL check compare the functional mode only, crossings did not search the shift mode, maximum and minimum RC are the nominal extraction times 1.12 and 0.88, power is without glitches, the drop is static with ideal supplies at the ten TopMetal2 taps, the router's checker skips some LEF58_ENCLOSURE rules and holds nets with a non-default rule to the LEF's spacing, DRC and LVS treat the SRAMs as black boxes, and DRC did not check density.

The ``--release`` run, from 00:24:02 to 01:07:53, gave the same notes, and one more: DRC did not run the kit's extra rules, since the block has over 10,000 cells. Its lock check passed 2 of 2, its record check compared the run's figures with the committed ``runs/signoff.csv`` and passed 22 of 22, and its mutants had the same three survivors. The pending row on the electrical check, whose key is the project's own, did not stop it.

Findings
--------

Clock roots at the pins
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the tree builder placed the ``clk`` root 560 um inside the block and fed it from the port over 815 um of wire. The clock-tree stage now inserts one ``sg13g2_buf_16`` on each clock port's net at the core edge beside the pin, legalizes and fixes it, and builds the tree behind it (``flow/clock_tree.tcl``). The builder still buffers the port's own net with a root cell of its own beside ours, which the stage takes out again. The kept root is dont_touch, and the stage stops if it ends over 25 um from its pin (centre to centre), which a copy of the stage with a 5 um bound was seen to do.

``make clock-ports``, now among the own checks, reads each clock port's net from the final DEF and its capacitance from sign-off's SPEF at each corner, and fails on a root over 25 um from the pin or a load over 0.05 pF (``tests/test_clock_ports.sh``, 6 cases). The 1.1 column comes from the 1.1 layout (DEF sha256 07381ba730574b01, rebuilt in this session) and a sign-off timing run on it (``--only slack,electrical,clocks,parasitics``), the 1.2 column from this run.

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.1
     - Release 1.2 (r15)
   * - ``clk`` root and its distance from the pin
     - ``clkbuf_0_clk``, 806 um
     - ``clk_root14901``, 10.1 um
   * - ``clk`` routed stub
     - 814.6 um
     - 21.3 um
   * - ``clk`` load, slow / typical / fast, pF
     - 0.106 / 0.098 / 0.090
     - 0.018 / 0.019 / 0.020
   * - ``pclk`` root and its distance from the pin
     - ``clkbuf_0_pclk``, 191 um
     - ``pclk_root14902``, 12.9 um
   * - ``pclk`` routed stub
     - 204.3 um
     - 25.9 um
   * - ``pclk`` load, slow / typical / fast, pF
     - 0.041 / 0.039 / 0.038
     - 0.019 / 0.020 / 0.021

The load is the wire's capacitance from the SPEF and the root's input pin from the cell Liberty (0.016 to 0.018 pF), so with the root at the pin nearly all of it is the buffer. The views' arcs now lie within the comparison's 30 ps of flat timing for both clocks at all three corners (section Views below). With the tree rebuilt, the ``clk`` registers' arrivals spread over 0.331 ns (0.415 in r14) at 2.00 to 2.33 ns of insertion delay (1.84 to 2.25), sign-off's port skew of ``clk`` fell from 0.257 to 0.124 ns, and hold at the fast corner is +0.079 ns (+0.080).

Clock slew
~~~~~~~~~~

The 1.1 tree's worst clock nets were upper nets of 700 um and more, such as an ``sg13g2_buf_8`` driving three loads 600 um apart. With the roots at the pins and no other change, a trial tree had an ``sg13g2_buf_2`` driving seven leaves 400 um away at 0.28 ns on the flow's extraction. The tree builder aims its slew at the register pins alone, as its log says, and the flow's repairs leave clock nets to it. The tree is now built with its cells at most 600 um apart (``-distance_between_buffers``), which trials of the clock-tree stage on the same placement chose over a lower load share for new cells, which changed nothing, and over a repair of long clock nets after the tree, which broke setup. In the builder's estimate, a bound of 400 um raised the insertion delay by about 1 ns and 600 um by about 0.3 ns.

``make slew-report`` now runs each mode's constraints at all three corners on sign-off's extraction and fails on any pin or net over its limit (cases for each limit in ``tests/test_slew_report.sh``). On this run:

.. list-table:: Worst slew, ns, both modes alike (limit 0.30 clock, 0.55 data)
   :header-rows: 1

   * - Corner
     - Clock, r14
     - Clock, r15
     - Data, r15
   * - slow
     - 0.336 (5 pins over)
     - 0.266 (``u_vec_store.u_vec1.u_read_gate.u_gate/CLK``)
     - 0.486
   * - typical
     - not reported
     - 0.218
     - 0.318
   * - fast
     - not reported
     - 0.182
     - 0.234

No pin is over a limit in either mode at any corner. The shift mode's slews equal the functional mode's, since case analysis changes no driver or load. The worst clock pin is now a leaf's clock gate, not an upper net.

Sign-off's electrical check passed r14 without naming the clock pins at 0.336 ns. We ran it again on the rebuilt 1.1 layout (``--only slack,electrical,clocks,parasitics``) and read its run folder, which holds, for each mode and corner, the timer's script, the effective constraints and a ``max_slew.rpt`` from ``report_check_types -max_slew``. The effective constraints carry ``set_max_transition 0.55`` on the design and ``-clock_path 0.30`` on ``clk`` and ``pclk``, and the slow corner's report names one worst pin, a data pin at 0.484 ns against 0.55. A pin at 0.336 ns held to 0.30 would have been worse, so the check did not hold those pins to 0.30. In a timing session on the check's own inputs (its Liberty, database, parasitics and effective constraints), the design-wide value lowered to 0.33 and then 0.12 ns listed the tree buffers' inputs, and then the register clock pins too, against the lowered value. That session ran the slow corner of the functional mode, and the check runs the same report at every corner of both modes, so it holds clock pins to the design-wide limit and to Liberty's, and to the clock-path limit nowhere. Its ``clocks`` check holds the register clock pins to 150 ps at the typical corner only. This is listed in ``signoff/pending`` with a ``tool:`` reason, and the slew report stands in.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

Trials to global route only, from copies of the 1.1 flow, separated the causes. Cells were counted in the box x 1700 to 1950 um, y 280 to 440 um, from each trial's global-route DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over (in the box)
     - Slew and fanout buffers in the box
     - Setup rebuffers in the box
     - Spares in the box
   * - 1.1 flow as is
     - 291 (132)
     - 239
     - 228
     - 0
   * - Without the channel spares
     - 175 (64)
     - 223
     - 239
     - 0
   * - Without the 1.1 design-rule repair
     - 1,132 (389)
     - 214
     - 70
     - 0
   * - Without both
     - 1,149 (399)
     - 220
     - 62
     - 0
   * - Release 1.0 flow
     - 102 (54)
     - 166
     - 32
     - 0
   * - 1.1 flow, another placement seed
     - 431 (88)
     - 224
     - 182
     - 0
   * - 1.1 flow, Metal3 adjustment 0.3
     - 40 (21)
     - 234
     - 228
     - 0

No spare stands in the box in any trial, and taking out the design-rule repair quadrupled the overflow, so neither caused it. Another placement seed alone gave 431, so the step from 102 to 291 lies within the spread between placements. 185 of the 291 edges were horizontal, where the channel's wires turn into the gap east of the middle macro column, and global routing kept half of the Metal3 tracks there, a setting taken for the time of detailed routing, not for capacity. Global routing now keeps 70% of them (``flow/global_route.tcl``). Placement keeps its own estimate, since trials with the new value in placement, and with the spares kept out of the channels' east ends, failed the clock-tree stage's macro clock check (0.165 and 0.183 ns against 0.15). Detailed routing took 28 s (54.5 s in r14) and ended with no violation.

This run left 30 edges over by 1 or 2 tracks: 18 at the south channel's east end, 10 of them vertical edges with 4 tracks of capacity at x 1843 to 1872 um, where a supply strap's via stacks take the rest, 6 at the south edge, where 101 APB and test pins stand in 258 um, up to 16 to a gcell, 4 in the north channel and 2 elsewhere. The pins stay where release 1.1 put them, for the chip's sake, and the grid is unchanged. ``runs/congestion-south-channel-r14.png`` and ``runs/congestion-south-channel-r15.png`` show the channel's east end (x 1500 to 2100 um, y 150 to 550 um, full red at 8 tracks over) from the global route of the 1.1 flow (commit dd9b5b7, which gives 291 exactly) and of this run (``make congestion-picture``).

Views
~~~~~

``make views`` on the release layout wrote the hand-off and passed its comparison: every arc within 30 ps of flat timing and within 100 ps of sign-off.

.. list-table:: Worst arc per clock and corner, view minus flat timing and view minus sign-off, ps (bounds 30 and 100)
   :header-rows: 1

   * - Clock
     - Corner
     - View - flat
     - View - sign-off
   * - ``clk``
     - slow
     - +3.1 (``pix_data[8]``, late)
     - +76.9 (``pix_data[12]``, late)
   * - ``clk``
     - typical
     - +6.5 (``row0_sof``, early)
     - +45.1 (``pix_data[12]``, late)
   * - ``clk``
     - fast
     - +3.3 (``row1_ready``, late)
     - +26.5 (``pix_data[12]``, late)
   * - ``pclk``
     - slow
     - +9.9 (``pwdata[14]``, early)
     - +44.4 (``paddr[10]``, late)
   * - ``pclk``
     - typical
     - +6.4 (``pwdata[22]``, early)
     - +23.7 (``paddr[6]``, late)
   * - ``pclk``
     - fast
     - +4.4 (``pwdata[27]``, early)
     - +13.1 (``paddr[6]``, late)

In r14 the ``clk`` arcs lay up to 48 ps from flat timing (624 arcs over 30 ps) and the worst arc 98.9 ps from sign-off. The rows come from the comparison's ``compare_rows.tsv`` in the run's views folder, not committed. The fast view's early clock-to-output now reads at most 19.0 ps later than sign-off (42.2 ps in r14).

The comparison now writes every failure to ``compare_failures.txt`` and prints stops and missing figures ahead of the arcs out of bound. ``make test-compare-views`` seeks each broken case's reason among the failures that the good case lacks, so a reason is seen whatever the written views already fail. On the 1.1 layout, where the good case fails on 624 ``clk`` arcs, the test passed 11 of 12 (the good case failing, as it should) where it had passed 7. On this run's views it passed 12 of 12, the good case included. A case whose reason line was changed, and an added case with nothing broken, were each seen to fail in scratch copies of the test.

Hand-off figures
~~~~~~~~~~~~~~~~

``doc/handoff.rst`` is generated from this run by ``make handoff-figures``, the last step before the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - Release 1.2 (r15)
   * - Mean ``clk`` arrival at the registers, slow / typical / fast, ns
     - 1.977 / 1.261 / 0.849
     - 2.060 / 1.319 / 0.897
   * - Mean ``pclk`` arrival at the registers, slow / typical / fast, ns
     - 0.946 / 0.595 / 0.396
     - 0.803 / 0.512 / 0.347
   * - Current per rail, virus / workload, mA
     - 68.5 / 49.7
     - 69.2 / 50.4
   * - Block's drop, VDD / VSS, share of 24 mV at 1.25 times the virus
     - 10.8% / 13.8%
     - 10.8% / 14.1%
   * - Decap cells
     - 168,244, 2.09 mm2
     - 168,215, 2.09 mm2

The ``pclk`` arrival fell by 0.14 ns at the slow corner, with its root moved from 191 um inside the block to the pin. The chip balances to the new means.

Releases by commit
~~~~~~~~~~~~~~~~~~

The README names each release by its layout commit and its figures commit, with the final DEF's hash, and the buildable claims cite the commit. ``make final`` in a fresh clone of a7e42a6, from 22:35:37 to 22:38:48, gave the release 1.1 DEF again (sha256 07381ba730574b01). Release 1.0 was rebuilt from c3a04c8 in run r14 and not again.

Mutant list
~~~~~~~~~~~

The mutant list is now compared with release 1.1's (``runs/excerpts/r14-mutants.tsv``). This run drew the same 54 mutants with the same verdicts, survivors 7, 24 and 107, and mutant 97 was caught by another bench run than before (``+test=lead`` instead of ``+test=framing``). The list is in ``runs/excerpts/r15-mutants.tsv``.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, r14
     - Release 1.2, r15
   * - Setup slack, slow corner, ns
     - +0.895
     - +1.032
   * - Setup slack, typical / fast, ns
     - +2.136 / +2.815
     - +2.346 / +2.962
   * - Hold slack, worst corner (fast), ns
     - +0.080
     - +0.079
   * - Shift mode, setup slow / hold fast, ns
     - +18.98 / +0.080
     - +19.07 / +0.079
   * - ``clk`` port load, slow corner, pF (``make clock-ports``)
     - 0.106
     - 0.018
   * - Port skew of ``clk``, slow corner, ns
     - 0.257
     - 0.124 (limit 0.5)
   * - Mean ``clk`` arrival at the registers, slow / typical / fast (sign-off), ns
     - 1.977 / 1.261 / 0.849
     - 2.060 / 1.319 / 0.897
   * - Core skew over registers and macro clock pins, ns (own report)
     - 0.415, insertion 1.84 to 2.25
     - 0.331, insertion 2.00 to 2.33
   * - Worst clock slew, slow / typical / fast, ns (``make slew-report``)
     - 0.336 / - / -
     - 0.266 / 0.218 / 0.182 (limit 0.30)
   * - Worst data slew, slow corner, ns
     - 0.485
     - 0.486 (limit 0.55)
   * - Clock pin slew, typical corner (sign-off), ps
     - 105
     - 104 (limit 150)
   * - Virus power, mW
     - 82.3
     - 83.1
   * - Static IR drop, VDD / VSS
     - 0.174% / 0.221%
     - 0.172% / 0.226% (2.07 / 2.72 mV)
   * - Drop at clock cells, worst rail / both rails
     - 0.221% / 0.394%
     - 0.226% / 0.398% (2,906 clock cells)
   * - Virus to workload power, final netlist
     - 1.380 (82.2 / 59.6 mW)
     - 1.372 (83.0 / 60.5 mW)
   * - Reset timing from ``rst_n`` / ``presetn`` / into the outputs, ns
     - +2.53 / +6.71 / +1.90
     - +2.52 / +6.96 / +2.18
   * - Read registers over 20 um, worst, setup slow
     - 20, 26.8 um, 0.936 ns
     - 22, 26.8 um, 1.032 ns
   * - Cells placed, cell area, utilization
     - 42,602, 847,218 um2, 55.0%
     - 42,548, 846,263 um2, 55.0%
   * - Synthesized cells (sign-off's size check)
     - 26,342
     - 26,342
   * - Wire length, um
     - 3,449,187
     - 3,426,340
   * - Global route, gcell edges over capacity
     - 291
     - 30
   * - View against flat timing, worst arc, ps
     - 48 (``clk``, over the 30 ps bound)
     - 9.9 (``pclk``); ``clk`` 6.5
   * - View against sign-off, worst arc, ps
     - 98.9
     - 76.9
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

Setup slack rose by 0.14 ns at the slow corner, and the mean ``clk`` arrival by 0.08 ns, which the chip's tree balances to (``doc/handoff.rst``). The drop check counts 2,906 clock cells, against 2,898 in r14. ``make path-groups`` matched sign-off's worst slacks within 1 fs at both corners. Scan flush (2 of 2), the four-state reset simulation (2 of 2), the floorplan check, the spares (390 and 180 ties, tied, open and fixed) and the read registers passed. On this run's results, after it ended, ``make test-slew-report`` passed 15 of 15 cases and ``tests/test_clock_ports.sh`` 6 of 6. CI (``.ci/run`` in a fresh clone of e3b2423, with an empty HOME and a bare environment) passed 8 of 8 steps in 363 s. The commits after e3b2423 change only ``runs/signoff.csv``, run records and documents.

Not checked, and open
---------------------

* Global routing still has 30 gcell edges over capacity by 1 or 2 tracks, at a strap's via stacks, at the south edge's pins and in the north channel. Detailed routing closed clean.
* Sign-off's electrical check holds clock pins to the design-wide slew limit, not the clock-path limit (``signoff/pending``), and the slew report stands in for it.
* The recorded run's lock check had nothing to compare, since the locked limits are looked up beside the project's folder and that clone's folder had none. The ``--release`` run checked the lock.
* The views still read clock-to-output later than sign-off, up to 77 ps at the slow corner, which the 100 ps bound covers. The difference is the two extraction engines.
* The routing check took 54 minutes with the decap cells, and DRC 80 minutes with the kit's extra rule sets.
