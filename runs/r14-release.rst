Release 1.1
===========

Release 1.1 of ``mci`` is the layout built from commit a7e42a6 and recorded at commit bfa10a1. The RTL and the locked limits are those of release 1.0. The release settles the review of the 1.0 hand-off (the design review, section Review of the release 1.0 hand-off): one Liberty revision for sign-off and the flow, hand-off figures generated from the run, slew and fanout limits, spare cells, and a recorded mutant list. Decap cells now fill the gaps that 1.0 left to plain fill.

How the run was made
--------------------

Commit a7e42a6 was cloned into a new folder, with ``build`` a link to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r14`` ran there from 18:44:49 UTC on 2026-12-23. It built the layout from the RTL at four threads, ran ``signoff run signoff/mci.toml --record`` from 18:47:43 to 20:05:05 with SIGNOFF PASS, and then the mutant list, the own checks, the virus ratio on the final netlist and the worst paths by group, which all passed. The last step, the hand-off figures, stopped at 20:27:04: its timing session met the spare flops, whose clock pins are tied low, and OpenSTA refused to read their clocks (STA-2200). Commit fe45f27 leaves the spare flops out of that session by name and stops on any other register without a clock. ``make handoff-figures HANDOFF_RUN=r14`` then ran on a copy of the same build folder and stopped once more, on the power of the drop analysis (section Hand-off figures below). After commit 4efc0ec it wrote ``doc/handoff.rst``. No flow input changed between a7e42a6 and the commits that later runs used, and the final DEF (sha256 07381ba730574b01) is the one that the trial run of the same flow built at four threads.

The figures that the recorded run wrote into ``runs/signoff.csv`` were committed, with the abstract's pin order, as bfa10a1. ``signoff run signoff/mci.toml --release`` then ran on bfa10a1 in the clone, into a folder of its own.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Synthesis to the merged GDS (18 stages, the longest detailed route 54.5 s, ECO 21.6 s)
     - 2 min 54 s
   * - ``signoff run --record`` (checks side by side; the last, DRC, ended 4,640 s after the start)
     - 77 min 22 s
   * - Mutant list, own checks, virus ratio, worst paths by group, until the hand-off figures stopped
     - 22 min
   * - ``make handoff-figures`` (twelve timing sessions and two drop analyses)
     - about 25 min, with the drop analyses of both workloads
   * - ``signoff run --release``
     - 57 min 14 s (routing, the last, ended at 3,425 s)

DRC ended 4,640 s after the start of the recorded run. Its input GDS was ready after 956 s. The kit's six extra rule sets then ran flat on one thread each, four at a time, from 19:03 to 20:04 (the longest alone for 61 minutes), and the main deck's three parts ran from 19:34 to 20:05 (wells, front end, back end). The ``--release`` run leaves out the extra rule sets for a block of over 10,000 cells, and its DRC ended at 1,886 s. The routing check took 3,537 s in the recorded run, against 768 s in r13. A trial layout with decap cells and without spares took as long, so the decap cells are the likely cause, which was not measured further. DRC was still the last check.

Verdicts
--------

.. code-block:: text

   make signoff:     SIGNOFF PASS mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:        SIGNOFF PASS mci: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines and notes of both runs are in ``runs/excerpts/r14-signoff.txt``.

Notes that leave something out
------------------------------

The recorded run gave the notes of r13, with these figures: 82 of 25,915 compare points of the RTL check rest on 20,000 random cycles (86 in r13), and the size check counts 26,342 of the 62,000 planned cells. Equivalence and the RTL check compare the functional mode only, crossings did not search the shift mode, maximum and minimum RC are the nominal extraction times 1.12 and 0.88, power is without glitches, the drop is static with ideal supplies at the ten TopMetal2 taps, the router's checker skips some LEF58_ENCLOSURE rules, DRC and LVS treat the SRAMs as black boxes, and DRC did not check density.

The ``--release`` run gave the same notes, and one more: DRC did not run the kit's extra rules, since the block has over 10,000 cells. Its record check compared the run's figures with the committed ``runs/signoff.csv`` and passed 22 of 22. Its mutants drew the same mutants with the same verdicts.

Findings
--------

One Liberty revision
~~~~~~~~~~~~~~~~~~~~

Sign-off now names the kit's cell Liberty at each corner and the kit's SRAM Liberty by role (``signoff/mci.toml``, section CORNERS), the files that the flow, the ECO, the own checks and the views read. The platform's copy of the 512x64 SRAM view differed from the kit's only in a unit error that sign-off already corrected, so the SRAM timing does not move. On the release 1.0 layout the kit's revision moved sign-off's slacks as below (run ``signoff run --only`` on that layout).

.. list-table::
   :header-rows: 1

   * - Release 1.0 layout
     - Platform's 0.1.3 (r13)
     - Kit's 0.1.4
   * - Setup, slow corner, ns
     - +0.948
     - +0.914
   * - Hold, fast corner, ns
     - +0.102
     - +0.094
   * - Virus power, mW
     - 81.8
     - 82.5

With one revision everywhere, the views still read clock-to-output later than sign-off. The flat timing of the same netlist, Liberty and corner, on the layout tool's extraction, already differs from sign-off by up to 81 ps at the slow corner and 23 ps at the fast corner on the 1.0 layout, and by up to 74 and 24 ps on the 1.1 layout. The difference is therefore the two extraction engines, not the Liberty, and it grows with the wire: the worst port in every corner is ``pix_data[13]``, at the end of the longest output route.

While the views were compared, the comparison was found to look up a clock-to-output arc at the outside load alone. A timer at the top adds the view pin's own capacitance, which stands for the block's wire to the pin (12 fF at ``prdata[1]``). Instancing the slow view in a small top netlist in OpenSTA gave ``prdata[1]`` an arrival within 7 ps of flat timing, where the comparison had read 47 ps, so the comparison now adds the pin capacitance. ``make compare-views`` holds each arc to sign-off's figure within 100 ps, about 3% of the tightest port budget (3.5 ns), which the chip's setup analysis absorbs. The integration notes keep a hold margin for the part that is optimistic for the chip.

.. list-table:: View against flat timing and against sign-off, worst port, ps (clock-to-output early / late)
   :header-rows: 1

   * - Corner
     - 1.0 layout, view - flat
     - 1.0 layout, view - sign-off
     - 1.1 layout, view - flat
     - 1.1 layout, view - sign-off
   * - fast
     - +10.0 / +12.5
     - +20.1 / +27.2
     - +24.5 / +29.0
     - +42.2 / +51.8
   * - slow
     - +12.3 / +16.0
     - +62.8 / +85.0
     - +34.9 / +47.7
     - +78.8 / +98.9

The 1.0 columns use the comparison as it is now and sign-off on the kit's Liberty. On the 1.1 layout every arc lies within the 100 ps of sign-off, the worst at 98.9 ps (``pix_data[13]``, slow, late), close to the bound. Against flat timing, the clock-to-output, setup and hold arcs of ``clk`` lie up to 48 ps away, over the 30 ps bound (624 arcs over it at the three corners), while those of ``pclk`` lie within it. In 1.1 the tree builder placed the ``clk`` root buffer 560 um inside the block (at the port in 1.0), so the port drives 0.11 pF, of which 0.09 pF is wire. The view carries that wire inside its arcs, and the flat timing's driving cell sees it through the wire's resistance. Instanced in a top netlist, the slow view gives ``row0_ready`` an arrival 31 ps later than flat timing (late) and 17 ps later (early), so the view errs on the late side. ``make views`` therefore fails its comparison on this layout, and the listed miss is in the README.

Hand-off figures
~~~~~~~~~~~~~~~~

``doc/handoff.rst`` is generated from this run by ``make handoff-figures``, which ``make signoff`` calls last. It gives the insertion delay of each clock at each corner on sign-off's extraction, the port budgets with the block's slack on them, the current into each supply tap under the virus and the workload, the block's share of the 24 mV drop limit, and the decoupling that the layout carries. ``doc/integration.rst`` now points there instead of typing figures.

.. list-table:: From ``doc/handoff.rst``, run r14
   :header-rows: 1

   * - Figure
     - Release 1.0 notes (typed)
     - Release 1.1 (generated)
   * - Mean ``clk`` arrival at the registers, slow / typical / fast, ns
     - 1.7 to 2.0
     - 1.977 / 1.261 / 0.849
   * - Mean ``pclk`` arrival at the registers, slow / typical / fast, ns
     - not given
     - 0.946 / 0.595 / 0.396
   * - Current per rail, virus / workload, mA
     - not given
     - 68.5 / 49.7, five taps of 11.1 to 16.6 mA (virus)
   * - Block's drop, VDD / VSS, share of 24 mV (at 1.25 times the virus)
     - not given
     - 10.8% / 13.8%
   * - Decap cells
     - none
     - 168,244, 2,091,067 um2

The generator stops on a missing or truncated input, a layout that sign-off did not run on, or a port delay that is not the specification's (``make test-handoff-figures``, 9 cases, run on the 1.0 results). Its own drop analysis of the workload, with the virus beside it as a measure, reads within 0.1 mA of sign-off's currents at every tap. It first stopped in this run on the spare flops, and then on the drop analysis's power, 82.1 mW against sign-off's 82.28 mW. The drop analysis gives the decap cells no power, and their leakage is most of the design's 0.15 mW, so the generator now allows a difference up to the leakage.

Slew and fanout limits
~~~~~~~~~~~~~~~~~~~~~~

Both modes set a maximum transition of 0.55 ns on the design, 0.30 ns on clock paths and a fanout of 8, with the basis in the plan (section Design rules), and ``[timing]`` in the sign-off configuration makes sign-off hold the SDC's values. The scan-enable and test-mode trees carry no slew in the timer while case analysis holds them, so the placement stage repairs them with the case lifted, and the ECO repairs them again on the extracted wires. Without the second repair, a trial layout had 107 scan-enable pins over the limit at sign-off (worst 1.50 ns).

``make slew-report`` on sign-off's extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13)
     - Release 1.1 (r14)
   * - Data pins over 0.55 ns (nets)
     - 8,828 (2,129)
     - 0 (0)
   * - Data pins 0.6-0.8 / 0.8-1.0 / 1.0-1.5 / over 1.5 ns
     - 2,836 / 1,849 / 2,879 / 212
     - 0 / 0 / 0 / 0
   * - Worst data slew, ns
     - 2.059 (scan enable of a read gate)
     - 0.485
   * - Clock pins over 0.30 ns (nets)
     - 5 (3), worst 0.425 ns
     - 5 (2), worst 0.336 ns
   * - Worst SRAM input slew against the tables' 0.595 ns (row / vector macro)
     - 0.290 (``A_MEN``) / 0.251 (``A_REN``)
     - 0.316 (``A_DIN``) / 0.244 (``A_DIN``)
   * - Scheduler request nets over 0.55 ns, worst slew, worst load
     - 79, 1.650 ns, 0.313 pF
     - 0, 0.468 ns, 0.188 pF
   * - Scheduler request setup slack (kit Liberty), ns
     - 3.722
     - 3.759
   * - Largest data fanout
     - 8
     - 8
   * - Cells, cell area
     - 39,084, 804,973 um2
     - 42,602, 847,218 um2
   * - Repair buffers / hold cells
     - 5,486 / 2,670
     - 8,871 / 2,133
   * - Virus power (sign-off), mW
     - 81.8
     - 82.3

The release added 3,518 cells and 42,245 um2 (5.2%) of cell area. The spares and their ties are 570 cells and 8,328 um2 of it, and most of the rest is the 3,385 repair buffers. Virus power rose by 0.5%. Hold cells fell by 537, and that was not traced to a cause. At the fast corner no data pin is over the limit. The worst SRAM input slews rose by up to 30 ps, and all stay at about half of the tables' range.

The clock limit is not met everywhere. Two nets of the ``clk`` tree's upper levels reach 0.336 ns at the slow corner on sign-off's extraction (own report), and the flow's ECO report reads 0.31 ns at the same pins. The flow's repairs leave clock nets to the tree builder, which does not take the SDC's clock-path limit. Sign-off's electrical check passed without naming these pins, and why it did not apply the clock-path limit there was not looked into.

Spare cells
~~~~~~~~~~~

390 spare cells and 180 tie cells in 30 clusters are placed after scan stitching and before detailed placement, legalized and fixed (the plan, section Spare cells; ``flow/spares.tcl``). Every input is tied low by its cluster's tie cells, and the spare flops have clock, reset, scan enable and data tied low, so they never switch and hold 0. They are in no scan chain. The floorplan check allows an unstitched flop only by the spare prefix and fails on a spare flop with any pin off a tie. Sign-off's equivalence, RTL and structure checks passed with no ``[[allow]]``, and the project's own equivalence check of the placed netlist passed with the spares in it.

``make spares`` on the final layout: 390 spares and 180 ties in place, tied, outputs open and fixed. By region: 15 clusters on a 5 x 3 grid over the core (195 cells), 8 in the channels (104), 4 beside the schedulers (52) and 3 beside the line controller (39). By type: 60 each of ``nand2``, ``nor2``, ``inv`` and ``sdfrbp``, 30 each of ``a21oi``, ``a22oi``, ``o21ai``, ``mux2`` and ``buf_2``.

With spares, limits and decap together, utilization rose from 54.2% to 55.0% and the die stayed at 2908.8 x 1818.0 um. Global routing had 291 gcell edges over capacity after repair, against 102 in r13, around the south channel's middle (x 1770 to 1860 um, y 320 to 400 um). Detailed routing ended with no violation, as in r13.

Decoupling
~~~~~~~~~~

The detailed-route stage and the ECO fill every gap of four sites or more with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before routing, and plain fill elsewhere. The flow's earlier comment that decap cells break the Metal1 spacing rule M1.b had no run behind it. A Metal1 space check of 0.18 um over a trial layout with the decap cells found no marker, and both sign-off runs passed DRC and LVS with them. The final layout holds 168,244 decap cells (2.09 mm2) and 50,671 um2 of plain fill. The cell Liberty gives the decap cells no capacitance, so the hand-off gives their area. They add 0.13 mW of leakage at the typical corner, the same in the virus and the workload.

Mutant list and mutant 24
~~~~~~~~~~~~~~~~~~~~~~~~~

Every mutant run now writes the drawn list with each mutant's description and verdict (``make mutant-list``) and compares it with release 1.0's (``runs/excerpts/r13-mutants.tsv``). This run drew the same 54 mutants as r13 with the same verdicts, and mutants 0, 97 and 105 were caught by another bench run than before, because sign-off tries the shortest runs first. The list of r12 was not kept, so why r12 reported mutant 24 caught cannot be found from it.

Mutant 24 leaves ``u_fetch_prev.u_sched.col_return`` without reset. In sign-off's model the register then loads ``col_return_early`` at every edge, in reset too. ``make mutant-random-init`` ran every bench run from zeros, from all ones and from 16 random start states (``+verilator+rand+reset+2``), on the RTL against a patched copy (``tests/cases/mutant24_col_return_no_reset.patch``) and on sign-off's own mutant model with the mutant on and off. A log of port hashes bound into the testbench compared the ``clk`` outputs, the valid pixels and the APB outputs every 4,096 cycles.

.. list-table::
   :header-rows: 1

   * - Model
     - Starts
     - Unmutated runs passed
     - Mutant runs failed
     - Runs with a port difference
   * - RTL and patched copy
     - zeros, ones, seeds 1 to 16
     - 180 of 180
     - 0
     - 0
   * - Sign-off's model, mutant 24 on and off
     - zeros, ones, seeds 1 to 16
     - 180 of 180
     - 0
     - 0
   * - RTL without the ``pix_valid`` reset (control)
     - zeros, ones, seeds 1 to 8
     - 100 of 100
     - 46
     - 46

Random starts do reach the ports: the unmutated hashes of the ``clk`` and APB outputs differ between seeds. A separate diagnostic build, not committed, showed the mutated flag high during reset at one or two edges from all ones and from 13 of the 16 seeds, and never after reset. No port sees this, because ``read_valid`` is in reset and ``col_write_index`` is held during those edges. The r13 record said the flag holds its power-up value through the reset, which is not so in sign-off's model. Mutant 24 stays listed as a survivor, with 7 and 107.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, r13
     - Release 1.1, r14
   * - Setup slack, slow corner, ns
     - +0.948 (platform Liberty)
     - +0.895
   * - Setup slack, typical / fast, ns
     - +2.528 / +3.087
     - +2.136 / +2.815
   * - Hold slack, worst corner (fast), ns
     - +0.102
     - +0.080
   * - Shift mode, setup slow / hold fast, ns
     - +18.78 / +0.102
     - +18.98 / +0.080
   * - Port skew of ``clk``, slow corner, ns
     - 0.231
     - 0.257 (limit 0.5)
   * - Mean ``clk`` arrival at the registers, slow corner (sign-off), ns
     - 2.171
     - 1.977
   * - Core skew over registers and macro clock pins, ns (own report)
     - 0.367, insertion 2.11 to 2.48
     - 0.415, insertion 1.84 to 2.25
   * - Clock pin slew, typical corner (sign-off), ps
     - 61
     - 105 (limit 150)
   * - Virus power, mW
     - 81.8
     - 82.3
   * - Static IR drop, VDD / VSS
     - 0.181% / 0.226%
     - 0.174% / 0.221% (2.08 / 2.65 mV)
   * - Drop at clock cells, worst rail / both rails
     - 0.225% / 0.397%
     - 0.221% / 0.394% (2,898 clock cells)
   * - Virus to workload power, final netlist
     - 1.365 (82.4 / 60.4 mW)
     - 1.380 (82.2 / 59.6 mW)
   * - Reset timing from ``rst_n`` / ``presetn`` / into the outputs, ns
     - +2.90 / +6.96 / +2.50
     - +2.53 / +6.71 / +1.90
   * - Read registers over 20 um, worst, setup slow
     - 114, 28.5 um, 0.914 ns
     - 20, 26.8 um, 0.936 ns
   * - Cells placed, cell area, utilization
     - 39,084, 804,973 um2, 54.2%
     - 42,602, 847,218 um2, 55.0%
   * - Synthesized cells (sign-off's size check)
     - 26,114
     - 26,342
   * - Wire length, um
     - 3,426,510
     - 3,449,187
   * - Global route, gcell edges over capacity
     - 102
     - 291
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The 1.1 constraints change synthesis too, since it reads the design rules, so the synthesized count rose by 228 cells. Setup slack at the typical and fast corners fell by about 0.3 ns with the kit's Liberty and the new placement, and still leaves over 2 ns. The mean ``clk`` arrival fell by 0.19 ns because the tree was rebuilt under the clock slew limit. Scan flush (2 of 2), the four-state reset simulation (2 of 2), the floorplan check and the reset timing passed.

Worst paths by group
--------------------

``make path-groups`` now times with the kit's Liberty, as sign-off does, and matched sign-off's worst slacks within 0.13 ps (setup slow 0.895339 against 0.895465 ns, hold slow 0.225533 against 0.225533 ns, setup fast 2.815247 against 2.815336 ns). The table of groups is in the run's ``build/flow/paths/groups.tsv``, not committed.

Not checked, and open
---------------------

* ``make views`` fails its comparison with flat timing on the ``clk`` arcs (up to 48 ps against 30), as given above. The root of the ``clk`` tree stands 560 um from the port, which was not corrected.
* Two upper ``clk`` tree nets are over the 0.30 ns clock slew limit, up to 0.336 ns at the slow corner, and sign-off did not flag them.
* Global routing overflow rose from 102 to 291 gcell edges. Detailed routing closed clean, and the cause was not separated between spares, decap and repair buffers.
* The routing check took 59 minutes with the decap cells, against 13 in r13.
* The hand-off figures step of ``make signoff`` failed in the recorded run and was run again after its fix, on the same layout.
* ``make test-compare-views`` on the 1.1 views passed 7 of 12 cases. The good case fails with the 30 ps miss above, and four broken inputs fail as wanted but their reason lines fall behind the first 40 failures that the comparison prints, so the test cannot see them. On the 1.0 views, with sign-off's timing on the kit's Liberty, it passed 11 of 12, the new case with sign-off's ``pix_valid`` slack moved by 100 ps included; the twelfth lacked its input file there.
* Release 1.0 still builds from its tag: ``make final`` in a fresh clone of ``v1.0`` rebuilt the release 1.0 DEF (sha256 b7bdfe67dd8d4077). Its sign-off was not run again.
