Surviving mutants
=================

The full sign-off run r09 left mutants 7, 15 and 107 alive (its report lists all three, where the README named only two). Mutant 15 holds the first stage of the APB reset synchronizer at 1, so the APB side enters reset one edge late. Commit 35348da extends ``+test=presetn`` with a COMMIT answered at the edge before the first edge that samples ``presetn`` low. The request register rises at that first edge and is cleared right after it, so the commit must be dropped. The run checks ``COMMIT_FRAME`` and the pixels of the next frame. Under the mutant the request stays high for a whole ``pclk`` cycle, the core takes the new configuration, and the run fails. The bench monitor now holds ``pslverr`` and ``prdata`` low along with ``pready`` from that first edge until R + 2. The run also presents a read, a write and a refused write at the three edges of one reset.

Mutants 7 and 107 still survive. Mutant 7 adds reads of vector macro 2 whose words no output uses. Mutant 107 holds the late flag of the next-frame bilinear unit at 0, and no port input makes a word late. Catching either needs an internal probe or an injected error. The bench may not reach inside the design, and the flattened model that sign-off mutates has no net named after either node. Sign-off's equivalence proofs of both stopped at their time limit. The dropped commit is exact only in zero-delay simulation. With real delays the request pulses briefly after the first edge, and the specification then allows either outcome.

.. list-table::
   :header-rows: 1

   * - Run
     - Survivors
     - All mutants
     - Control mutants
   * - r09, ``signoff run`` (before)
     - 7, 15, 107
     - 93.3% (28 of 30)
     - 95% (19 of 20)
   * - ``--only bench,coverage,mutants`` on commit 35348da (after)
     - 7, 107
     - 96.7% (29 of 30)
     - 95% (19 of 20)

The draw did not change. In that run all 10 bench runs passed, and line and branch coverage stayed at 99.78% and 99.71%. Gate simulation of the new bench passed all 20 items in a separate ``--only gatesim`` run. The two new response checks were seen to fail only on hand-edited copies of the APB register file. No test script of the project repeats that.

The earlier offset sweep of ``+test=presetn`` took the new configuration at all ten offsets, so the dropped commit was never exercised before this change, although design review case DR-4 names that run. The release run r13 did not give the same verdicts: there, and in a repeat of ``--only bench,coverage,mutants`` at the release commit, mutant 24 (``u_fetch_prev.u_sched.col_return`` never reset) survived as well, at 93.3% (28 of 30). The RTL, the bench and sign-off's configuration did not change between 35348da and the release commit, and this record kept only the survivors, not the list of drawn mutants, so whether this run drew the same mutant 24 and caught it is not known. :doc:`r13-release` lists mutant 24 with its reason.
