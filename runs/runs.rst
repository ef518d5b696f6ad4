Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner in ``func``, hold is the worst hold slack over the corners that the run timed, all in ns. Area is standard-cell area in um2 after the stage. Overflow counts the global router's gcell edges over their capacity after the layer adjustments, which still had free tracks; the detailed router then left no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`r01-first-synthesis`
     - 1d16a7d
     - synthesis
     - -1.35
     - -14.16
     -
     -
     -
     - 551,964
   * - :doc:`r02-first-placement`
     - b11abb9
     - detailed placement
     - -2.77
     - -54.6
     - -0.56
     -
     -
     -
   * - :doc:`r03-vector-read`
     - a53522e
     - synthesis
     - -0.34
     - -0.94
     -
     -
     -
     - 557,576
   * - :doc:`r04-first-signoff`
     - 54d92ef
     - whole sign-off
     - +0.586
     - 0
     - +0.088
     - 0
     - 0
     - 795,398
   * - :doc:`r05-ir-maps`
     - 8a1d3e9
     - IR at both workloads
     - +0.745
     - 0
     - +0.091
     - 0
     - 0
     -
   * - :doc:`r06-signoff-pass`
     - d4bfd40
     - whole sign-off, PASS
     - +0.696
     - 0
     - +0.085
     - 56 edges
     - 0
     - 797,104
   * - :doc:`r07-last-placement`
     - d4bfd40
     - detailed placement
     - +0.704
     - 0
     - -0.593
     -
     -
     -
   * - :doc:`r08-reset-timing`
     - 16cebbb
     - detailed placement
     - +0.609
     - 0
     - -0.590
     -
     -
     -
   * - :doc:`r09-signoff-after-reset`
     - 16cebbb
     - whole sign-off, PASS
     - +0.340
     - 0
     - +0.090
     - 186 edges
     - 0
     - 799,635
   * - :doc:`r10-read-registers`
     - db4128e
     - sign-off slack, electrical, clocks
     - +0.948
     - 0
     - +0.084
     - 102 edges
     - 0
     -
   * - :doc:`r11-timing-views`
     - c3a04c8
     - hand-off views
     - +0.922
     -
     - +0.097
     -
     -
     -
   * - :doc:`r12-mutants`
     - 35348da
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`r13-release`
     - c3a04c8
     - whole sign-off and ``--release``, PASS
     - +0.948
     - 0
     - +0.102
     - 102 edges
     - 0
     - 804,973
   * - :doc:`r14-release`
     - bfa10a1
     - whole sign-off and ``--release``, PASS
     - +0.895
     - 0
     - +0.080
     - 291 edges
     - 0
     - 847,218
   * - :doc:`r15-release`
     - fe230d4
     - whole sign-off and ``--release``, PASS
     - +1.032
     - 0
     - +0.079
     - 30 edges
     - 0
     - 846,263
   * - :doc:`r16-release`
     - c8919f6
     - ECO on release 1.2, whole sign-off and ``--release``, PASS
     - +1.032
     - 0
     - +0.079
     - 30 edges
     - 0
     - 846,263
   * - :doc:`r17-release`
     - 7d5be99
     - release 1.4 on new base layers, whole sign-off and ``--release``, PASS; reset timing into ``scan_out[0]`` missed
     - +1.100
     - 0
     - +0.091
     - 30 edges
     - 0
     - 851,663
   * - :doc:`r18-release`
     - 59bf369
     - release 1.4, second layout, whole sign-off and ``--release``, PASS; views' comparison missed at ``pwrite``
     - +1.062
     - 0
     - +0.089
     - 22 edges
     - 0
     - 856,743
   * - :doc:`r19-release`
     - 57b42c7
     - release 1.4 layout unchanged, whole sign-off from an empty folder and ``--release``, PASS; views pass
     - +1.062
     - 0
     - +0.089
     - 22 edges
     - 0
     - 856,743
   * - :doc:`r20-transfer-tests`
     - b3384e8
     - release 1.4 layout unchanged; timed transfer tests, metal density, joint input timing read
     -
     -
     -
     -
     -
     -
   * - :doc:`r21-grade-130`
     - 1d97a57
     - 130 MHz grade of release 1.4, sign-off recorded and ``--release``, PASS; the 115 MHz grade's ``--release`` PASS again
     - +0.157
     - 0
     - +0.088
     - 32 edges
     - 0
     - 859,968
   * - :doc:`r22-make-signoff`
     - 575253b
     - ``make signoff`` with no arguments in a fresh clone: both grades' layouts as before, SIGNOFF PASS for each, every step after it passed
     - +1.062; +0.157
     - 0; 0
     - +0.089; +0.088
     - 22; 32 edges
     - 0; 0
     - 856,743; 859,968
   * - :doc:`r23-topmetal2-grid`
     - ccfd83d
     - release 1.5: the TopMetal2 grid drawn again to the kit's TM2.bR, which release 1.4 broke 13 times; sign-off recorded and ``--release``, SIGNOFF PASS in both grades
     - +1.061; +0.156
     - 0; 0
     - +0.089; +0.088
     - 22; 32 edges
     - 0; 0
     - 856,772; 859,987
