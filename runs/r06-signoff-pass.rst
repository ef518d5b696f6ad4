First passing sign-off run
==========================

``signoff run signoff/mci.toml --record`` on commit d4bfd40 gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv``). It took 37 minutes, 23 of them in DRC. The layout is the flow's final layout of that commit, built with ``make`` from the frozen RTL (533fcd1). The check lines and notes of the run are in ``runs/excerpts/r06-signoff.txt``.

Against run :doc:`r04-first-signoff`, three things had changed: the bench no longer lost a clock edge under Verilator (the cause of the failing ``+test=presetn``), power and drop were taken over one line's active pixels of the virus run, and the co-located queue's read index was guarded, which moved the layout slightly.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - Setup slack, slow corner, ns
     - 0.586
     - 0.696
   * - Hold slack, fast corner, ns
     - 0.088
     - 0.085
   * - Clock skew / port skew (sign-off's), ns
     - 0.575 / 0.422
     - 0.232 / 0.103
   * - Virus power, mW
     - 75.0 over the whole run
     - 81.1 over line 8's active pixels
   * - Static IR drop at that power
     - 0.21%
     - 0.227% (2.72 mV)
   * - Utilization
     - 54.0%
     - 54.0%
   * - Coverage, lines / branches
     - not run
     - 99.8% / 99.7%
   * - Mutants caught, all / control
     - not run
     - 29 of 30 / 19 of 20

The project's own checks on the same layout:

.. code-block:: text

   clock  sinks      count   min_ns  mean_ns   max_ns spread_ns
   clk    register    7012    1.669    1.837    1.971    0.302
   clk    macro         16    1.640    1.760    1.838    0.198
   clk    all         7028    1.640        -    1.971    0.331  pass (skew limit 0.600 ns)
   pclk   all          266    0.854        -    0.943    0.090  pass (skew limit 0.600 ns)

   clock cells 2840, power scaled by 1, limit 1.2% per rail
   worst VDD drop 0.168%, worst VSS rise 0.217%, worst of both together 0.385%

   SCAN PASS: 128 bits through each of 8 chains, lengths 1001 1002 1002 1001 1002 1002 1002 266
   RESET-X PASS: no unknown output in 2921 cycles after reset
   check_floorplan: all checks passed on build/flow/detail_place.def

The clock-cell drop reads sign-off's own pin voltages of this run, so it is at the virus window's power. The skew is the spread of late arrivals at the slow corner over every register and macro clock pin, which is wider than sign-off's own figure because that one leaves the macros out.

Left unchecked or weak in this run, as its notes say: DRC did not check density, the macros are black boxes in DRC and LVS, 80 of 25,915 compare points of the RTL check rest on 20,000 random cycles rather than a proof, equivalence compares functional mode only, glitch power is left out, and the shift mode's crossings were not searched. Mutants 7 (an extra read of vector macro 2 that no output uses) and 107 (the late-word flag stuck at 0; no input makes a word late) survive within the bars.
