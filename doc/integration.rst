Integration notes
=================

``mci`` is delivered as a hard macro of 2908.8 x 1818.0 um. These notes give what the chip needs to place, power, clock and test it. The behaviour at the pins is in the interface note, the design behind it in the plan.

Release 1.5 is release 1.4 with its TopMetal2 grid drawn again to the kit's rule TM2.bR (section Supply), laid out by the same flow. It keeps the outline, the pins and their order, the supply tap centers and the macro places of releases 1.2 to 1.4 (``make check-floorplan`` and the views' pin check, run record "r23: release 1.5, TopMetal2 grid"), so a chip floorplanned with any of them takes release 1.5 in the same place. Release 1.4 was laid out anew on new base layers with those of releases 1.2 and 1.3 (run record "r18: release 1.4, second layout"). ``CONFIDENCE.FORCE_BLEND``, which release 1.3 added as a metal-only change, is now in the RTL, and ``STATUS`` has a new bit:

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Field
     - Access
     - Reset
     - Use
   * - ``CONFIDENCE`` (0x00C)
     - 8
     - ``FORCE_BLEND``
     - RW
     - 0
     - a shadow like the register's other fields, in effect from the accepted frame start after ``CONTROL.COMMIT``; while it is in effect every output pixel is the phase-weighted blend of the co-located pixels (interface note, section Forced blend)
   * - ``STATUS`` (0x020)
     - 2
     - ``DROPPED``
     - R
     - 0
     - a core reset came after the last accepted commit had reached the core, so the commit must be repeated (interface note, sections Registers and Resets)

``BUSY`` now lasts 8 to 10 ``pclk`` cycles per commit, against 5 to 7 before, and a commit taken at the edge that samples ``rst_n`` low is no longer dropped. Firmware that writes ``CONFIDENCE`` with bit 8 set under release 1.2 must clear it, since release 1.2 ignored the bit.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
     - Checked, and how
   * - Layout
     - ``mci.gds``
     - the final DEF, merged with the kit's cell and SRAM layouts
     - a copy of the GDS that sign-off's DRC and LVS passed (macros as black boxes); the read-back finds the top
       cell inside the die with every cell drawn
   * - Abstract
     - ``mci.lef``
     - the final layout: pins, obstructions and the supply taps; pin order in ``doc/pins.rst``
     - every port bit of the RTL a pin of the right direction, each on the edge, layer and place of the final DEF,
       the supply taps of the DEF, obstructions on every routing layer, and ``doc/pins.rst`` equal to the DEF's order
   * - Timing
     - ``mci_slow_1p08V_125C.lib``, ``mci_typ_1p20V_25C.lib``, ``mci_fast_1p32V_m40C.lib``
     - one session for each corner, which reads that corner's Liberty and parasitics alone, with the functional
       constraints less the port driving cell
     - ports and widths against the RTL, arcs to the clock of each port's delays, clock-to-output and latency rising
       from fast to slow; every port arc within 30 ps of flat timing at its corner and within 100 ps of sign-off's
       port timing (``make compare-views``)
   * - Netlist
     - ``mci.v``
     - the final netlist, scan-inserted, with fill and tie cells
     - the ports of the RTL; read by OpenSTA with each corner's SPEF, every driven net annotated. Sign-off's rtl
       check compared the final netlist with the RTL in functional mode, 86 of 25,915 compare points on random
       cycles rather than by proof
   * - Parasitics
     - ``mci_slow_1p08V_125C.spef``, ``mci_typ_1p20V_25C.spef``, ``mci_fast_1p32V_m40C.spef``
     - one extraction of the final layout, with each corner's capacitance factor in its header
     - the same nets in all three, factors 0.88, 1 and 1.12; not compared net by net with sign-off's own extraction
   * - Constraints
     - ``mci.sdc``, ``mci_shift.sdc``
     - the functional and the shift mode, each written from a session of its own with the slow and fast corners
     - two clocks and a delay on every other port, no sourced file; each mode read by OpenSTA at each corner alone
       with ``check_setup`` clean

The checks are ``make check-views`` and ``make compare-views``, both part of ``make views``. On the release 1.5 layout the read-back passed 19 of 19, every arc lay within 30 ps of flat timing (worst 5.9 ps, a hold arc at the slow corner) and within 100 ps of sign-off, and the comparison's test passed 12 of 12, in both grades (run record "r23: release 1.5, TopMetal2 grid"). On the release 1.4 layout the read-back passed 19 of 19, every arc lay within 30 ps of flat timing (worst 5.9 ps, a hold arc at the slow corner) and within 100 ps of sign-off, and the comparison's test passed 12 of 12 (run record "r19: release 1.4, views and checks closed"). On the release 1.3 layout the read-back passed 19 of 19, every arc lay within 30 ps of flat timing and within 100 ps of sign-off, and the comparison's test passed 12 of 12 once its case of a sign-off run on another layout cleared the hashes of both DEFs that an ECO's run reads (run record "Release 1.3", and below). Release 1.2 gave the same results (run record "Release 1.2").

Corner parasitics
~~~~~~~~~~~~~~~~~

The views step extracts the final layout once, with the platform's extraction rules (the same file as the kit's OpenRCX rules) and the via resistances of the technology LEF: 22 ohm for a contact, 20 ohm for a cut of Via1 to Via4, 4.0 for TopVia1 and 2.2 for TopVia2. The layout stages source the platform's RC script, which leaves a tenth of these values in the database, so every extraction of the flow puts the LEF's values back first.

Each corner's file is that extraction with the capacitance unit of its header set to the corner's factor, as sign-off sets its corners: 1.12 at the slow corner (maximum RC), 1 at the typical corner and 0.88 at the fast corner (minimum RC). Resistance is not scaled. OpenSTA and the layout tool apply the header's factor to every capacitance, coupling included, so the chip reads each file with its own corner (``read_spef -corner``) and needs nothing more.

Derates
~~~~~~~

The functional constraints derate cells and nets by 5% early and late. The timing views carry these derates in their setup, hold, pulse-width and period checks, but their clock-to-output and clock tree arcs are nominal. The chip's own cell derate on the ``mci`` instance must therefore cover those arcs, and the comparison with sign-off below takes them on that basis.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views back. The netlist, the abstract, every timing view and the constraints must have the ports of the RTL with the right direction and width, and the abstract must have the pins and supply taps of the final DEF. Every port that is read must have setup and hold arcs, or clock-to-output arcs, to the clock of its own delays, and clock-to-output and clock latency must rise from the fast view to the slow one. The three SPEF files must hold the same nets, with capacitance factors rising from fast to slow and 1 at the typical corner. OpenSTA then reads the netlist, each corner's SPEF and each mode's constraints at that corner alone, and must find every driven net annotated and ``check_setup`` clean.

``make compare-views`` holds the port arcs of each timing view to a flat timing of the same netlist, Liberty and corner parasitics in OpenSTA, with the functional constraints as sign-off reads them. A clock-to-output arc, times the derate, is compared with the arrival at the port less the clock's arrival at its first cell behind the clock port, and a setup or hold arc with the worst check from the port within the port's own clock, measured from that same point. Every arc must lie within 30 ps of the flat timing, and every port with a path must have an arc. The outside driver's delay, which the functional constraints add at each port, is counted on neither side.

The views' sessions time the inputs of each gate one at a time, as sign-off's timer and the flat timing do. The layout tool would otherwise time two inputs that carry one signal as switching together, and on release 1.4's layout that made the slow view ask 40 ps more hold at ``pwrite`` than either (run record "r18: release 1.4, second layout"). The setting is the layout tool's own and stands in ``tools/hooks/``.

The same run holds the arcs to sign-off's port timing from its last full run. The flat timing is moved to sign-off's reference registers, and sign-off's arrival or constraint at a port then follows from the difference of the two slacks. Sign-off, the flow, the ECO and the views all read the kit's cell and SRAM Liberty, so the remaining difference is the extraction: sign-off extracts the layout with its own engine, and the views and the flat timing use the layout tool's extraction. Each arc must lie within 100 ps of sign-off's figure. The bound is about 3% of the tightest port budget (3.5 ns), which the chip's setup analysis absorbs. The part that makes a view optimistic for the chip's hold, a clock-to-output that reads later than sign-off's, is covered by the hold margin below. The comparison also fails when sign-off's run read another layout, when its SPEF headers give other units than the views' files, or when a report or one of its sections is missing.

On the release 1.5 layout every view reads clock-to-output later than sign-off, by up to 18.6 ps early and 24.8 ps late at the fast corner and up to 76.9 ps late at the slow corner (run record "r23: release 1.5, TopMetal2 grid"; 20.4, 26.9 and 73.6 ps in release 1.4, 78.5 ps at the slow corner in release 1.3 and 76.9 ps in release 1.2). With the same Liberty on both sides, the flat timing alone already differs from sign-off by up to 70 ps at the slow corner, so the extraction accounts for most of it. The chip should keep 25 ps of hold margin at paths from the block's outputs at the fast corner, above the 18.6 ps by which the fast view's early clock-to-output reads late (20.4 ps in release 1.4).

The arcs of both clocks lie within 10 ps of flat timing at every corner. Each clock port drives only a short stub into its root buffer at the pin, so the views carry no long wire inside their clock arcs.

Placement and routing
---------------------

Signals of the block use Metal1 to Metal5. TopMetal1 and TopMetal2 inside the outline carry only the block's grid, so the chip may cross the block on TopMetal2 only along its own supply straps. Row streams enter on the west edge at the heights of the two channels, the vector stream, strobes, ``clk`` and ``rst_n`` at the middle of the west edge, pixels leave on the east edge, and APB and test pins sit on the south edge. The block expects its neighbours on the west (frame-buffer read path, motion estimator, timing controller) and east (panel post-processing) sides.

The block carries no metal fill. Its final GDS has these global densities against the kit's limits (``make density-report`` on release 1.5, run record "r23: release 1.5, TopMetal2 grid"; release 1.4's differed only in TopMetal2, 32.6%, run record "r20: transfer tests widened"):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's limits
   * - Activ, GatPoly, Metal1
     - 37.2%, 26.1%, 39.5%
     - 35 to 55%, 15% at least, 35 to 60%
   * - Metal2, Metal3, Metal4, Metal5
     - 17.0%, 20.7%, 20.9%, 12.9%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 25.7%, 34.6%
     - 25 to 70%

The chip's fill step must bring Metal2 to Metal5 over the block to the kit's global and 800 um window minimums, which the block misses without fill. The block's timing was signed off without fill, so the fill's coupling is covered only by the block's margins (setup +1.061 ns and hold +0.089 ns at sign-off, run record "r23: release 1.5, TopMetal2 grid"). ``make fill-timing`` draws the kit's metal fill over the block as grounded metal, an upper bound on its coupling, and times the layout with the layout stages' extraction: any endpoint loses at most 0.092 ns of setup and 0.021 ns of hold, so +0.968 and +0.068 ns remain (the same run). The chip's extraction with fill must still be timed again at the top.

Supply
------

Each rail enters at five TopMetal2 taps, three on the north edge at x = W/6, W/2 and 5W/6 and two on the south edge at x = W/4 and 3W/4, with each VDD tap beside its VSS tap. The chip's TopMetal2 straps must land on these taps, and they are the block's only supply pins. Each tap is 28 x 8 um, and the two taps of a pair lie 6 um apart. The kit's TM2.bR (SG13G2 Layout Rules, section 5.25) asks for 5.0 um beside a TopMetal2 line wider than 5.0 um wherever two lines run side by side for more than 50.0 um, so the chip's straps that land on a pair must keep 5.0 um between them too; a strap as wide as its tap and on its center keeps the 6 um. Release 1.4's taps had the same centers but were 30 um wide and 4 um apart, which broke that rule. The specification's drop limit of 2% per rail at 1.25 times the virus power is shared between the levels, since their drops add. The block's own share, fed ideally at its taps, and the current into each tap under the virus and the workload are generated from the run that made the layout (the hand-off figures, sections Supply taps and Drop). The chip's grid must deliver the taps within the rest of the limit, and its electromigration check takes the tap currents from there.

Whether the block carries decap cells is read from the final layout into the same note (section Decoupling). The layout of release 1.2 (run r15) carries decap cells in every gap of four sites or more.

Clocks and resets
-----------------

``clk`` runs at 8.70 ns and ``pclk`` at 20 ns, asynchronous to each other. In the shift mode both run at 40 ns. Each clock pin drives a short stub into one ``sg13g2_buf_16`` beside it, the root of the block's tree, so the chip's tree sees about 0.02 pF at each clock pin at every corner (``make clock-ports``, run r15). The port budgets count from the mean clock arrival at the block's registers, so the chip balances each clock to that arrival. The insertion delay of each clock at each corner, with that mean, is generated from the run that made the layout, on sign-off's extraction (the hand-off figures, section Clock insertion delay).

Both resets must be asserted and released synchronously to their own clock in operation, within the input delays of their port budgets, and held low for at least two cycles. Only at power-up may they be asynchronous. In a two-state simulation the reset synchronizers start at random, so each clock must run for two cycles with its reset high before the power-up reset, or flops on gated clocks can keep random values. The budgets of every port, with the block's slack on them at the slow and the fast corner, are in the hand-off figures, section Port budgets.

Timing controller and streams
-----------------------------

``tc_frame_start`` must lead the first ``tc_line_start`` of a frame by at least 1373 cycles for the preload to complete with full-rate streams, and line starts must be at least 1400 cycles apart. The output follows each line start by exactly 27 cycles. After a framing error a stream waits for the next frame start, so the source should restart its frame at ``tc_frame_start``.

Test
----

There are eight scan chains, seven in ``clk`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and one in ``pclk`` (``scan_in[7]`` to ``scan_out[7]``). ``scan_en`` selects shift and opens every clock gate, and ``test_mode`` bypasses the reset synchronizers. The chain lengths are in the flow's ``scan_chains.txt`` and are checked by the scan flush simulation.

130 MHz grade
-------------

The 130 MHz grade runs ``clk`` at 7.69 ns and is a drop-in for the 115 MHz grade in the chip's floorplan: the same die, pins and pin order, macro places, supply taps, clock roots and eight scan chains (``make compare-grades``, run records "r21: the 130 MHz grade" and, on release 1.5, "r23: release 1.5, TopMetal2 grid"). Its port budgets are the 115 MHz grade's in ns, so the chip's paths to and from the block keep the time they had, and the block took the whole 1.01 ns that the grade removes. ``pclk``, the APB budgets, scan shift and both resets are unchanged.

What the chip takes from the grade's own run, not from the 115 MHz grade's:

* The hand-off figures, ``doc/handoff_130.rst``: clock insertion delays, port budgets with the block's slack on them, and the current into each supply tap. Power rises with the clock by about 14% (93.4 mW under the virus, against 81.9 mW), and the tap currents with it, to 77.8 mA into each rail and 19.1 mA at the worst tap under the virus on release 1.5 (run record "r23: release 1.5, TopMetal2 grid"; 18.9 mA on release 1.4). The chip checks its grid's drop and the taps' current density with the grade's figures. The bench runs ``clk`` at 7.70 ns, so the grade's power figures are 0.13% under those at 7.69 ns.
* The views, built with ``make views GRADE=130`` into ``build/flow130/views/``, with the same names as the 115 MHz grade's.
* The fill margin. The grade's setup slack is +0.156 ns at sign-off and its hold slack +0.088 ns. With the kit's metal fill over the block, drawn as grounded metal, which loads a wire more than the floating fill of the chip's fill step, the layout stages' extraction loses at most 0.063 ns of setup and 0.016 ns of hold on any endpoint (``make fill-timing GRADE=130``, run r23). The chip's extraction with fill must still be timed at the top.
