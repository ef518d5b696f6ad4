IR maps of the workload and the virus, first and current grid
=============================================================

``mci`` is fed only at ten TopMetal2 taps on the north and south edges of its 2908.8 x 1818.0 um die, five for each rail. This run measures the static drop of each rail at the typical corner (1.2 V, 25 C) with the activity that the bench itself produces, for the workload and for the power virus, on the current grid and on the first grid. The specification's limits are 1.6% per rail at the virus power, 2% at 1.25 times that power, and 1.2% at every clock buffer.

Activity and power
------------------

The activity comes from the two dumps of the power run on the final netlist (``make power-ratio-final``, ``build/power/final``). Each dump holds the design under test over the active pixels of one line (line 11 of the workload run, line 8 of the virus run, 1366 cycles each) and nothing else, so reading it whole takes the same window as the power report. The analysis reads it with the power report's scope, ``TOP/mci_power_tb/bench/dut``, reads the layout's extracted SPEF, and takes each cell's power from the layout tool's own power report. Every pin of the current layout gets its activity from the dump.

The layout tool puts the virus window at 73.8 mW and the workload window at 52.6 mW. OpenROAD's report on the same netlist, SPEF and dumps gave 81.3 and 59.4 mW in the power run. Almost all of the difference is internal power of the flops (29.1 against 36.6 mW in the virus window). Three flops compared pin by pin had the same activities in both tools and about 12% less internal power in the layout tool. The drop is linear in the cell currents, so scaling the table below by 81.3 / 73.8 = 1.10 gives a rough reading at OpenROAD's virus power. It is rough because the extra power sits in the flops alone.

Grids
-----

The current layout is the final layout of the flow as of commit 8a1d3e9, in ``build/flow``. Both layouts come from the same synthesized netlist and the same scan-swapped floorplan. The first grid is rebuilt from commit b11abb9's power grid script and the POWER GRID block of its settings, and then taken through the current flow's later stages (placement, clock tree, routing, ECO). It went through all of them with no router violation and positive setup and hold slack at both corners.

.. list-table::
   :header-rows: 1

   * - Part
     - First grid (b11abb9)
     - Current grid (54d92ef)
   * - TopMetal1 straps, upright
     - 4 um at 75.6 um, out to the die edge
     - 5 um at 37.8 um
   * - TopMetal2 straps, horizontal
     - 6 um at 100 um
     - 14 um at 100 um
   * - TopMetal2 straps over the two channels
     - 6 um at 25 um
     - 10 um at 50 um
   * - Taps
     - 20 um TopMetal2 pins on the TopMetal1 strap of their net nearest W/6, W/2 and 5W/6 (north) and W/4 and 3W/4 (south)
     - 30 um TopMetal2 pins at those places, each VDD tap beside its VSS tap
   * - Path from a tap into the block
     - the one TopMetal1 strap under the tap
     - a 30 um TopMetal2 trunk about 300 um long, joined to every horizontal strap of its net that it crosses

Hot spots and their fix
-----------------------

On the first grid the current of the whole block enters through one 4 um TopMetal1 strap under each tap and spreads through 6 um TopMetal2 straps. This raises the whole middle of the die. In the virus run half the VDD pins of the block see more than 6.4 mV. On top of that plateau sit spikes at the largest clock buffers, the ``sg13g2_buf_16`` cells of the tree's upper levels at the edges of the two channel columns. Their current runs along the Metal1 rails to TopMetal1 straps that can be 38 um away. At ``clkbuf_3_3__f_clk`` (1036, 561 um) the VDD drop reaches 17.7 mV, against a median of 8.4 mV among the pins 40 to 60 um around it. The leaf buffers beside it and ``clkbuf_7_17__f_clk`` (2088, 1382 um) come next. These figures are read from the pin voltages of the virus runs.

The current grid feeds the middle of the block through the trunks and the 14 um straps, which lowers the plateau to a median of 1.6 mV, and halves the Metal1 run to the nearest TopMetal1 strap, which lowers the spike at ``clkbuf_3_3__f_clk`` to 3.8 mV. The denser straps over the channels serve the clock buffers there.

Results
-------

Worst drop is the largest VDD drop or VSS rise at any cell pin, as a share of 1.2 V. The last two rows count the clock cells (buffers, inverters and clock gates, 2840 in both layouts) whose drop on one rail exceeds 1.2% at the power of the column.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid, workload
     - First grid, virus
     - Current grid, workload
     - Current grid, virus
   * - Power of the window, mW
     - 52.5
     - 73.4
     - 52.6
     - 73.8
   * - VDD worst drop, mV (%)
     - 15.45 (1.288)
     - 17.68 (1.473)
     - 3.34 (0.279)
     - 3.79 (0.316)
   * - VSS worst rise, mV (%)
     - 8.52 (0.710)
     - 10.22 (0.851)
     - 3.73 (0.311)
     - 4.08 (0.340)
   * - Worse rail at 1.25 times the power, %
     - 1.609
     - 1.842
     - 0.388
     - 0.425
   * - Worst clock cell, VDD / VSS, %
     - 1.288 / 0.710
     - 1.473 / 0.851
     - 0.279 / 0.311
     - 0.316 / 0.340
   * - Clock cells over 1.2%
     - 1
     - 1
     - 0
     - 0
   * - Pins without activity from the dump
     - 81
     - 81
     - 0
     - 0

The current grid meets every limit with a margin of more than three times. The first grid meets the rail limits at the measured virus power, 1.473% against 1.6% and 1.842% against 2%, but fails the clock buffer limit at ``clkbuf_3_3__f_clk`` in both workloads. Scaled to OpenROAD's virus power its VDD drop would be about 1.62%, over the rail limit. The worst point of both grids is the same buffer, and the worst cell of every run is a clock buffer.

Maps
----

The maps in ``runs/ir/`` are generated by ``make ir-maps``, which copies them from ``build/irmaps``. Each is named after the grid (``before`` for the first grid, ``after`` for the current one), the workload and the rail, for example ``before-virus-VDD.png``. Each shows the worst pin drop in every 4 um square of the die, on a colour scale from no drop to 19.2 mV (1.6%) at the top of the bar, with the taps in white. The memories show dark because the analysis gives one voltage per macro supply pin.

.. image:: ir/before-virus-VDD.png
   :width: 480

.. image:: ir/after-virus-VDD.png
   :width: 480

Cross-check in OpenROAD
-----------------------

OpenROAD repeated both virus runs from the DEFs with its own power and its own grid solver. On the current grid its drops are a third to a half lower than the layout tool's, although its power is higher. On the first grid its VDD drop is a fifth lower and its VSS rise a third higher. Neither tool was checked against a third reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid, virus
     - Current grid, virus
   * - Power of the window, mW
     - 80.9
     - 81.3
   * - VDD worst drop, mV (%)
     - 13.78 (1.148)
     - 2.04 (0.170)
   * - VSS worst rise, mV (%)
     - 13.39 (1.116)
     - 2.73 (0.227)
   * - Clock cells over 1.2%
     - 0
     - 0

Assumed activity
----------------

The grid was changed on an analysis at an assumed activity of 0.5 on every net. Repeated on the clock-tree databases of the two layouts here, that activity gives 230.0 mW, about three times the measured virus power. The first grid then reads 2.962% on VDD and 2.071% on VSS with all 2840 clock cells over 1.2%, and the current grid 0.663% and 0.646% with none over.

Commands
--------

.. code-block:: sh

   make power-ratio-final      # the dumps in build/power/final, run before this record
   make ir-maps                # first grid layout, the four runs, the maps in runs/ir, build/irmaps/summary.tsv
   make ir-maps-open           # the OpenROAD cross-check of both virus runs, build/irmaps/open
   make test-ir-maps           # cases of scripts/ir_workloads.sh, each fault ending with status 2
   make clock-buffer-drop IR_DB=build/flow/clock_tree.odb IR_OUT=build/irmaps/assumed/after
   make ir IR_DB=build/irmaps/before/flow/clock_tree.odb IR_OUT=build/irmaps/assumed/before
   python3 scripts/clock_buffer_drop.py --ir build/irmaps/assumed/before

``make ir`` stops on the first grid because its drop is over the limit, so the clock cells of that run are counted by the script directly. Each run of ``scripts/ir_workloads.sh`` writes ``summary.tsv`` (power, worst drop, the map and the clock cell figures per rail), ``clock_cells_drop.tsv`` (both rails at every clock cell) and ``annotation.txt`` (the pins without activity) beside its maps. It fails on a missing input, a failed analysis, an unparsable figure or a dump that names no pin. On the current layout it also fails if any pin lacks activity from the dump.

Not checked
-----------

* The first-grid layout differs from the current one in more than the grid. Its taps sit on the nearest TopMetal1 strap, up to 57 um from the current taps. Its timing repairs differ too. 41 of its cells are not in the current layout and 237 of the current layout's are not in it, mostly hold buffers, and 461 others sit elsewhere or have another size. The 81 pins of those 41 cells have no activity in the dump and take one that the layout tool assumes.
* The difference between the two tools' flop power and between their grid solvers was not traced further.
* Only static drop at the typical corner was analysed. Dynamic drop, electromigration and the other corners were not.
* The supply inside the memories is not seen, only the voltage at each macro supply pin.
* The chip grid above the taps is not modelled. Every tap is an ideal source.
* The first-grid layout was not run through DRC, LVS or sign-off, and the workload runs were not repeated in OpenROAD.
