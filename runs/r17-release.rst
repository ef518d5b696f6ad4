r17: release 1.4 in progress, not signed off
============================================

Release 1.4 takes new base layers, carries the forced blend in the RTL and fixes the dropped commit of design review EC-6. This record covers the work that ran. The release sign-off did not: ``make signoff`` in a fresh clone, ``signoff run --release`` on a figures commit, the own checks, the hand-off figures, the views and the rebuild of release 1.3 from 41fe974 were not run, so release 1.4 is not made and release 1.3 stays the signed-off release.

Fold of the forced blend
------------------------

``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` were applied to ``rtl/``, ``model/`` and ``tb/`` as they stood (commit 3571874), and ``design.json`` lists the runs ``force_blend`` and ``force_reset``. Before anything else changed:

* The folded sources are textually identical to release 1.3's patched copy as ``make eco-sources`` builds it from a clean export of 41fe974 (``diff -r`` of ``rtl``, ``tb`` and ``model``, no difference).
* Equivalence of the folded RTL's synthesis against release 1.3's patched RTL as the reference passed: ``verdict EQUIVALENT (exit 0)`` in 16 s, with ``scan_en`` and ``test_mode`` held at 0.
* The model tests passed (12 passed in 3.9 s), and sign-off's bench passed every run of ``design.json``, ``force_blend`` and ``force_reset`` among them (``signoff run --only bench``, 89 s).

EC-6 and the acknowledge filter
-------------------------------

The proposed fix went to an independent reading before the RTL changed. Its findings, T-1 to T-12, are in the design review, section Review of the acknowledge filter. Two are serious and open: T-3 (a commit that the core took three or more edges before a core reset is cleared while ``BUSY`` may still read 1, and only ``CONFIGURED`` reports it) and T-12 (a second capture of the same commit after ``BUSY`` has fallen). A first reading was briefed without the project's style and tool paragraphs. Its findings agree with the second one on T-3 and on the margin at k = 2, and none of its text was taken over.

The fix (commit c65bad4) adds one ``pclk`` flop. ``make cdc-timed`` runs the timed test of the transfer block alone, with the release 1.2 layout's reset-tree delays at both corners:

.. list-table::
   :header-rows: 1

   * - Transfer block
     - Summary line
   * - release 1.3
     - ``cdc-timed: 119192 trials, 948 failed in 12 classes, 2352 open``
   * - release 1.4
     - ``cdc-timed: 134708 trials, 0 failed in 0 classes, 2202 open``

The first failing lines on release 1.3 are ``FAIL slow max, commit lost, reset cycle 0, hold 6 cycles, phase 0.01 to 1.83 ns, 183 trials`` and ``FAIL slow max, runt acknowledge ended the transfer, reset cycle 0, hold 2 cycles, phase 0.01 to 1.83 ns, 183 trials``. The open trials are T-12. ``make cdc-timed`` took 45 s. Of nine mutants of the changed lines, eight are caught and the filter flop's reset value is equivalent (``make cdc-timed-mutants``, 158 s). Sign-off's bench on the tree's RTL with the fix passed every run of ``design.json``, the reset runs (``reset``, ``presetn``, ``both_resets``, ``force_reset``) among them (``signoff run --only bench``, 106 s).

Layout
------

The flow ran from the RTL with the fix in a scratch worktree whose flow files match commit 6cd52bb. Two faults stopped or changed it, and both were fixed at their cause:

* The die was sized from the netlist's cell area, so the folded RTL grew it to 2910.4 x 1819.0 um, outside the locked die area. The outline is now frozen at 2908.8 x 1818.0 um in the settings, and the floorplan reports a starting utilization of 52.0%.
* The ``pclk`` root buffer was legalized 32 um from its pin, over the 25 um reach, and the clock-tree stage stopped. Each root now takes the legal site nearest its pin and is held there, at 18.9 um for both clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.2)
     - r16 (release 1.3)
     - r17 trial (not a release)
   * - Setup, slow corner
     - +1.032 ns
     - +1.032 ns
     - +1.153 ns (sign-off slack check)
   * - Hold, fast corner
     - +0.079 ns
     - +0.079 ns
     - +0.094 ns (sign-off slack check)
   * - Worst data slew, slow
     - 0.484 ns
     - 0.486 ns
     - 0.478 ns (sign-off electrical check)
   * - Global-route overflow
     - 30 edges
     - 30 edges
     - 24 edges, worst by 2 tracks
   * - Router violations
     - 0
     - 0
     - 0
   * - Final DEF, sha256
     - d2f6d0d4f1cff8d3
     - e0b8aff13fec2339
     - 39c2a57e2e2824ac

The trial's sign-off figures come from ``signoff run signoff/mci.toml --only slack,electrical`` on its layout (both passed). Skew, insertion, IR drop, the virus ratio, DRC, LVS, chain lengths, spares and mutants were not measured on it.

Layer ceiling of the ECO stage
------------------------------

The patch stage now routes the nets that it touches no higher than Metal4, unless a ``max_layer`` line names another layer. Held to the ceiling in detailed routing too, the stage's first run of the scratch patch ``tests/cases/eco_scratch.eco`` on the trial layout ended its early passes with over 2,000 shorts and was stopped. The ceiling now binds the global route of the freed nets and the detailed router keeps the full range. The scratch patch then routed with 0 violations, but the mask comparison (``make eco-masks``) found layers above the ceiling changed, so **the ceiling is not met**:

.. code-block:: text

   Metal2       drawing      10/0 metal          10.0851      0  (1514.78, 900.80) to (2102.51, 967.40)
   Metal3       drawing      30/0 metal          30.7308      0  (1516.17, 938.18) to (2102.55, 967.36)
   Metal4       drawing      50/0 metal           5.5818      0  (1621.34, 938.13) to (2079.47, 965.73)
   Via4         drawing      66/0 metal           0.0722      0  (1621.35, 964.64) to (2079.45, 964.84)
   Metal5       drawing      67/0 metal          91.6420      0  (1621.30, 964.64) to (2079.51, 964.84)
   masks: no base layer differs

The Metal5 change is a 458 um run at y = 964.7 um between the two clusters, where the scratch net lies, so the detailed router left the global route's layers for it. Holding the freed nets to Metal4 in detailed routing without the shorts was not worked out. The refusal test passes 5 of 5 on the trial layout, the new case being a ceiling outside the signal layers.

Sign-off's mutants and CI
-------------------------

Sign-off's mutant check, run by CI on the release 1.4 tree, drew the same 54 mutants as r16, with survivors 7, 24 and 108. Mutant 9 moved from line 52 to line 54 of the transfer block. The first CI run in a fresh clone of 3508537 (empty HOME, bare environment) failed at the flow-checks step: the floorplan check's test still looked for the old aspect-ratio line, ``FAIL  die 1500 x 1000 um is exactly 8/5 : 1``, which the frozen outline had changed. Commit 07ddba2 mends the test, and CI then ran again in the same clone on 07ddba2 and passed 11 of 11 (``ci: 11 passed, 0 failed``). That second run reused the first one's build folder, so its place, equivalence and clock-tree steps took a second or less. From the two runs' step times, a run from an empty folder takes about 10 minutes.

What ran and what did not
-------------------------

* Ran: the fold's proof, sign-off's bench on the RTL with the fix, the timed test and its mutants, the flow to the final layout, sign-off's slack and electrical checks on it, the ECO stage with the scratch patch and its mask comparison, and the refusal test.
* Not run: ``make signoff``, ``signoff run --release``, the own checks, the views, the hand-off figures, ``doc/pins.rst`` from the new layout, and the rebuild of release 1.3 in a fresh clone of 41fe974. The session's time ran out first.
