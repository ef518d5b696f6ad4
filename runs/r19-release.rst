r19: release 1.4, views and checks closed
==========================================

Release 1.4's layout is that of run r18 (layout commit 4fb0a5d, figures commit 59bf369, final DEF sha256 e01c903be9511a29). This run closes the one own check that r18 missed, the views' comparison, and three weak points that r18 listed: the ECO stage's layer ceiling on the release layout, the reset paths into clock gates and macros, and a timed test of the status transfer. The RTL, constraints, flow and layout are unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r19`` in a fresh clone of 7738142 with an empty build folder, flow at four threads
     - The flow gave final DEF e01c903be9511a29 again. **SIGNOFF PASS** ``mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, the lock checked (2 of 2), DRC 5,086 s of the run. ``runs/signoff.csv`` came out unchanged. Every step after it passed on the same build: the mutant list, the own checks, the slew report, the virus ratio, the worst paths, the hand-off figures (the same figures as r18's, only the run and commit named differ), the views (read-back 19 of 19, comparison passed with 0 problems, its test 12 of 12). The make step took 11,272 s.
   * - ``make views test-compare-views`` in r18's ``--release`` clone, now at 7738142
     - Read-back 19 of 19, comparison passed, its test 12 of 12 (237 s), against that clone's ``--release`` run
   * - ``signoff run signoff/mci.toml --release`` in a fresh clone of 57b42c7, after ``make all`` there gave final DEF e01c903be9511a29 from an empty build folder
     - **SIGNOFF PASS** ``mci: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock checked (2 of 2) and the recorded figures matched (``record``, 22 of 22). The run took 3,450 s, DRC 2,321 s of it without the kit's extra rules; 3,673 s with ``make all``.
   * - CI (``.ci/run``) in a fresh clone of af2fec2 with an empty build folder, empty HOME, bare environment
     - ``ci: 11 passed, 0 failed`` in 624 s, ``cdc-timed`` 152 s of it. Its routed layout had the same final DEF.

The views and the comparison came out the same in both builds, to the line. ``make reset-timing`` at 2d27f0f gave the same lines on the build of the ``make signoff`` run as on r18's.

Views: ``pwrite`` hold
----------------------

In r18 the slow view's hold arc at ``pwrite`` asked -3.5 ps where flat timing of the same netlist and parasitics asked -43.5 ps, 40.0 ps apart against the comparison's 30 ps bound. We traced the worst flat end, ``u_apb_regs.shadow[15]`` D, in both timers on the same SPEF and constraints. Every stage of the path agreed but one, the ``sg13g2_a22oi_1`` that selects the register's next value. Its B2 falling to Y rising took 62 ps in the layout tool's path timing and 95 ps in OpenSTA, both with the 0.95 early derate. The library's three arcs for that pin give 100 to 114 ps before the derate, and the layout tool's own delay report gives the same figures. The layout tool times the inputs of a gate that carry one signal as switching together by default, and A1 and B2 of this gate both come from the register write decode, of which ``pwrite`` is an input. With that setting off, the layout tool's path gave 94.8 ps, as OpenSTA does. OpenROAD's timer, which sign-off runs, read the same path on sign-off's own database and parasitics as 92.3 ps, one input at a time.

The views' sessions now source a hook (``tools/``, commit 7738142) that turns the joint timing off, so that the views time the block as sign-off does (``flow/views.tcl``, commit 67d552c). The closeness of the gaps to 5% of ``pclk``'s insertion, which r18 noted, has no part in it. The layout stages keep the layout tool's default, under which hold repair sees some early edges sooner than sign-off does.

The views were rebuilt from r18's final layout in the ``--release`` clone of r18, now at 7738142, against that clone's sign-off run (``make views test-compare-views VIEWS_SIGNOFF=build/signoff-release``, 237 s):

.. code-block:: text

   check_views: 19 passed, 0 failed
   slow hold or removal        221 ports, view - flat   +5.9 ps (row0_valid); 199 in sign-off, view - sign-off  -15.0 ps (tc_frame_start), flat - sign-off  -16.9 ps (tc_frame_start)
   compare_view_ports: passed at a tolerance of 30 ps against flat timing and 100 ps against sign-off, 0 problems
   compare views: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Arc, view - flat
     - r18
     - r19
   * - ``pwrite`` hold, slow / typ / fast
     - +40.0 / +26.3 / +18.3 ps
     - +2.5 / +2.6 / +2.7 ps
   * - Worst hold or removal, slow / typ / fast
     - +40.0 / +26.3 / +18.3 ps (``pwrite``)
     - +5.9 / +2.9 / +3.0 ps
   * - Worst setup or recovery, slow / typ / fast
     - -2.4 / -2.3 / -2.2 ps
     - -2.4 / -2.3 / -2.2 ps
   * - Worst clock-to-output, late, slow / typ / fast
     - +4.5 / +4.2 / +3.6 ps
     - +4.5 / +4.2 / +3.6 ps
   * - Worst view - sign-off
     - 73.6 ps (``pix_data[14]``, slow)
     - 73.6 ps (``pix_data[14]``, slow)
   * - Comparison's test
     - 11 of 12
     - 12 of 12

ECO ceiling on the release layout
---------------------------------

The scratch patch ``tests/cases/eco_scratch.eco`` ran on r18's final database (``make eco-layout`` and ``make eco-masks`` in r18's clone, 154 s in all). A spare inverter in ``spare_uniform_7`` drives a spare flop in ``spare_uniform_8`` about 530 um east:

.. code-block:: text

   eco patch: nets route from Metal2 to Metal4
   eco patch: 2 spares used, 0 pins moved, 3 nets rerouted
   eco patch: 3 rerouted nets, none above Metal4
   eco patch: 0 router violations, 0 antenna violations
   Via4         drawing      66/0 metal           0.0000      0
   Metal5       drawing      67/0 metal           0.0000      0
   masks: metal and via layers that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4
   masks: no base layer differs

No layer above Metal4 changed, as on the trial layout of r17. The ECO stage's refusal test ran on the same database: 5 of 5.

Reset paths into clock gates and macros
---------------------------------------

``make reset-timing`` timed the reset assertion through the clear pins from the reset ports and into the outputs. It now also holds the paths through the clear pins into the 78 clock gate enables and the 4,024 macro inputs to their setup (commit 2d27f0f), which r18 read only in a timing session. On r18's layout:

.. code-block:: text

   from rst_n         worst setup slack    2.150 ns at u_blend.pix_data[0]$_SDFF_PP0_/D
   from presetn       worst setup slack    7.801 ns at u_apb_regs.prdata[31]$_SDFF_PP0_/D
   to outputs         worst setup slack    2.102 ns at scan_out[0] from u_core_reset.sampled$_DFF_P_/Q
   to gates,macros    worst setup slack    0.614 ns at u_fetch_prev.g_buffer[0].g_slot[1].u_top_gate.u_gate/GATE from u_core_reset.sampled$_DFF_P_/Q (78 enables, 4024 macro inputs)
   reset timing: pass

Its test adds a case whose constraints bound the reset paths into the enables at 0.1 ns. The check fails it at -7.986 ns, and the test passed 3 of 3.

Timed tests of the transfers
----------------------------

``make cdc-timed`` gained a bench of the status transfer (design review T-8 and T-9, commit 97f9af2). The core reset and ``presetn`` reach the block through the reset trees of the release 1.4 layout, read with the clear arcs timed on sign-off's database and parasitics of r18: ``status_ack`` clears 2.99 to 3.98 ns after its edge at the slow corner and 1.13 to 1.58 ns at the fast one. The ``pclk`` phase is swept in 0.01 ns steps, the core reset is moved over every ``clk`` cycle of a status round and ``presetn`` over every ``pclk`` cycle, each held for 2 and 6 cycles. At each ``pclk`` edge that loads the copy, the snapshot must have been still for a ``pclk`` period and 1.0 ns after, and be one that the core captured. Each corner puts 96 to 260 phases inside the runt window. The configuration bench also runs with the release 1.4 reset tree now (commit af2fec2), besides release 1.2's, which the issue for release 1.4 asked for.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Configuration, release 1.2 reset tree, RTL
     - ``167280 trials, 0 failed in 0 classes``
   * - The same, without the acknowledge filter
     - ``151082 trials, 113488 failed in 168 classes``
   * - Configuration, release 1.4 reset tree, RTL
     - ``167280 trials, 0 failed in 0 classes``
   * - The same, without the acknowledge filter
     - ``151082 trials, 114414 failed in 168 classes``
   * - Status, release 1.4 reset trees, RTL
     - ``204888 trials, 0 failed in 0 classes``
   * - The same, without the status hold
     - ``204888 trials, 740 failed in 24 classes``, first on the snapshot: ``FAIL fast max, snapshot changed in the hold time after its load, core reset cycle 2, hold 2 cycles, phase 15.61 to 15.70 ns, 10 trials``

``make cdc-timed`` gave 6 of 6 in 194 s. Without the status hold, a two-cycle core reset lets the core answer the old request again while it is still in the ``pclk`` side's synchronizer, and a new capture lands inside the period before the next load. The status bench does not cover both resets together, two resets in one trial, rounds after the first, or a first synchronizer stage that settles late, and it does not notice the startup hold of the status request taken out.

Sign-off's electrical check and the clock-path slew limit
---------------------------------------------------------

The ``tool:`` row was tried again on signoff 1.6d, as in r18: in a copy of the electrical check's own session of r18's recorded run (functional mode, slow corner), with the ``-clock_path`` limit lowered to 0.05 ns on both clocks, its slew report listed only ``u_fetch_prev.u_row5.u_read_gate.u_gate/SCE`` against 0.55 ns and no clock pin, with no violation. The row stays.

What ran and what did not
-------------------------

* Ran: the trace of the ``pwrite`` path in the layout tool, OpenSTA and sign-off's OpenROAD, the views on the release layout in two builds, ``make signoff`` from an empty folder, the ECO scratch patch, the mask comparison and the refusal test on the release layout, the extended reset timing and its test, both timed benches and their bad copies, and CI.
* The figures commit stays 59bf369, since the layout and ``runs/signoff.csv`` did not change; ``--release`` ran again on 57b42c7, which carries the same figures.
* Not run: the whole-block bench and mutants outside sign-off, since the RTL did not change; the status bench's mutants beyond the status hold, and a bench of both resets together.
* The layout stages still time joint inputs as the layout tool does by default. That was read on one gate only; how many gates of the block it touches was not counted.
