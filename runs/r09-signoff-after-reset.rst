Sign-off after the reset change
===============================

``signoff run signoff/mci.toml --record`` on commit 16cebbb, with the sampled resets and the pin-cleared port registers of :doc:`r08-reset-timing`, gave SIGNOFF PASS again: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge. It took 34 minutes, DRC again the longest. The check lines and notes are in ``runs/excerpts/r09-signoff.txt``, and ``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (d4bfd40)
     - r09 (16cebbb)
   * - Setup slack, slow / typical / fast, ns
     - 0.696 / 2.224 / 2.903
     - 0.340 / 2.415 / 2.995
   * - Hold slack, slow / typical / fast, ns
     - 0.255 / 0.153 / 0.085
     - 0.255 / 0.157 / 0.090
   * - Shift mode, setup slow / hold fast, ns
     - 18.75 / 0.085
     - 19.31 / 0.090
   * - Clock skew / port skew (sign-off's), ns
     - 0.232 / 0.103
     - 0.290 / 0.143
   * - Virus power over line 8's active pixels, mW
     - 81.1
     - 81.8
   * - Static IR drop at that power
     - 0.227% (2.72 mV)
     - 0.223% (2.68 mV)
   * - Logic cells, utilization
     - 26,117, 54.0%
     - 26,114, 54.1%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The global router left 186 gcell edges over their adjusted capacity (56 in r06), all with free tracks, and the detailed router finished with no violation. The worst setup path is an SRAM read into its read register: ``u_fetch_next.u_row4`` ``A_DOUT[10]`` reaches its pin at 8.62 ns and a ``sg13g2_buf_2`` then drives 184 fF to the register, which is clocked through the read-register gate 0.48 ns after the macro, leaving 0.34 ns.

The project's own checks on this layout:

.. code-block:: text

   clk    all         7028    1.529        -    1.797    0.268  pass (skew limit 0.600 ns)
   pclk   all          266    0.845        -    0.904    0.059  pass (skew limit 0.600 ns)
   clock cells 2782, worst VDD drop 0.173%, worst VSS rise 0.223%, both together 0.396%: pass
   from rst_n         worst setup slack    2.962 ns;  from presetn 7.706 ns;  to outputs 0.227 ns: pass
   SCAN PASS: 128 bits through each of 8 chains, lengths 1001 1002 1002 1001 1002 1002 1002 266
   RESET-X PASS: no unknown output in 2921 cycles after reset
   check_floorplan: all checks passed
   virus_ratio 1.364 (workload 60.1 mW, virus 82.0 mW, final netlist with its SPEF)

Left unchecked as before: density in DRC, the inside of the macros in DRC and LVS, 80-odd compare points of the RTL check that rest on random cycles, glitch power, and the crossings of the shift mode. Mutants 7 and 107 survive within the bars.
