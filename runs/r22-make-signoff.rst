r22: make signoff from a clean checkout
=======================================

``make signoff`` with no arguments now signs off both grades of release 1.4 (commit 575253b). No RTL, constraint, flow script or limit changed, no check was removed, and both layouts are those of run r21 and before: the 115 MHz grade's final DEF e01c903be9511a29 (release 1.4, layout commit 4fb0a5d) and the 130 MHz grade's 75f23cd2f6785330 (layout commit 53a57d3).

What make signoff does
----------------------

* It runs ``make check-record-names`` first. ``scripts/check_record_names.py`` fails when ``runs/signoff.csv`` holds the figures of a design that no configuration of ``make signoff`` has. ``tests/test_record_names.sh`` passes 12 of 12 cases, and CI's ``grade-checks`` step runs both.
* It then takes the grades one after the other: the 115 MHz grade (``signoff/mci.toml``) and then the 130 MHz grade (``signoff/mci_130.toml``). For each it builds the layout, runs sign-off, and then the mutant list, the own checks, the slew report, the virus ratio, the worst paths by group, the hand-off figures, the views and the views' comparison test.
* After both grades, it compares their layouts (``make compare-grades``).
* Every grade runs even when one fails. The exit status is nonzero if any step failed, and the last two lines give each grade's verdict.
* ``SIGNOFF_GRADES=130`` signs off one grade alone. ``SIGNOFF_FLAGS=--record`` writes each run's figures into ``runs/signoff.csv``.
* ``HANDOFF_RUN=rNN`` writes the hand-off figures into ``doc/handoff.rst`` and ``doc/handoff_130.rst`` under that run's name. Without it, they go into ``build/handoff/handoff.rst`` and ``build/handoff_130/handoff.rst`` as run "unnamed", and the committed documents stay as they are.

``runs/signoff.csv`` held 20 figures of ``mci_eco``, release 1.3's ECO, whose sign-off configuration is no longer in the tree. The check failed on it, as follows:

.. code-block:: text

   record names: FAIL mci_eco: 20 figures in runs/signoff.csv, and no configuration that make signoff runs has this name
   record names: 1 of 3 recorded names have no configuration

Those rows were removed. Release 1.3's figures stand in ``runs/signoff.csv`` at its figures commit c8919f6.

The run
-------

Commit 575253b was cloned into a new folder, with ``build`` a link to an empty cache folder. ``make signoff`` ran there with no arguments from 07:52:50 to 10:58:24 UTC on 2026-12-26 and exited with status 0, in 3 h 6 min. The flow ran at its pinned four threads.

.. list-table::
   :header-rows: 1

   * - Step
     - 115 MHz grade
     - 130 MHz grade
   * - Record names
     - 2 of 2 recorded names signed off
     -
   * - Final DEF, sha256
     - e01c903be9511a29, as release 1.4
     - 75f23cd2f6785330, as run r21
   * - Sign-off
     - **SIGNOFF PASS** ``mci: 30 passed; not applicable: frozen, rebuilt, levels, faults``, lock 3 of 3, record 22 of 22; ended 08:39:25
     - **SIGNOFF PASS** ``mci_130: 30 passed; not applicable: frozen, rebuilt, levels, faults``, lock 3 of 3, record 22 of 22; ended 10:06:03
   * - Mutant list, own checks, slew report, virus ratio, worst paths
     - passed
     - passed
   * - Hand-off figures
     - ``build/handoff/handoff.rst``: the same text as ``doc/handoff.rst`` but for the run's name and the commit
     - ``build/handoff_130/handoff.rst``: the same text as ``doc/handoff_130.rst`` but for the run's name and the commit
   * - Views, their comparison test
     - 19 passed; 12 passed
     - 19 passed; 12 passed
   * - Layouts compared
     - the 130 MHz grade is a drop-in: the same die, 299 pins, 16 macros, supply grid, clock roots, 570 spare cells and eight chains; 9 of 30 spare clusters in the same place, as in run r21
     -

The sign-off figures equal those that runs r18 (115 MHz) and r21 (130 MHz) recorded on the same layouts: setup +1.062 and +0.157 ns, hold +0.089 and +0.088 ns, virus power 81.9 and 93.4 mW. The check lines are in ``runs/excerpts/r22-make-signoff.txt``.

CI (``.ci/run`` in a fresh clone of 0aa44d9, with an empty HOME and a bare environment) passed 13 of 13 steps in 878 s. Its ``grade-checks`` step ran the record names check (2 of 2) and its test (12 of 12). The commits after 0aa44d9 change only documents and run records.

Memory
------

A second clone ran ``make signoff SIGNOFF_GRADES=130`` beside this run, with CI in a third clone. When both sign-offs reached DRC together, the kernel ran out of memory (47 GB) and killed the second clone's sign-off, which ended the step with status 137. This run was not touched. The second clone's ``make signoff SIGNOFF_GRADES=130`` was started again after this run's 115 MHz sign-off had ended, and it exited with status 0 at 10:05:53 (SIGNOFF PASS, the same 30 passed). During DRC, the processes of one sign-off held at least 19 GB, as read with ``ps``. Sign-offs in separate clones don't wait for each other, so run one at a time on a machine of this size.
