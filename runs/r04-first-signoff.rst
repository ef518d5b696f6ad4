First whole sign-off run
========================

The first whole ``signoff run signoff/mci.toml`` ran on the routed block of the flow as committed in 54d92ef, one build before that commit's final tie script (which was only rewritten for reading, and after which the layout and timing groups were run again and passed). It took 31 minutes, most of it DRC.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  bench        13 of 14 items passed
           fail run/test=presetn: BENCH FAIL, after: ERROR 51852000 ns: vec_ready low inside row 1 word 0 (edge 5960)
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   FAIL  gatesim      18 of 20 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mci: run once with --record, and commit it
   SIGNOFF FAIL mci (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast, ns
     - 0.586 / 2.224 / 2.903
   * - Hold slack, slow / typical / fast, ns
     - 0.255 / 0.153 / 0.088
   * - Clock skew / port skew, ns
     - 0.575 / 0.422
   * - Clock latency at the slow corner, ns
     - 1.667
   * - Utilization
     - 54.0%
   * - Power of the virus run over the whole run, mW
     - 75.0 (macros 24.3, sequential 33.7, clock 7.9)
   * - Static IR drop at that power
     - 0.21% (2.49 mV)
   * - DRC markers, router violations
     - 0, 0

Every failing item traces to the one failing bench run, ``+test=presetn``: coverage and mutants refuse to start while a run fails with no mutant, and gatesim repeats the failure on the synthesized and the final netlist from every start. The record check needs ``runs/signoff.csv``, which only a run with ``--record`` writes.

The power and drop above are averaged over the whole virus run, blanking included, which design review case R2-1 rejects for sign-off. The window figures that restrict them to one line's active pixels came next.
