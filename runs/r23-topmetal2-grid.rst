r23: release 1.5, TopMetal2 grid
================================

Release 1.4's layout and its 130 MHz grade's broke the kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25): beside a TopMetal2 line wider than 5.0 um, where two lines run side by side for more than 50.0 um, the space is at least 5.0 um. Sign-off passed both layouts. Release 1.5 is release 1.4's RTL, constraints, floorplan and flow with the TopMetal2 grid drawn again, in both grades. No RTL, constraint or limit changed, and no check was removed.

The markers
-----------

``make final`` at f716525, and again in a fresh clone of b18d1f0, whose flow is the same, gave release 1.4's final DEF (sha256 e01c903be9511a29). The project's new deck, ``rules/topmetal2_wide_space.drc``, gave 13 TM2.bR markers on its GDS, at the places that were reported for ``mci:drc:rule/TM2.bR``:

.. code-block:: text

   TM2.bR at (727.20, 153.84): space 4.00 um over 307.68 um      south tap pair at W/4
   TM2.bR at (2181.60, 153.84): space 4.00 um over 307.68 um     south tap pair at 3W/4
   TM2.bR at (363.56, 245.51): space 4.34 um over 655.27 um      south channel
   TM2.bR at (1454.40, 245.51): space 4.34 um over 1382.40 um
   TM2.bR at (2546.76, 245.51): space 4.34 um over 658.33 um
   TM2.bR at (365.56, 295.51): space 4.34 um over 659.27 um
   TM2.bR at (1456.40, 295.51): space 4.34 um over 1386.40 um
   TM2.bR at (2546.76, 295.51): space 4.34 um over 658.33 um
   TM2.bR at (1455.93, 345.51): space 4.34 um over 2840.00 um
   TM2.bR at (1455.93, 395.51): space 4.34 um over 2840.00 um
   TM2.bR at (484.80, 1673.67): space 4.00 um over 288.66 um     north tap pairs
   TM2.bR at (1454.40, 1673.67): space 4.00 um over 288.66 um
   TM2.bR at (2424.00, 1673.67): space 4.00 um over 288.66 um

Places are the middle of each marker's edge pair, in um, and the run is the length of its edges.

* **Tap trunks.** From each supply tap a 30 um TopMetal2 trunk runs into the block, 289 to 308 um long, and the VDD and VSS trunks of a pair lay 4.0 um apart.
* **South channel.** Each channel had extra TopMetal2 straps, 10 um wide at a pair pitch of 50 um, counted from the channel's lower edge. The core straps, 14 um wide, lie every 50 um from a quarter pitch above the core's edge. The two sets were out of step: in the south channel, straps lay 4.34 um above the core straps at y = 243.34, 293.34, 343.34 and 393.34 um, and the trunks of the south taps cut the lower two into three pieces. In the north channel the two sets fell in a step that left no space under 5 um.

``make final GRADE=130`` in the same clone gave the 130 MHz grade's final DEF of release 1.4 again (75f23cd2f6785330), and the deck gave the same 13 markers on its GDS, at the same places.

Why sign-off passed them
------------------------

Sign-off's drc check runs the kit's deck. In the run on release 1.4's layout below, its back-end log shows the rule executed (``RECOMMENDED enabled: true``, ``Executing rule TM2.bR``), and its marker file holds no marker. The kit's TopMetal2 table run alone on the same GDS (``run_drc.py --table=topmetal2``, recommended rules on) also gave no marker. That table measures the separation between the drawn TopMetal2 and its own wide parts, a layer that overlaps it, and KLayout's separation check between overlapping layers found nothing in a trial on the same GDS (53 pairs under 5 um, 13 of them over a run of more than 50 um, by the space check; 0 by the separation). ``signoff/pending`` has a ``tool:`` row for it, ``drc_kit_tm2_br``.

The own deck
------------

``rules/topmetal2_wide_space.drc`` takes TopMetal2 drawing and pin shapes, keeps the parts wider than 5.0 um by an opening of 2.5 um, and flags a space under 5.0 um over a run of more than 50.0 um from a wide part to another wide part (or across a notch of one) and from a wide part to the narrow rest of the layer.

* ``signoff/mci.toml`` and ``signoff/mci_130.toml`` run it as the project's own deck (``decks.own``), so sign-off's drc check reports it as ``own/topmetal2_wide_space`` and each broken rule as ``own/topmetal2_wide_space/TM2.bR``.
* ``make topmetal2-space`` runs it on the final GDS and fails on any marker (``scripts/drc_markers.py``); ``make own-checks`` and CI's ``final-checks`` step run it, with its test.
* ``tests/test_topmetal2_space.sh`` passes 21 of 21 on nine layouts that ``tests/cases/topmetal2_space.py`` writes (wide beside wide and beside narrow, 4 and 5 um apart, runs of 45 to 300 um, a notch, narrow branches of a wide line, a pin shape beside a drawn line) and on unreadable, missing and item-less marker files. With the space set to 4 um in a copy of the deck it failed 8 cases, and with the narrow lines held as wide, 5.
* On release 1.4's layout, in the clone of b18d1f0, ``signoff run signoff/mci.toml --only drc`` failed, as follows. The kit's deck passed, and the check's ``drc_violations`` figure stayed 0, since it counts the kit's markers alone.

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 2642 s
           pass own/topmetal2_wide_space: 1 rules ran
           fail own/topmetal2_wide_space/TM2.bR: 13 of 'TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um, is under 5.0 um' at (1455.93, 395.51) in mci, (365.56, 295.51) in mci, (1455.93, 345.51) in mci and 10 more
           pass deck: ran 862 KLayout rules; markers in .../signoff-drc-old/drc

The grid
--------

Commit 6fa70ba (``flow/power_grid.tcl``, ``flow/settings.tcl``):

* A channel strap now lies midway between two core straps, 20 um wide, 8 um from each, and only where the whole strap fits inside the channel: three per channel, at y = 261.34, 311.34 and 361.34 um in the south channel and 1461.34, 1511.34 and 1561.34 um in the north. The stage stops if a midway strap would come under 5 um from the core straps. Across the south channel's 175 um, at x = 1000 um, the TopMetal2 straps now add up to 116 um of width against 91 um before (read from the two power grid DEFs); the old channel straps that would have overlapped a core strap are not in the old DEF.
* Each trunk is 28 um wide and the two of a pair 6 um apart, so every tap keeps its center of releases 1.2 to 1.4. The taps are 28 x 8 um (``doc/pins.rst``, generated from the new layout in commit ccfd83d).

The placement, the clock tree and the signal routing saw almost nothing of it. With the flow at four threads, global routing again ended with 22 gcell edges over capacity (32 for the 130 MHz grade), and the flow's slow-corner setup and hold after the ECO moved by at most 1 ps in either grade. The new layout is not a metal-only change: a comparison of the two GDS files by XOR (``make eco-masks``) found Activ, GatPoly and Cont differing by 241, 1013 and 145 um2, so release 1.5 orders a full mask set. Against release 1.4's final DEF, 524 of the 230,729 components of the same names moved or took another master, and 278 fill cells gave way to 279 others: on the changed routing the ECO stage's hold repair placed its buffers otherwise (its new buffers take their numbers in another order), a delay cell and a fill cell took other masters, and the fill around them changed.

The runs
--------

* **Recorded run.** Commit ccfd83d was cloned into a new folder, with ``build`` a link to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r23`` ran there from 09:49:24 to 13:39:05 UTC on 2026-12-27 and exited with status 0. The flow ran at its pinned four threads. It waited 31 minutes for the lock while the 115 MHz grade's ``--release`` run below held it.
* **Release runs.** A second clone, of f72896e (the 115 MHz grade's figures), built the 115 MHz grade's layout with ``make final`` and ran ``signoff run signoff/mci.toml --release`` from 11:24:18 to 11:55:44. Brought to 454fdeb (the 130 MHz grade's figures), it built the 130 MHz grade's layout and ran ``signoff run signoff/mci_130.toml --release`` from 12:47:50 to 13:18:07. Each sign-off took the recorded run's lock file with ``flock``, so that only one sign-off ran at a time on the 47 GB machine.

.. list-table::
   :header-rows: 1

   * - Step
     - 115 MHz grade
     - 130 MHz grade
   * - Final DEF, sha256 (every clone and the working tree built the same)
     - 26f9d1f7a53534c1
     - d9dbab3a9826c34f
   * - Recorded sign-off
     - **SIGNOFF PASS** ``mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; drc 4 of 4 (``own/topmetal2_wide_space`` passed, ``deck`` ran 862 rules), 44 minutes
     - **SIGNOFF PASS** ``mci_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; drc 4 of 4, 50 minutes
   * - ``--release`` sign-off
     - **SIGNOFF PASS** ``mci: 30 passed``, lock 3 of 3, record 22 of 22
     - **SIGNOFF PASS** ``mci_130: 30 passed``, lock 3 of 3, record 22 of 22
   * - Setup, hold (slow, fast corner)
     - +1.061, +0.089 ns (release 1.4: +1.062, +0.089)
     - +0.156, +0.088 ns (release 1.4: +0.157, +0.088)
   * - Static drop at the virus power
     - 2.61 mV VSS (0.218%), 2.04 mV VDD; release 1.4: 2.70 and 2.01 mV
     - 2.87 mV (0.239%); release 1.4: 2.93 mV
   * - Drop at clock cells (``make signoff-clock-drop``)
     - 0.208% worst rail, 0.370% both rails (release 1.4: 0.212%, 0.373%)
     - 0.238%, 0.430% (release 1.4: 0.244%, 0.434%)
   * - Mutant list, own checks (TopMetal2 deck among them), slew report, virus ratio, worst paths
     - passed; ratio 1.374; survivors 7 and 108
     - passed; ratio 1.368; survivors 7 and 108
   * - Hand-off figures
     - ``doc/handoff.rst``
     - ``doc/handoff_130.rst``; 77.8 mA into each rail, 19.1 mA at the worst tap
   * - Views, their comparison test
     - 19 passed, arcs within 5.9 ps of flat timing and 76.9 ps of sign-off; 12 passed
     - 19 passed, within 9.6 ps and 58.2 ps; 12 passed
   * - Fill timing (``make fill-timing``, with this run's sign-off slack)
     - largest loss 0.092 ns setup, 0.021 ns hold; +0.968 and +0.068 ns left
     - 0.063 and 0.016 ns; +0.094 and +0.073 ns left
   * - Layouts compared
     - the 130 MHz grade is a drop-in: the same die, 299 pins, 16 macros, supply grid, clock roots, 570 spare cells and eight chains; 9 of 30 spare clusters in the same place
     -

The fill timing, reading the recorded run's ``report.json``, and the pictures ``runs/layout.png`` and ``runs/layout-130.png`` (``make layout-picture``) were made in the working tree from the same final DEFs; every other step ran in the clones. The check lines are in ``runs/excerpts/r23-topmetal2-grid.txt``.

CI (``.ci/run`` in a fresh clone, with an empty HOME and a bare environment) passed 13 of 13 steps on ccfd83d in 546 s and on 29c0825, which holds this record, in 618 s; in both, its ``final-checks`` step gave no TopMetal2 marker on the final GDS and 21 of 21 in the deck's test.

What was not done
-----------------

* The project's deck checks TM2.bR alone. Whether sign-off's run of the kit's deck misses other rules in the same way was not looked into.
* The electrical check's ``tool:`` row was not tried again in this run.
* The reset-tree figures that the timed configuration test runs with (``cfg_ack``'s clear delays) were not measured again on release 1.5's layout; the test still runs with those of releases 1.2 and 1.4.

Metal density
-------------

``make density-report DENSITY_RUN=r23`` in the working tree, on the 115 MHz grade's final GDS: every other layer as in run r20 (Activ 37.21%, GatPoly 26.14%, Metal1 39.51%, TopMetal1 25.70%), and TopMetal2 at 34.62% against 32.60% (within the kit's 25 to 70%). Metal2 to Metal5 stay below the kit's 35% (17.01, 20.67, 20.93 and 12.92%), which the chip's fill step must make up. The 130 MHz grade's GDS was not read.
