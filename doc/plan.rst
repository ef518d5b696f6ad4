Downdrafter-MCI plan
====================

``mci`` is the motion-compensated frame interpolator of a 1366x768 frame-rate converter. For every output line it fetches the previous and the next input frame along the block vectors of a motion estimator, interpolates both at a programmed temporal phase, judges how far the result can be trusted, and cross-fades it with a plain blend of the two co-located pixels. It produces one 8-bit 4:2:2 pixel per cycle at 115 MHz, against the panel's 75.4 MHz pixel rate, with a fixed latency of 27 cycles from the line-start strobe.

The block is hardened on its own in IHP SG13G2, with 12 row macros of 512x64, 4 vector macros of 256x32 and about 31,000 standard cells. The ports, registers and all behaviour seen from outside are in the interface note. This plan gives the arithmetic, the structure, the timing budgets, the floorplan and the power plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Line control
     - ``mci_line_ctrl``
     - accepts strobes, counts lines, keeps each macro's row and readable state, starts preload and refill
   * - Stream receiver (x3)
     - ``mci_stream_rx``
     - framing of one stream (Wait, Hunt, Receive), write address and row completion
   * - Row fetcher (x2)
     - ``mci_row_fetch``
     - six row macros of one frame, write path, read registers, word buffers of the three requesters
   * - Read scheduler (x2)
     - ``mci_row_sched``
     - per macro and cycle, picks one word from the registered requests
   * - Vector store
     - ``mci_vec_store``
     - four vector macros, fill, the 3x3 vector window, the vector of each block and its spread
   * - Position
     - ``mci_position``
     - phase scaling, footprint offsets, word requests and availability of both frames
   * - Bilinear (x2)
     - ``mci_bilinear``
     - aligns the four footprint pixels of each row and interpolates Y and same-type chroma
   * - Match
     - ``mci_match``
     - luma difference of the two compensated frames over five pixels
   * - Pattern detector
     - ``mci_pattern``
     - ``PERIOD_COUNT`` candidate periods on co-located luma ahead of the output
   * - Confidence
     - ``mci_confidence``
     - weighs match and block error against the vector spread, forced to 0 by the detector or by ``FORCE_BLEND``
   * - Blend
     - ``mci_blend``
     - co-located blend and the final cross-fade, output register
   * - Registers
     - ``mci_apb_regs``
     - APB slave, shadow configuration, status copy
   * - Configuration transfer
     - ``mci_cfg_cdc``
     - four-phase handshake ``pclk`` to ``clk`` for the configuration, and ``clk`` to ``pclk`` for status
   * - Wrappers
     - ``mci_sram_row``, ``mci_sram_vec``, ``mci_clock_gate``, ``mci_sync``, ``mci_reset_sync``
     - macros with their read registers, the kit's clock gate, two-flop synchronizer, reset synchronizer with test bypass

Pixel arithmetic
----------------

All shifts of signed values are arithmetic (they round toward minus infinity). ``H`` is ``FRAME_LINES``, ``P`` is ``PHASE`` (0 to 64), and frame 0 is the previous frame, frame 1 the next. ``Y_f(c, r)`` and ``C_f(c, r)`` are the luma and chroma bytes of pixel (c, r) in frame f.

Vectors
~~~~~~~

Output pixel (x, y) belongs to block (x >> 3, y >> 3) and uses that block's vector (vx, vy) and error. The vector is missing if its block row is not readable in line y. The displacement in each frame, in quarter pixels, is

.. code-block:: text

   sx = (P * vx + 32) >> 6          sy = (P * vy + 32) >> 6
   dx0 = -sx                        dy0 = -sy
   dx1 = vx - sx                    dy1 = vy - sy

so the two positions always lie exactly one vector apart. In frame f the position is ``X = 4x + dx_f`` and ``Y = 4y + dy_f``, with integer parts ``xi = X >> 2``, ``yi = Y >> 2`` and fractions ``fx = X & 3``, ``fy = Y & 3``. Since 4x and 4y are multiples of 4, ``xi = x + (dx_f >> 2)`` and ``fx = dx_f & 3`` hold for the whole block.

Footprint and availability
~~~~~~~~~~~~~~~~~~~~~~~~~~

The footprint of pixel (x, y) in frame f is columns ``xi - 1`` to ``xi + 2`` of rows ``yi`` and ``yi + 1``. The compensated pixel of frame f is available when all of these hold:

* the vector is not missing,
* ``xi - 1 >= 0`` and ``xi + 2 <= 1365``,
* ``yi >= 0`` and ``yi + 1 <= H - 1``,
* ``yi >= y - 2`` and ``yi + 1 <= y + 3`` (the six-row window),
* rows ``yi`` and ``yi + 1`` of frame f are readable in line y.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Luma uses the two columns around the position:

.. code-block:: text

   Ymc_f = ( (4-fx)(4-fy) Y(xi,yi)   + fx(4-fy) Y(xi+1,yi)
           + (4-fx) fy    Y(xi,yi+1) + fx fy    Y(xi+1,yi+1) + 8 ) >> 4

Chroma uses samples of the type that the output pixel carries, which lie two columns apart. With t = x & 1, the left sample column c0 and the fraction gx in eighths are

.. code-block:: text

   if (xi & 1) == t:  c0 = xi,     gx = fx
   else:              c0 = xi - 1, gx = fx + 4

   Cmc_f = ( (8-gx)(4-fy) C(c0,yi)   + gx(4-fy) C(c0+2,yi)
           + (8-gx) fy    C(c0,yi+1) + gx fy    C(c0+2,yi+1) + 16 ) >> 5

Both frames are then mixed at the phase:

.. code-block:: text

   Ymc = ((64-P) Ymc_0 + P Ymc_1 + 32) >> 6        Cmc likewise

Co-located pixels and blend
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The co-located pixels are ``Ycol_f = Y_f(x, y)`` and ``Ccol_f = C_f(x, y)``. If row y of one frame is not readable, that frame takes the other frame's co-located pixel. If neither is readable, both take ``FILL.Y`` and ``FILL.C``. The blend is

.. code-block:: text

   Yb = ((64-P) Ycol_0 + P Ycol_1 + 32) >> 6        Cb likewise

Match error
~~~~~~~~~~~

For each column u of line y,

.. code-block:: text

   m(u) = 0                          if u < 0 or u > 1365
        = 255                        else if either compensated pixel of u is unavailable
        = |Ymc_0(u) - Ymc_1(u)|      otherwise

where each u uses its own block's vector. The match error of pixel x is ``M = m(x-2) + m(x-1) + m(x) + m(x+1) + m(x+2)`` (0 to 1275).

Vector spread
~~~~~~~~~~~~~

For the eight neighbours (bx + i, by + j) of block (bx, by), a neighbour counts when 0 <= bx + i <= 170, 0 <= by + j <= ``BLOCK_ROWS`` - 1 and its block row is readable in line y. Its distance is ``|vx_n - vx| + |vy_n - vy|``, and a neighbour that does not count has distance 0. The spread S of the block is the largest distance (0 to 2174).

Repeated-pattern detector
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector works on ``L(u) = Ycol_0(u)`` of line y, after the substitution above. For each period p from 1 to ``PERIOD_COUNT`` + 1 the term and window sum are

.. code-block:: text

   t_p(u) = |L(u) - L(u-p)|   if 0 <= u - p and u <= 1365, else 0
   D_p(x) = t_p(x-7) + t_p(x-6) + ... + t_p(x+8)          (16 terms)

Period 1 measures the activity ``A = D_1``. The candidate periods are 2 to ``PERIOD_COUNT`` + 1. The detector fires at pixel x when

.. code-block:: text

   PATTERN.ENABLE == 1  and  A >= PATTERN.ACTIVITY
   and  (D_p << PATTERN.RATIO) < A  for at least one candidate p

A flat area has no activity and a ramp has D_p = p D_1, so neither fires. Stripes of period p have a small D_p against a large D_1.

Confidence and output
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   cost = M + (error >> 4)
   c1   = 16 - min(16, cost >> CONFIDENCE.ERROR_SHIFT)
   c    = max(0, c1 - min(16, S >> CONFIDENCE.SPREAD_SHIFT))
   c    = 0   if the detector fires, or either compensated pixel is unavailable,
              or CONFIDENCE.FORCE_BLEND is 1

   Yout = (c Ymc + (16-c) Yb + 8) >> 4                 Cout likewise

``pix_data`` is ``{Cout, Yout}``. ``FALLBACK`` counts the output pixels with an unavailable compensated pixel, ``MISSING.COLOCATED`` those that took ``FILL``. Neither looks at ``FORCE_BLEND``, so a forced pixel counts in ``FALLBACK`` only if a compensated pixel was unavailable.

Row fetch and scheduling
------------------------

Row r of a frame lives in macro r mod 6 of that frame, and block row b in vector macro b mod 4. Line control keeps, for each macro, the row it holds and whether that row is readable in the current line.

Requesters
~~~~~~~~~~

Each frame has three requesters: the top footprint row (row ``yi``), the bottom footprint row (``yi + 1``) and the co-located row (row y). The top and bottom rows are always different macros. The co-located row can share a macro with one of them.

Since ``xi = x + (dx_f >> 2)``, a block's footprint is columns ``8k + ox - 1`` to ``8k + ox + 9``, with ``ox = dx_f >> 2``. That is 11 pixels, in words ``(8k + ox - 1) >> 2`` to ``(8k + ox + 9) >> 2``: four words when ox mod 4 is 0 or 3, three otherwise. Words outside 0 to 341 are not read. The co-located requester reads the two words of each block once.

Cycle model
~~~~~~~~~~~

Let T be the edge that samples the line start. The line is fetched in slots of eight cycles.

.. list-table::
   :header-rows: 1

   * - Macro sample edges
     - Reads
   * - T + 2 to T + 5
     - co-located words 0 to 3 (blocks 0 and 1), one a cycle
   * - T + 7 + 8k to T + 14 + 8k, k = 0 to 170
     - slot k: the footprint words of block k (top and bottom rows) and co-located words 2k + 4 and 2k + 5 (block k + 2)

In every slot each requester's request (macro, first word, count) is loaded into registers at edge T + 6 + 8k. In each cycle of the slot, each macro serves the first requester in the order co-located, top, bottom that still has a word left, and that word's address, enable and clock enable go straight to the macro pins. The worst case is a macro shared by the co-located row and a footprint row that needs four words: 4 + 2 = 6 words in the 8 cycles, so every slot ends with two cycles spare. The power virus holds every requester at this worst case.

A word sampled by the macro at edge E is in the read register at the macro at E + 1 and in its requester's buffer at E + 2. Each footprint requester has two buffers of four words, one filling for block k while the bilinear unit uses the other for block k - 1. They swap at the block boundary. The co-located words pass through a small queue. A word that is still missing when its pixel is due (which the model above rules out) makes the pixel's compensated value unavailable and counts in ``MISSING.LATE``.

Reads of the last line slot end at T + 1374, so refill of the freed macro starts by T + 1380, and the line period of 1400 cycles leaves the next line its full window.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge (from T)
     - Stage
   * - T
     - ``tc_line_start`` sampled at its pin
   * - T + 1
     - line accepted and readable flags frozen for the line; the three window vector macros sample column 0, enabled straight from the accept decision
   * - T + 2 to T + 3
     - vector column 0 in the macros' read registers, then the block vector selected and registered; co-located word 0 sampled at T + 2
   * - T + 4 to T + 6
     - phase scaling (multiply), footprint offsets and availability, slot 0 requests
   * - T + 7 to T + 14
     - slot 0 reads
   * - T + 15 to T + 16
     - read register, word buffer (block 0 complete)
   * - T + 17 to T + 20
     - bilinear alignment, horizontal and vertical interpolation, phase mix
   * - T + 21 to T + 23
     - match sum (needs m(x + 2))
   * - T + 24 to T + 26
     - confidence, cross-fade
   * - T + 27
     - output register, pixel 0

The co-located path runs ahead of this: pixel u of the co-located row leaves its queue about 13 cycles before the output stage of pixel u - 8 needs the detector's decision, and waits in a delay line for the blend. The table is the budget each unit is built to. The binding figure is the total of 27, which the testbench measures on every line.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 8.70 ns
     - the datapath and all 16 macros
   * - ``pclk``
     - 20.0 ns
     - APB registers and their side of the transfers

The two clocks are asynchronous. Each reset pin is sampled by its own clock through ``mci_reset_sync``, which puts the domain into reset right after the first edge that samples the pin low and releases it after the second edge that samples it high. The port registers (ready, pixel and APB response) are cleared by the pin itself at that first edge, so they change only at clock edges and the pin's path to them is an ordinary timed one. Configuration crosses from ``pclk`` to ``clk`` through a four-phase request and acknowledge, with a transfer register that no reset clears and that APB cannot write while the request or acknowledge is high. The core acknowledges at once, keeps the values as pending, and makes them active at the next accepted frame start. The APB side ends a transfer only on an acknowledge that it sees at two successive ``pclk`` edges, because a core reset at the capture edge or at one of the two edges after it cuts the acknowledge to less than a ``pclk`` period, and the core then captures the request again after its reset. A flop that the core reset clears is synchronized to ``pclk``, so the APB side sees each core reset. A reset that it sees after a transfer has ended sets ``STATUS.DROPPED``, because the commit may have been cleared before its frame start. A reset that comes as a transfer ends can release the core while it still sees the request high, and the core then captures the same commit again. ``BUSY`` therefore stays high for two cycles after each transfer, which puts the next write of the transfer register at least 80 ns after the cut acknowledge, against about 50 ns for that capture. Status crosses back through a second handshake that runs continuously and carries a snapshot of the core's counters. Each side of each handshake is reset by its own reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Held
   * - ``func``
     - ``constraints/mci_func.sdc``
     - ``clk`` 8.70 ns, ``pclk`` 20 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``constraints/mci_shift.sdc``
     - both at 40 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` and ``presetn`` 1

Forced blend
~~~~~~~~~~~~

``CONFIDENCE.FORCE_BLEND`` travels with the rest of the configuration. It is bit 54, the top bit of the configuration word, so that no other field moves. We add one flop to each stage of the path and one term to the confidence unit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Loaded
   * - APB shadow
     - ``mci_apb_regs``
     - at an accepted write to ``CONFIDENCE``, from ``pwdata[8]``
   * - Transfer register
     - ``mci_cfg_cdc``
     - at the accepted ``COMMIT``
   * - Core capture
     - ``mci_cfg_cdc``
     - when the synchronized request is first seen
   * - Pending configuration
     - ``mci_line_ctrl``
     - one cycle after the capture
   * - Active configuration
     - ``mci_line_ctrl``
     - at the next accepted frame start, reset to 0 by ``rst_n``

In ``mci_confidence`` the active bit is ORed with the pattern detector's fire and the unavailable flag into the force of the confidence register to 0. The bit changes only at an accepted frame start, which comes at least 1400 cycles after the last line start, while the last pixel of a line leaves at T + 1392. No line is in flight when it changes, so it needs no timing exception and acts on whole frames. The blend unit and its counters are untouched.

Every flop is a scan flop with asynchronous reset. Clock gates are ``mci_clock_gate`` around the kit's gate with ``scan_en`` on its test input. ``test_mode`` bypasses the reset synchronizers. There are eight chains, seven balanced chains in ``clk`` and one in ``pclk``. No chain crosses clocks or ends on the first stage of a synchronizer.

Clock trees
~~~~~~~~~~~

Each clock port drives a short stub into one ``sg13g2_buf_16`` placed and fixed beside its pin, and the tree is grown from that buffer's output. The chip's tree then sees one small, known load at each clock pin, and the timing views carry no long wire inside their clock arcs. Leaf clusters hold at most 8 sinks within 60 um, the fanout limit of the cell Liberty. Tree cells stand at most 600 um apart, because the tree builder aims its slew only at the register pins and longer upper nets broke the 0.30 ns clock slew limit. Skew is held to 0.15 ns in the builder, with the macro clock pins balanced against their read registers.

Reset tree
~~~~~~~~~~

The core reset leaves ``mci_reset_sync`` and the test-mode multiplexer and reaches about 7,000 clear pins through a buffer tree that the flow's design-rule repair builds. The timer leaves the flops' clear arcs out by default, and sign-off's timing does too, so the paths that a reset assertion starts through a clear pin to the outputs, the clock gates' enables and the macro pins are timed only where the project asks for it. From the clock tree on, the flow's repairs time them (``flow/reset_paths.tcl``), with the flops' data pins left out because a flop is held clear during a reset or holds data that the logic does not use until new data replaces it. Setup repair then works on the tree where these paths are late, and hold repair keeps their setup slack. Hold repair under the shift constraints cannot see them, so functional setup and hold repair run once more after it. ``make reset-timing`` checks the outputs on the final layout (design review R2-4).

Timing budgets
~~~~~~~~~~~~~~

The 512x64 read access is 6.42 ns at the slow corner, 6.74 ns with the 5% derate. With 0.26 ns of uncertainty and the scan flop's 0.33 ns setup that leaves about 1.3 ns of the 8.70 ns period, so every read register sits at its macro's output pins and each macro clock pin is balanced with its read registers. The tree's own spread already uses about half of the 0.6 ns skew budget, so no deliberate skew is used. Hold into the macros is 0.9 to 1.1 ns at the slow corner and about 0.4 ns at the fast one, and is paid with delay cells on each address, data and enable pin.

The scheduler path runs from the request registers at the middle of a channel, through the row compare and per-macro arbitration, to the pins of a macro up to 1.2 mm away, in one cycle. Nothing but buffers sits between the arbitration result and the macro pins.

Port budgets count from the mean clock arrival at the registers: the row streams 4.35 ns in and out, the vector stream and strobes 3.5 ns, the pixels 3.9 ns out, APB 9 ns in and out. APB inputs feed the address decode directly, which has 11 ns.

Design rules
~~~~~~~~~~~~

The cell Liberty allows 2.5 ns of slew, the top of its tables and 29% of the ``clk`` period, which is far too loose for a block whose read paths keep about 1 ns of slack. Both modes' constraints therefore set tighter limits, and sign-off holds the design to them.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Basis
   * - Data slew
     - 0.55 ns
     - The SRAM timing tables end at an input slew of 0.595 ns at the slow corner (0.476 ns typical, 0.38 ns fast), and a slew past the last index is extrapolated. 0.55 ns leaves about 8% for the difference between the flow's extraction and sign-off's, and is 6.3% of the ``clk`` period. The cell tables are sampled at 0.64 and 1.26 ns around it.
   * - Clock slew
     - 0.30 ns
     - About 3.5% of the ``clk`` period at the slow corner. It keeps sign-off's 150 ps at the clock pins at the typical corner within reach.
   * - Fanout
     - 8
     - The cell Liberty's default, which sign-off applies to clock nets too.

The limits apply to the whole design, the ``pclk`` domain included, although its period would allow more, because one value keeps the repair simple and the domain is small. The flow repairs to them after placement, after the tree, at global route and in the ECO, the last with a 20% margin on extracted wires. Nothing in OpenSTA's constraints can set a slew limit on a macro pin alone, so the SRAM inputs are held by the design-wide value, and ``make slew-report`` reports the worst slew at each macro pin class against its table.

Floorplan
---------

The die is a rectangle of exactly 1.6:1 with the core fitted inside it. The core area is the standard-cell area after the scan swap plus 1.999 mm2 of macros, divided by 0.52. With the planned 0.66 mm2 of cells this is 5.1 mm2, about 2860 x 1790 um. The outline is recomputed from the first synthesis and frozen with the RTL.

The RTL was frozen at commit 533fcd1 and changed once since, at commit 16cebbb, for the reset timing of design review case R2-4. For its netlist the floorplan script gives a die of 2908.8 x 1818.0 um (5.288 mm2, exactly 1.6:1) and a core of 2888.64 x 1791.72 um (5.176 mm2) at 52.0% starting utilization, and the sign-off configuration holds the die to these figures. Later RTL changes need a reason from a report, a review or a failing test.

* Each frame's six row macros form two rows of three facing each other across a horizontal channel, the previous frame in the north half and the next frame in the south half. Outer rows sit on the core edge and inner rows face them, so the signal pins of every macro open into its frame's channel.
* Each channel holds the read registers along the macros' pin edges, the write-data bus from the west and, at its middle, that frame's scheduler, word buffers and bilinear unit. The channel starts about 200 um tall and is set from the congestion map.
* The center band, between the backs of the inner rows, holds the vector store (two facing pairs of vector macros at its west end, near ``vec_*``), position, match, pattern detector, confidence and blend, flowing west to east to the ``pix_*`` pins. The APB registers and the transfers sit at its south side.
* Macro columns sit flush with the west and east core edges. The two inner gaps of about 250 um carry the vertical traffic, the clock trunks and the APB and test wires.
* ``row0_*`` pins are at the height of the north channel, ``row1_*`` at the south channel, ``vec_*``, ``tc_*``, ``clk`` and ``rst_n`` at the center band, all on the west edge. ``pix_*`` are on the east edge, APB and test pins on the south edge. From release 1.4 the floorplan places each pin where release 1.3 has it, from a table generated from that layout (``flow/pins.tcl``), because the pin placer's choice within a band changes with the netlist and chip integration keeps the pins of the first release.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 followpins, Metal5 stripes over the macros to their Metal4 supply pins, TopMetal1 straps and TopMetal2 for power only. Supply enters at five TopMetal2 taps per rail: three on the north edge (x = W/6, W/2, 5W/6) and two on the south edge (x = W/4, 3W/4), each VDD tap beside its VSS tap. These are the block's only supply pins. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um (the kit's TM2.bR, SG13G2 Layout Rules, section 5.25): each channel's extra straps lie midway between the core straps, and the two trunks of a tap pair lie 6 um apart.

The limit is 2% (24 mV) per rail at 1.25 times the power-virus power, so 1.6% at the virus's own power, and 1.2% at clock buffers. Each channel holds over 1,100 flops and about 140 leaf clock buffers that cannot leave it, so the channel grid is sized for the clock-buffer limit from the first grid.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a functional fix after tape-out can be made in the metal layers alone. They come in clusters, each a small set of the gates that most fixes need, two flops of the design's own type and the tie cells that hold their inputs.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``
     - 1 each
   * - ``sg13g2_sdfrbp_1``
     - 2
   * - ``sg13g2_tielo``
     - 6

There are 30 clusters, so 390 spare gates and flops and 180 ties. That is 1.5% of the 26,114 logic cells of sign-off's count of the synthesized netlist (run r13), inside the usual 1 to 2%. The flops are about a sixth of the spares, against a quarter of the logic, because most fixes change a condition rather than add state.

.. list-table:: Clusters by region
   :header-rows: 1

   * - Region
     - Clusters
     - Placed at
   * - ``uniform``
     - 15
     - a grid of 5 columns and 3 rows over the core
   * - ``channel``
     - 8
     - 4 along each frame's channel, at a quarter and three quarters of its height in turn
   * - ``scheduler``
     - 4
     - the two densest 100 um bins of each ``u_sched``
   * - ``line_control``
     - 3
     - the three densest 100 um bins of ``u_line_ctrl``

The grid's rows fall in the two channels and the center band, so 18 of the 30 clusters serve the channels. Each cluster takes the least crowded free place within 60 um of its point (30 um for the unit clusters), clear of the macro halos.

Every spare input is tied low by a tie cell of its own cluster, at most six pins to a tie, and every output is left open. A spare flop has its own tie for all of ``CLK``, ``RESET_B``, ``SCE``, ``SCD`` and ``D``: the clock never toggles, the reset holds Q at 0 so the flop has a known state from power-up, and with the scan enable low no shift reaches it. Spare flops are not clocked and not on any scan chain.

The spares are added after scan stitching and before detailed placement, because their places follow the placed units. The first legalization of detailed placement puts them on sites, and they are then fixed. The combinational spares, the ties and the tie nets are dont_touch, which keeps them from buffer removal, resizing and the tie repairs. The spare flops are not dont_touch, because a dont_touch flop stops the tree builder, and nothing in the flow removes or moves them.

Each spare is named ``spare_<region>_<cluster>_<type>_<n>`` (``spare_channel_3_nor2_1``), with ties ``spare_<region>_<cluster>_tielo_<n>`` on nets ``spare_<region>_<cluster>_tie_<n>``. The flow's checks of unclocked and unstitched flops pass over spare flops by this prefix alone, and ``make spares`` lists every spare of the final layout and fails unless each one of the count above is fixed, tied and open.

Use in release 1.3
^^^^^^^^^^^^^^^^^^

The ``FORCE_BLEND`` change uses 17 spares of three clusters, connected in the metal and via layers alone by ``eco/force_blend.eco``. The change needs five flops, two in ``pclk`` and three in ``clk``, each in a cluster beside a leaf of its register group's gated clock, and gates for the shadow's hold, the read-back of bit 8 and the OR into the confidence. The buffers drive the long wires between clusters and delay the shift inputs of two flops for hold, and the inverters hold the unreset flops' ``RESET_B`` high from a tie-low net.

.. list-table:: Spares used by release 1.3
   :header-rows: 1

   * - Cluster
     - Clock domain
     - Flops
     - Gates
   * - ``spare_channel_1``
     - ``pclk``
     - APB shadow, transfer register
     - 2 ``nand2``, 1 ``o21ai``, 1 ``nor2``, 1 ``mux2``, 1 ``inv``, 1 ``buf``
   * - ``spare_uniform_1``
     - ``clk``
     - core capture, pending
     - 1 ``mux2``, 1 ``inv``, 1 ``buf``
   * - ``spare_scheduler_3``
     - ``clk``
     - active bit
     - 1 ``mux2``, 1 ``buf``

The core's scan chains stand in columns across the die and must stay within one flop of each other, so the capture and pending flops join chain 0 from the west column's cluster and the active bit joins chain 3, and the ``pclk`` flops join chain 7. After the change 373 spares remain: 30 ``a21oi``, 30 ``a22oi``, 27 ``buf``, 58 ``inv``, 27 ``mux2``, 58 ``nand2``, 59 ``nor2``, 29 ``o21ai`` and 55 flops, with every ``line_control`` cluster untouched. ``make eco-spares`` and the floorplan check take the used spares from the patch file and hold the others as above.

Sizing
------

``PERIOD_COUNT`` sets the detector's candidate periods: 8 planned, 6 to 12 accepted. It is set after the first synthesis to the value whose logic-cell count (buffers, inverters and ties aside) comes nearest 31,000. Throughput does not depend on it.

.. list-table:: Synthesis counts at the slow corner, RTL of commit a53522e
   :header-rows: 1

   * - ``PERIOD_COUNT``
     - Logic cells
     - Buffers and inverters
     - Flops
   * - 6
     - 22,165
     - 3,401
     -
   * - 8
     - 22,661
     - 3,539
     - 7,126
   * - 10
     - 23,296
     - 3,641
     -
   * - 12
     - 23,882
     - 3,667
     - 7,278

Each candidate period costs about 300 cells, so the whole accepted range stays below the estimate, and ``PERIOD_COUNT`` is 12. The estimate of 31,000 assumed more logic in the channels than the block-wise fetch needs. The core area follows from these figures, not from the estimate.

The specification's ``cells`` limit of 62,000 is the planned ceiling, not the estimate. It is set at twice the 31,000 on purpose, because synthesis settings alone move the count by about half, and sign-off's size check allows 1.5 times the ceiling. The estimate only sizes the first floorplan. The design's count stays well under both (27,616 cells in sign-off's count of the synthesized netlist, run r09).

Speed grade: 130 MHz
--------------------

A second grade of the block runs ``clk`` at 7.69 ns for products that need more than 115 Mpixel/s (the Downdrafter-MCI architecture, section Speed grade: 130 MHz). It is the same RTL, bench, floorplan and flow. Only the functional constraints and two layout settings differ, and the chip places it where it places the 115 MHz grade: the same die, pins, macros and their orientations, supply grid, clock roots, spare cells and eight scan chains of the same lengths (``make compare-grades``). Every port delay stays in ns, since the wires and neighbours outside the pins do not get faster with the grade, so the block takes the whole 1.01 ns that the grade removes. ``pclk``, the APB budgets, scan shift and every other limit are those of the 115 MHz grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz grade
     - 130 MHz grade
   * - Build
     - ``make all``, into ``build/flow``
     - ``make all GRADE=130``, into ``build/flow130``
   * - Sign-off configuration and limits
     - ``signoff/mci.toml``, ``signoff/mci.limits.toml``
     - ``signoff/mci_130.toml``, ``signoff/mci_130.limits.toml``
   * - Functional constraints
     - ``constraints/mci_func.sdc``
     - ``constraints/mci_func_130.sdc``: ``clk`` at 7.69 ns, scan port budgets of 3.076 ns (40% of the period), the ``pclk`` to ``clk`` bound at 7.69 ns
   * - Design description (bench clock)
     - ``design.json`` (8.70 ns)
     - ``design_130.json`` (7.70 ns)
   * - Layout settings
     - ``flow/settings.tcl``
     - the same, then ``flow/grade_130.tcl``

The bench places every clock edge on a 50 ps grid so that no ``pclk`` edge meets a ``clk`` edge, so it runs ``clk`` at 7.70 ns, within sign-off's 1% of the constraints' 7.69 ns. Power figures from the bench's runs are therefore 0.13% under those at 7.69 ns. ``scripts/check_grade_files.py`` fails on any difference between the two grades' constraints, design descriptions and sign-off configurations other than those in the table.

The grade's own settings follow from its first layout, which took the 115 MHz grade's flow with only the constraints changed:

* The row-stream inputs, the block's worst paths at 8.70 ns, missed at sign-off by 0.033 ns (``row1_sol`` into the row 1 receiver's state register). The receiver sits at the middle macro column, whose macros it writes, about 1150 um from its pins, and the flow's extraction read that wire about 70 ps faster than sign-off's. The repairs after the clock tree keep a setup margin of 0.15 ns, which has them buffer the wire for sign-off's figure. The receivers were not moved and the RTL did not change.
* The SRAM read path then bound. The tree builder had given the eight buffers that drive the macros' clock pins, two pins each, the cells ``sg13g2_buf_2`` to ``buf_4``, with up to 0.19 ns of slew at the pins. They take ``sg13g2_buf_16`` right after the tree is built, which lowers the slew and the arrival at the macro clock pins, and the macro's access time with them. The read registers are not clocked later than their macro.
* The reset assertion through the clear pins into the row-fetch clock gates and macro inputs is repaired by the flow against the grade's clock from the clock tree on (``flow/reset_paths.tcl``), as for the 115 MHz grade, and ``make reset-timing GRADE=130`` holds it.

The block carries no metal fill, so ``make fill-timing`` measures what the kit's metal fill takes from the grade's setup slack at the slow corner and hold slack at the fast corner, and fails unless sign-off's slack covers the largest loss of any endpoint. It draws the fill squares as grounded metal, which loads a wire more than floating fill does, so the loss it gives is an upper bound.

Power, and the current into each supply tap, rise with the clock, by about 14% (run r21). The block's own drop stays far inside its limit, but the chip's grid above the taps carries the higher current, so the grade's hand-off figures (``doc/handoff_130.rst``) give its own tap currents and insertion delays.

Verification
------------

The reference model ``model/mci_model.py`` computes every output pixel, the latency and the status counters from the stimulus and the rules above. The testbench drives the ports, checks every pixel against its own copy of the rules and against cases that the model writes into ``tests/cases/``, and prints the figures that the specification's goals name. For ``FORCE_BLEND`` the testbench adds two runs. ``force_blend`` covers the reset value and read-back of bit 8, a forced frame followed by an unforced one, a write and a commit inside a frame, a commit refused while ``BUSY`` is 1, a forced frame with vectors out of the window and rows that take ``FILL``, and frame starts during the transfer. ``force_reset`` covers a core reset while the bit is in effect and ``presetn`` at each edge of a transfer that carries it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
   * - 1.3
     - ``CONFIDENCE.FORCE_BLEND`` added as a change in the metal layers on the base layers of release 1.2. The RTL, testbench and model changes are kept as patches beside the frozen design, which still builds release 1.2
