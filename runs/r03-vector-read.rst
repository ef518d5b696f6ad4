Vector read one cycle earlier
=============================

After the change of commit a53522e (vector column c sampled at T + 1 + 8c, block vector registered, a local phase copy in each position unit) synthesis gave a worst path of -0.34 ns, TNS -0.94 ns, on the phase register's fan-out into both multipliers. The local copy of the phase then removed that path. The synthesis tool's figures before layout move by several tenths of a nanosecond with small edits, since high-fan-out configuration bits are buffered only in layout, so placed timing is the figure that decides.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1d16a7d)
     - After (a53522e)
   * - Worst slack, ns
     - -1.35
     - -0.34
   * - TNS, ns
     - -14.16
     - -0.94
   * - Logic cells
     - 22,346
     - 22,661
   * - Flops
     - 7,082
     - 7,126
