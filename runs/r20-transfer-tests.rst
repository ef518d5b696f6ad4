r20: transfer tests widened, density and joint inputs read
==========================================================

Release 1.4's layout is unchanged (layout commit 4fb0a5d, figures commit 59bf369, final DEF sha256 e01c903be9511a29). This run widens the timed tests of both transfers where runs r17 to r19 listed gaps, reads the metal density of the final GDS, and measures what the layout stages' timing of joint gate inputs changes against sign-off's timer. No RTL, constraint, flow script or layout changed. ``signoff run --release`` ran once more on the tree of this run's first record commit, so that the hand-off as it now stands is seen to pass.

Timed transfer tests
--------------------

``make cdc-timed`` now runs 34 cases, four at a time (commits 5cf0b1c, da1e433, ed35d21 and 39fd1fa):

* The status bench moves both resets together (the core reset over every ``clk`` cycle of the round, ``presetn`` over every ``pclk`` edge whose reset overlaps it at the block), two core resets in one trial (the second 2 to 20 ``clk`` edges after the first release), and resets over the second round, reached at all 870 ``clk`` phases by stretching the ``pclk`` cycle before the round's request. The both and double sweeps step the phase by 0.1 ns, the others by 0.01 ns.
* The status bench checks that each side acts on the other's level only at the second edge of its own clock after first sampling it (capture, acknowledge falling, load, request changing), and that each loaded status value is replaced within 40 ``pclk`` cycles of its capture, the interface's bound on a read's age, except across ``presetn``.
* ``tests/cdc/mci_sync_settling.sv`` stands in for the synchronizer in some runs. A synchronizer selected to settle late takes the value its input had 0.5 ns before each edge, so a change inside that window is seen one edge later. Both benches run with each synchronizer late alone and with all late, and a run fails if a selected synchronizer never resolved late. The configuration bench allows ``BUSY`` 12 cycles in these runs, as the interface does.
* The configuration bench runs with ``core_ready`` cleared 0, +1.0 and -0.7 ns from ``cfg_ack`` (design review U-8), the two skews with both reset trees.
* The configuration bench holds ``DROPPED`` to the interface's bound: it must set within four ``pclk`` cycles of the edge that samples ``rst_n`` low.
* The configuration bench checks that the request falls no sooner than two ``pclk`` edges after two successive samples of the acknowledge high, read as a late synchronizer would read them.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Status, round 1 / round 2 / both resets / two core resets (slow, fast)
     - 204,888 / 204,892 / 206,784 / 273,470 and 273,470 trials, 0 failed
   * - Status, synchronizers late: request / acknowledge / all three of its side
     - 207,240 / 207,240 / 210,024 trials, 0 failed
   * - Configuration, release 1.2 and 1.4 reset trees, each synchronizer late alone and all five late
     - 0 failed in every run (167,280 to 171,984 trials); ``BUSY`` 8 to 10 cycles, at most 10 with late synchronizers
   * - Configuration, ``core_ready`` skewed 0, +1.0, -0.7 ns (and +1.0, -0.7 ns with the release 1.4 tree)
     - 167,280 trials, 0 failed, each
   * - Copy without the acknowledge filter, both trees
     - 113,488 and 114,414 failed, on the runt acknowledge as before
   * - Copy without the status hold
     - 740 failed in 24 classes, on the changing snapshot as before
   * - Copy with ``DROPPED`` taken in the first cycle of the core reset only
     - plain: 0 failed; ``cfg_ack`` synchronizer late: ``196 failed in 4 classes``; skew -0.7 ns: ``280 failed in 4 classes``, first ``FAIL fast max, commit cleared by the core reset and not reported, reset cycle 4, hold 6 cycles``
   * - Copy that sees the core reset through two more flops on the APB side
     - ``113940 failed in 152 classes``, every one ``dropped set later than four pclk cycles after the core reset``
   * - Copy whose filter takes ``cfg_ack`` past its synchronizer
     - ``133112 failed in 172 classes``, 164 of them ``request cleared before two successive samples of the acknowledge had passed the filter``. Before this check it failed only on ``BUSY`` lasting 6 or 7 cycles, in 1,716 trials, and not on the runt, so the README's note that it passed had been out of date since the ``BUSY`` bound of release 1.4.
   * - The status bench with an age bound of five ``pclk`` cycles, shorter than any round
     - ``204888 failed in 252 classes``, every one ``status copy older than 5 pclk cycles at its next load``
   * - Copy with a status hold of three cycles
     - plain round 1: 0 failed; status synchronizers late: ``15 failed in 4 classes``, on a snapshot changed in the period before its load

``make cdc-timed`` gave ``31 passed, 0 failed`` in 300 s (1,125 s of CPU) at 5cf0b1c, ``32 passed, 0 failed`` in 273 s with the ``DROPPED`` bound, ``33 passed, 0 failed`` in 277 s at ed35d21, and ``34 passed, 0 failed`` in 251 s at 39fd1fa. In the status bench the two-edge check at first failed every late run, because it read the handshake levels without the settling window that the late synchronizer applies. The check now reads a late synchronizer's input as that synchronizer does.

Mutants of the status transfer
------------------------------

``make cdc-timed-mutants`` draws 37 mutants on the status transfer besides the 18 of the acknowledge filter, each run through the five status benches until one fails it:

.. list-table::
   :header-rows: 1

   * - Mutants
     - Result
   * - Acknowledge filter and dropped-commit report (18)
     - 17 caught, ``seen_reset_one`` equivalent, as in run r17
   * - Status transfer (37)
     - 31 caught by the round-1 status bench, ``hold_three`` by the two-reset sweep at the slow corner only (``load without a capture, core reset cycles -1 and 11, holds 6 and 2 cycles``, 2 trials a class at 0.1 ns), 5 survive: ``hold_four``, ``hold_five``, ``hold_six``, ``hold_wraps``, ``request_no_startup``

The run at 5cf0b1c ended ``cdc-timed mutants: 49 caught, 5 survived, 1 equivalent, 0 without a verdict`` in 997 s, and again so at 39fd1fa, after the checks of da1e433 to 39fd1fa, in 942 s. The step exits 1 on the survivors. The mutants are run through the plain benches only. Among the new checks, ``ack_sync_core_reset``, ``request_sync_apb_clock`` and ``request_sync_apb_reset`` are caught only by the two-edge check.

The survivors are not equivalent, and no check written from the interface and the plan fails them. ``hold_four`` to ``hold_six`` shorten the status hold after a core reset, and four cycles are enough in every modelled case, with late synchronizers too (holds of 4 to 6 passed the all-late status bench, run once outside the test). ``hold_wraps`` makes a status round up to seven ``clk`` cycles longer, far inside the interface's bound of 40 ``pclk`` cycles on the copy's age, which the status bench checks since 39fd1fa. ``request_no_startup`` lets the first status request follow ``presetn`` three ``pclk`` cycles sooner, which the interface does not bound. Removing the startup hold of the status request therefore has no effect that the interface constrains, and no check was added for it. Each needs a cycle-exact bound on the status round that the specification does not give.

Joint timing of gate inputs
---------------------------

The layout stages time two inputs of a gate that carry one signal as switching together, the layout tool's default, while sign-off's timer and the views take one input at a time (run r19). A timing session on the release layout's final database, with the views' parasitics and the block's constraints, one corner a session, timed every endpoint with the setting on and then off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup / hold, either setting
     - Hold ends that move
     - Setup ends that move
   * - ``func``, slow
     - +1.022 / +0.220 ns
     - 433 of 17,016 (323 by more than 5 ps, up to 68.9 ps)
     - 3 of 17,189 (up to 41.1 ps)
   * - ``func``, fast
     - +2.860 / +0.093 ns
     - 344 (181 by more than 5 ps, up to 30.7 ps)
     - 3 (up to 17.3 ps)
   * - ``shift``, slow and fast
     - +19.32 / +0.220 and +21.95 / +0.093 ns
     - the same ends as in ``func``
     - the same ends as in ``func``

Every end that moves has less slack with the inputs timed together, so the layout stages are pessimistic against sign-off at these ends and never optimistic, and no worst slack changes. The cost is hold repair at up to 433 ends that sign-off would not ask for. The setting stays as it is in the layout stages.

Metal density
-------------

Sign-off's DRC leaves the density rules out. ``make density-report`` (commit 50739f4) runs the kit's density rules on the final GDS, in about 30 minutes:

.. code-block:: text

   Metal1      39.51%  limits 35.0 to 60.0   within
   Metal2      17.01%  limits 35.0 to 60.0   below
   Metal3      20.67%  limits 35.0 to 60.0   below
   Metal4      20.93%  limits 35.0 to 60.0   below
   Metal5      12.92%  limits 35.0 to 60.0   below
   TopMetal1   25.70%  limits 25.0 to 70.0   within
   TopMetal2   32.60%  limits 25.0 to 70.0   within
   outside the global limits: Metal2, Metal3, Metal4, Metal5
   rules the deck reported: M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h

Activ and GatPoly are within their limits (37.2% and 26.1%). The block has no metal fill, so the chip's fill step must fill Metal2 to Metal5 over it, and the block's timing holds that fill's coupling only within its margins. The integration notes say so, with the figures.

Sign-off's electrical check and the clock-path slew limit
---------------------------------------------------------

The ``tool:`` row was tried again on signoff 1.6d with the release layout of run r19: in a copy of the electrical check's own session (functional mode, slow corner) with the ``-clock_path`` limit lowered to 0.05 ns on both clocks, its slew report listed only ``u_fetch_prev.u_row5.u_read_gate.u_gate/SCE`` against 0.55 ns, and no clock pin. The row stays.

Release sign-off of the tree
----------------------------

In a fresh clone of 797187a with an empty build folder, ``make all`` built final DEF e01c903be9511a29 again, and ``signoff run signoff/mci.toml --release`` gave ``SIGNOFF PASS mci: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock checked (2 of 2) and the recorded figures matched (``record``, 22 of 22). Both took 2,924 s together, beside two CI runs, and sign-off's DRC ended 1,969 s and its routing check 2,778 s into the run. The verdict lines are in ``runs/excerpts/r20-release.txt``. The later commits of this run change the timed tests, ``make test-own-checks`` and documents, none of which sign-off reads.

Sign-off's mutant draw
----------------------

CI on 39fd1fa failed at its mutant-list step. Sign-off's proof of mutant 24 (``u_fetch_prev.u_sched.col_return`` never reset) finished in that run and judged it equivalent, where it had stopped at its limit in every run since r13 and in the three CI runs and the ``--release`` run of r20 before it, and sign-off drew one more mutant in its place: 55 mutants, survivors 7 and 108, and mutant 32 (``u_apb_regs.fill_selected`` inverted in ``writable_selected``) caught by ``+test=both_resets``. ``make mutant-list`` listed both changes against run r18's list and passed. Its test failed 4 of 5: ``mutant-list: the flipped copy was not changed``, because that case edited mutant 24's row as a survivor. The RTL, the bench and sign-off's configuration are those of the runs that gave 54 mutants, so the draw depends on whether that one proof finishes in time. The case now turns the draw's first caught mutant into a survivor (commit b3384e8), and the test passes 5 of 5 on the runs of both kinds. The CI run on b3384e8 drew the same 55 mutants with the same verdicts. The proof's verdict supports the reading that no port can show mutant 24, but not every run reaches it.

CI
--

``.ci/run`` in fresh clones with an empty build folder, empty HOME and a bare environment gave ``ci: 11 passed, 0 failed`` on 50739f4 in 683 s (``cdc-timed`` 232 s, beside the mutant run), on da1e433 in 860 s and on ed35d21 in 857 s (``cdc-timed`` 294 s), these two beside the ``--release`` run and each other. On 39fd1fa it failed at the mutant list's test (above). On b3384e8, the last commit that changes a test or script, it gave ``ci: 11 passed, 0 failed`` in 677 s (``cdc-timed`` 260 s), 680 s of wall time. Every routed layout had the final DEF e01c903be9511a29.

What ran and what did not
-------------------------

* Ran: ``signoff run --release`` in a fresh clone, ``make cdc-timed`` and ``make cdc-timed-mutants`` on the tree, the density report on the release GDS (twice, the second time through ``make density-report``) and its test, the joint-input sessions, the electrical check's session, and CI from an empty folder.
* Not run: ``make signoff``, the own checks and the views, since nothing they read changed. The figures of the README stay those of runs r18 and r19.
* Not covered by the timed tests: ``presetn`` together with two core resets, two ``presetn`` pulses in one trial, rounds after the second, a synchronizer that settles late at one edge and in time at the next or resolves to a value its input never held, and a late second stage. The 0.5 ns settling window is a test figure, not one from the kit. The -0.7 ns skew clears ``core_ready`` at the fast corners 0.10 ns after the clock edge, sooner than a flop's clock-to-output, so that case is harsher than a layout can be.
