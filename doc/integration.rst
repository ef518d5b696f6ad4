Integration notes
=================

``mci`` is delivered as a hard macro of 2908.8 x 1818.0 um. These notes give what the chip needs to place, power, clock and test it. The behaviour at the pins is in the interface note, the design behind it in the plan.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``mci.gds``
     - merged with the kit's cell and SRAM layouts
   * - Abstract
     - ``mci.lef``
     - pins, obstructions and the supply taps; pin order in ``doc/pins.rst``
   * - Timing
     - ``mci_slow_1p08V_125C.lib``, ``mci_typ_1p20V_25C.lib``, ``mci_fast_1p32V_m40C.lib``
     - one corner per session, from constraints without the port driving cell
   * - Netlist
     - ``mci.v``
     - scan-inserted, with fill and tie cells
   * - Parasitics
     - ``mci.spef``
     - extracted from the final layout
   * - Constraints
     - ``mci.sdc``
     - functional mode

Placement and routing
---------------------

Signals of the block use Metal1 to Metal5. TopMetal1 and TopMetal2 inside the outline carry only the block's grid, so the chip may cross the block on TopMetal2 only along its own supply straps. Row streams enter on the west edge at the heights of the two channels, the vector stream, strobes, ``clk`` and ``rst_n`` at the middle of the west edge, pixels leave on the east edge, and APB and test pins sit on the south edge. The block expects its neighbours on the west (frame-buffer read path, motion estimator, timing controller) and east (panel post-processing) sides.

Supply
------

Each rail enters at five TopMetal2 taps, three on the north edge at x = W/6, W/2 and 5W/6 and two on the south edge at x = W/4 and 3W/4, with each VDD tap beside its VSS tap. The chip's TopMetal2 straps must land on these taps, and they are the block's only supply pins. The specification's drop limit of 2% per rail at 1.25 times the virus power is shared between the levels, since their drops add. The block's own share, fed ideally at its taps, is listed in the README with the run that measured it, and the chip's grid must deliver the taps within the rest.

Clocks and resets
-----------------

``clk`` runs at 8.70 ns and ``pclk`` at 20 ns, asynchronous to each other. In the shift mode both run at 40 ns. The insertion delay of ``clk`` inside the block is about 1.7 to 2.0 ns at the slow corner (the own clock report), and the port budgets count from the mean arrival at the block's registers, so the chip balances its clock to that arrival.

Both resets must be asserted and released synchronously to their own clock in operation, within 2.0 ns of the ``clk`` edge for ``rst_n`` and 9.0 ns of the ``pclk`` edge for ``presetn``, and held low for at least two cycles. Only at power-up may they be asynchronous.

Timing controller and streams
-----------------------------

``tc_frame_start`` must lead the first ``tc_line_start`` of a frame by at least 1373 cycles for the preload to complete with full-rate streams, and line starts must be at least 1400 cycles apart. The output follows each line start by exactly 27 cycles. After a framing error a stream waits for the next frame start, so the source should restart its frame at ``tc_frame_start``.

Test
----

There are eight scan chains, seven in ``clk`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and one in ``pclk`` (``scan_in[7]`` to ``scan_out[7]``). ``scan_en`` selects shift and opens every clock gate, and ``test_mode`` bypasses the reset synchronizers. The chain lengths are in the flow's ``scan_chains.txt`` and are checked by the scan flush simulation.
