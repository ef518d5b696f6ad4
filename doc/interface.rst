Interface of mci
================

This note gives everything that can be seen at the ports and registers of ``mci``. It is written so that a testbench and a reference model can be built from it alone. The pixel arithmetic behind the outputs is in the plan (section Pixel arithmetic), and the model in ``model/mci_model.py`` follows both.

Cycles are counted in rising edges of ``clk`` (core) or ``pclk`` (APB). "Sampled at edge E" means that the block's input register captures the pin at edge E. A transfer on a valid/ready stream happens at edge E when ``valid`` and ``ready`` are both high just before E.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (8.70 ns)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low. Asserted and released synchronously to ``clk`` in operation
   * - ``row0_valid``, ``row0_sof``, ``row0_sol``, ``row0_data[63:0]``
     - in
     - 1, 1, 1, 64
     - ``clk``
     - Previous-frame row stream
   * - ``row0_ready``
     - out
     - 1
     - ``clk``
     - Previous-frame row stream
   * - ``row1_valid``, ``row1_sof``, ``row1_sol``, ``row1_data[63:0]``
     - in
     - 1, 1, 1, 64
     - ``clk``
     - Next-frame row stream
   * - ``row1_ready``
     - out
     - 1
     - ``clk``
     - Next-frame row stream
   * - ``vec_valid``, ``vec_sof``, ``vec_sol``, ``vec_data[31:0]``
     - in
     - 1, 1, 1, 32
     - ``clk``
     - Vector stream from the motion estimator
   * - ``vec_ready``
     - out
     - 1
     - ``clk``
     - Vector stream
   * - ``tc_frame_start``, ``tc_line_start``
     - in
     - 1 each
     - ``clk``
     - One-cycle strobes from the timing controller
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - Output pixel valid
   * - ``pix_sof``, ``pix_sol``, ``pix_eol``
     - out
     - 1 each
     - ``clk``
     - First pixel of frame (x = 0 of line 0), first (x = 0) and last (x = 1365) pixel of a line. Low while ``pix_valid`` is low
   * - ``pix_data[15:0]``
     - out
     - 16
     - ``clk``
     - Y in bits 7:0, Cb (even x) or Cr (odd x) in bits 15:8. All zero while ``pix_valid`` is low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low. Asserted and released synchronously to ``pclk`` in operation
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - 
     - ``pclk``
     - APB slave inputs
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - 
     - ``pclk``
     - APB slave outputs, registered
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     -
     - Scan chains 0 to 6 in ``clk``, chain 7 in ``pclk``

Every output is driven by a register. Every input of the streams and the timing controller is registered next to its pin.

Frames, rows and words
----------------------

A frame is 1366 pixels wide and ``FRAME_LINES`` lines high (register, 768 after reset). A pixel is 16 bits: Y in bits 7:0 and chroma in bits 15:8, Cb at even x and Cr at odd x. A row is sent as 342 words of 64 bits. Word w holds pixels 4w to 4w+3, pixel 4w+i in bits 16i+15 to 16i. The last word holds pixels 1364 and 1365 in lanes 0 and 1. Lanes 2 and 3 of it are ignored.

The vector field has one vector per 8x8 block. Block row b covers lines 8b to 8b+7 and there are ``BLOCK_ROWS = (FRAME_LINES + 7) / 8`` of them (integer division). A block row is sent as 171 words of 32 bits, block column 0 first. Column 170 covers pixels 1360 to 1365.

.. list-table:: Vector word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``vx``
     - Horizontal motion, two's complement, quarter pixels (-1024 to 1023)
   * - 17:11
     - ``vy``
     - Vertical motion, two's complement, quarter pixels (-64 to 63)
   * - 31:18
     - ``error``
     - The estimator's block error, unsigned

A vector points from the previous frame to the next one: an object at (x, y) in the previous frame is at (x + vx/4, y + vy/4) in the next.

Streams
-------

Row 0 carries the previous frame and row 1 the next frame. Each stream sends its frame in order, row 0 first, and each row in word order. ``_sol`` is high on word 0 of every row (of every block row for vectors) and ``_sof`` is high on word 0 of row 0. The vector stream sends block rows in the same way.

The block pulls words with ``ready``. The source may hold ``valid`` low at any time. ``ready`` never depends on ``valid`` in the same cycle, and the block discards nothing that it has not said so below.

Receiver states
~~~~~~~~~~~~~~~

Each of the three streams has its own receiver with three states.

.. list-table::
   :header-rows: 1

   * - State
     - ``ready``
     - Behaviour
   * - Wait
     - low
     - After a core reset and after a framing error. Left only at an accepted ``tc_frame_start``
   * - Hunt
     - high
     - Entered at every accepted ``tc_frame_start``, from any state (a row in progress is abandoned). Words are discarded until one with ``_sof`` high arrives, which is taken as word 0 of row 0. A word transferred at edge F + 1 is already handled by the Hunt
   * - Receive
     - as below
     - Words are written in order. A word whose ``_sof`` is high, or whose ``_sol`` differs from (word index == 0), is a framing error: it is discarded, the row in progress and all later rows of this frame stay missing, the receiver goes to Wait, and the stream's error counter counts one

In Receive, ``ready`` is high while the receiver wants another word of the current frame. It drops in the cycle after the transfer of the last wanted word, so no extra word is taken. After row ``FRAME_LINES - 1`` (block row ``BLOCK_ROWS - 1``) the stream takes no word until the next accepted ``tc_frame_start``.

Preload and refill
~~~~~~~~~~~~~~~~~~

At a frame start the row streams preload rows 0 to 3 and the vector stream block rows 0 to 2. With ``valid`` held high from then on, ``ready`` is high from edge F + 1, where F is the edge that samples ``tc_frame_start``, and the transfers of the preload take place at edges F + 2 onwards without a gap (1368 row words and 513 vector words).

Row r (r >= 4) goes into the macro that held row r - 6, which line r - 4 is the last to use. It is written once line r - 4 has read its last word. Its first word can be transferred from edge T + 1380 on, where T samples the start of line r - 4, and not earlier. Block row b (b >= 3) goes into the macro that held block row b - 4, once line 8b - 17 has read its last word. Its first word can be transferred from edge T + 1380 on, where T samples the start of line 8b - 17, and not earlier. So at the panel's line period of about 2083 cycles each refill has 700 cycles of horizontal blanking for its 342 words.

Readable rows
~~~~~~~~~~~~~

Whether a row can be used is decided once per line, at its start. Let T be the edge that samples an accepted ``tc_line_start`` for line y.

* Row r of a frame is readable in line y when its last word (word 341) was transferred at an edge E <= T - 4 after the last accepted frame start, r lies within 0 to ``FRAME_LINES - 1``, and y - 2 <= r <= y + 3.
* Block row b is readable in line y when its last word (word 170) was transferred at an edge E <= T - 4 after the last accepted frame start, and b lies within 0 to ``BLOCK_ROWS - 1``.

A row that completes during a line becomes readable at the next line. Rows are never read unless they are readable, and nothing outside columns 0 to 1365 or rows 0 to ``FRAME_LINES - 1`` is ever read.

Timing controller strobes
-------------------------

``tc_frame_start`` and ``tc_line_start`` are one-cycle strobes.

* A frame start is accepted unless a line started less than 1400 cycles earlier (the line is still in progress). It loads any committed configuration, invalidates every row and block row, starts the preload, and sets the next line to 0.
* A line start is accepted when a frame has been started since the core reset, fewer than ``FRAME_LINES`` lines of that frame have started, and no line started less than 1400 cycles earlier. If both strobes are sampled in one cycle, the frame start is taken and the line start is ignored.
* Every ignored strobe counts one in ``SYNC_ERRORS.STROBE``.

The minimum line period is 1400 cycles. The minimum lead of ``tc_frame_start`` over the first ``tc_line_start`` is 1373 cycles, counted between the sampling edges: with all streams valid from the frame start on, row 3's last word is transferred at F + 1369, and it is then readable at a line start sampled at F + 1373 or later. A shorter lead is allowed. Rows that are not yet readable then fall back as described under Output.

Output
------

Each accepted line start produces exactly 1366 consecutive cycles of ``pix_valid``, pixel x = 0 first. The output register of pixel 0 is loaded at edge T + 27, where T is the edge that samples the line start. The latency of 27 cycles is the same on every line, whatever the vectors, the configuration and the state of the streams. The output never stalls.

Pixel values are given by the plan's pixel arithmetic with the rows and block rows that are readable in that line. In short:

* A frame's compensated pixel is unavailable when its footprint leaves the frame or the six-row window, touches a row that is not readable, or when the block's vector is missing (its block row not readable).
* If either frame's compensated pixel is unavailable, or the pattern detector fires, or ``CONFIDENCE.FORCE_BLEND`` is in effect, the output is the phase-weighted blend of the co-located pixels.
* If one frame's co-located row is not readable, the other frame's co-located pixel stands in for it. If neither is readable, both take the ``FILL`` value and the pixel counts in ``MISSING.COLOCATED``.

Forced blend
~~~~~~~~~~~~

Across a scene cut the estimator's vectors point at unrelated content, and where the picture is flat the match error stays small, so the confidence can keep a high weight on compensated pixels that are wrong. The timing controller's firmware detects the cut and sets ``CONFIDENCE.FORCE_BLEND`` for the frames that must not use motion compensation.

While the bit is 1 in the active configuration, every output pixel is the phase-weighted blend of the co-located pixels, with the substitution and ``FILL`` rules above. This is the same pixel that a vector reaching outside the row window gives at any time. Like the other fields, the bit takes effect at the first accepted frame start after the core has taken the commit, holds for whole frames, and returns to 0 with a core reset. Rows, block rows and footprint words are fetched as before, and the stream handshakes, the latency of 27 cycles, the output rate and the APB timing do not change.

The status counters keep their definitions while the bit is in effect:

* ``FALLBACK`` counts a pixel only if either compensated pixel was unavailable. A pixel that is blended only because of the bit does not count, so a forced frame adds the same count as the same frame without the bit.
* ``MISSING.COLOCATED`` counts the pixels that took ``FILL``, as without the bit.
* ``MISSING.LATE`` counts the pixels whose footprint words were still missing when the pixel was due, as without the bit. The fetch does not change, so this count does not either.

With the bit at 0 the block behaves as release 1.2, cycle for cycle.

Registers
---------

The registers sit in the ``pclk`` domain. Addresses are byte addresses of 32-bit registers. ``paddr[1:0]`` is ignored. Configuration registers are shadows: a write changes only the shadow, and ``CONTROL.COMMIT`` sends all of them to the core, which uses them from the next accepted frame start.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``CONTROL``
     - W
     - 0 ``COMMIT``
     - 0
     - Writing 1 sends the shadow registers to the core. Refused with ``pslverr`` while ``STATUS.BUSY`` is 1. Writing 0 has no effect and is never refused. Reads 0
   * - 0x004
     - ``PHASE``
     - RW
     - 6:0
     - 32
     - Temporal phase a = ``PHASE``/64 of the output frame, 0 (previous frame) to 64 (next frame). A value above 64 is refused with ``pslverr``
   * - 0x008
     - ``FRAME_LINES``
     - RW
     - 9:0
     - 768
     - Lines per frame, 8 to 768. Other values are refused with ``pslverr``
   * - 0x00C
     - ``CONFIDENCE``
     - RW
     - 2:0 ``ERROR_SHIFT``, 6:4 ``SPREAD_SHIFT``, 8 ``FORCE_BLEND``
     - 4, 4, 0
     - Scaling of match error and vector spread. ``FORCE_BLEND`` at 1 makes every output pixel the co-located blend (see Forced blend)
   * - 0x010
     - ``PATTERN``
     - RW
     - 0 ``ENABLE``, 5:4 ``RATIO``, 27:16 ``ACTIVITY``
     - 1, 2, 256
     - Repeated-pattern detector
   * - 0x014
     - ``FILL``
     - RW
     - 7:0 ``Y``, 15:8 ``C``
     - 0x10, 0x80
     - Pixel used where neither co-located row is readable
   * - 0x020
     - ``STATUS``
     - R
     - 0 ``BUSY``, 1 ``CONFIGURED``, 2 ``DROPPED``, 31:16 ``FRAME``
     - 0
     - ``BUSY``: a commit is in transfer, for 8 to 10 ``pclk`` cycles (up to 12 when a synchronizer settles late) with the core out of reset. The core has taken the commit by the time ``BUSY`` falls. ``CONFIGURED``: a commit has taken effect since the last core reset. ``DROPPED``: a core reset came after the last accepted commit had reached the core, so that commit may have been cleared and must be repeated. It is set at most four ``pclk`` cycles after the edge that samples ``rst_n`` low, and cleared by the next accepted ``COMMIT`` and by ``presetn``. ``FRAME``: accepted frame starts since the last core reset
   * - 0x024
     - ``COMMIT_FRAME``
     - R
     - 15:0
     - 0
     - ``STATUS.FRAME`` of the frame in which the last commit took effect
   * - 0x028
     - ``SYNC_ERRORS``
     - R
     - 7:0 ``ROW0``, 15:8 ``ROW1``, 23:16 ``VEC``, 31:24 ``STROBE``
     - 0
     - Framing errors of each stream and ignored strobes
   * - 0x02C
     - ``FALLBACK``
     - R
     - 15:0
     - 0
     - Output pixels for which either compensated pixel was unavailable
   * - 0x030
     - ``MISSING``
     - R
     - 15:0 ``COLOCATED``, 31:16 ``LATE``
     - 0
     - Output pixels with neither co-located row, and footprint words still missing when their pixel was due

Unused bits read 0 and writes to them are ignored. Counters wrap. Every field from 0x020 to 0x030 except ``BUSY`` is counted in the core and copied to the APB side continuously, so a read shows a value at most 40 ``pclk`` cycles old. A pixel is counted at most 20 cycles before its output register is loaded. An access to an address that is not listed, or a write to a read-only register, completes with ``pslverr`` and no effect (reads return 0).

APB timing
~~~~~~~~~~

The slave answers a setup phase with no wait state. At the edge that samples ``psel`` high with ``pready`` low, it decodes the address, performs a write, and loads ``prdata``, ``pslverr`` and ``pready`` (high). At the next edge, ``pready`` returns low. An access phase that the slave did not see as a setup phase (during the release of ``presetn``) is answered the same way, one cycle later. ``pready`` is low while ``presetn`` is asserted and during its release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requesters on one row macro in one cycle
     - Per macro and cycle, the co-located requester goes first, then the top footprint row, then the bottom row. A macro serves at most six words in the eight cycles of a block, so every word arrives in time and the order is not visible at the ports
   * - Refill against read
     - A refill never writes a macro whose row is still readable in the current line, so reads and writes never meet on one macro
   * - APB write during a commit
     - Shadow registers may be written at any time. ``COMMIT`` while ``BUSY`` is 1 is refused with ``pslverr``, and the commit in transfer goes on with the values it took
   * - Two commits before one frame start
     - The core acknowledges a commit at once and holds its values until the next accepted frame start. A later commit that completes before that frame start replaces the earlier one, and ``COMMIT_FRAME`` shows where it took effect
   * - ``tc_frame_start`` and ``tc_line_start`` in one cycle
     - The frame start is taken, the line start is ignored and counted
   * - Strobe inside a line
     - Ignored and counted
   * - Both resets together
     - Every register takes its reset value. The transfer register keeps its contents but is not used until the next commit

Resets
------

``rst_n`` and ``presetn`` are sampled by their own clock, so in operation both must be asserted and released synchronously to it (input delay at most 2.0 ns for ``rst_n`` and 9.0 ns for ``presetn``). The clock must run while a reset is held, and each reset must be held low for at least two cycles. At power-up a reset may be asserted before its clock starts, and is then held for at least two cycles of the running clock. A reset takes effect at the first edge E that samples the pin low: every ready, ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_eol`` and ``pix_data`` (or ``pready``, ``pslverr`` and ``prdata``) is low from E on, and the domain's logic is in reset right after E. A transfer at E itself is taken by logic that is not yet in reset. After the pin rises at edge R (the first edge that samples it high), the domain's logic works from edge R + 2 on, and a strobe, stream word or APB access presented before that is not taken. In test mode the pin drives the reset of every flop directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core returns to its reset state: active configuration at reset values, ``CONFIGURED`` 0, counters 0, every row and block row missing, receivers in Wait, no line in progress, every ready and ``pix_valid`` low. The APB registers keep their values, so software must commit again; ``STATUS.CONFIGURED`` shows when it has. A commit in transfer whose acknowledge the reset cuts short completes with its own values once the core is out of reset, since an acknowledge ends a transfer only when it is seen at two successive ``pclk`` edges, and ``BUSY`` reads 1 until it has. A commit whose transfer had ended when the reset came is cleared with the core's state if it had not yet taken effect, and ``STATUS.DROPPED`` then reads 1. ``DROPPED`` is also set when the reset came after the commit took effect, since the reset returns the active configuration to reset values, and when a short reset lets the core capture the same commit again. A repeated commit of the same values is harmless. ``COMMIT`` is accepted while the core is held in reset whenever ``BUSY`` reads 0, and the core captures it after the release. During the reset and for at most 40 ``pclk`` cycles after R, status reads can show values from before the reset
   * - ``presetn`` alone
     - The APB registers and the APB side of both transfers return to reset values, and ``pready`` is low. The core keeps running on its active configuration. A commit in transfer either takes effect with its own values, if the core had seen its request, or is dropped, and ``COMMIT_FRAME`` tells which. It never delivers a mix of old and new values, because the transfer register is cleared by no reset and cannot be written while the request or acknowledge is high. The core has seen the request when ``presetn`` is sampled low three or more ``pclk`` cycles after the edge that decodes the ``COMMIT`` write. ``BUSY`` reads 1 in the accesses decoded at edges R + 2 to R + 4 while the transfer settles. ``DROPPED`` reads 0, and a later core reset does not report a commit accepted before ``presetn``. Status fields other than ``BUSY`` and ``DROPPED`` read 0 until the first status copy, at most 40 ``pclk`` cycles after R
   * - Both
     - As both rows above. Status fields other than ``BUSY`` and ``DROPPED`` read 0 from the edge that samples ``presetn`` low until the first status copy after both releases, at most 40 ``pclk`` cycles after the later release

Changes
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
   * - 1.3
     - ``CONFIDENCE.FORCE_BLEND`` (bit 8) added, with the forced blend and the counters' behaviour under it. With the bit at 0 nothing seen at the ports changes. The ``rst_n`` row of the reset table now states that a commit taken at the edge that samples ``rst_n`` low can be dropped, which release 1.2 already did
   * - 1.4
     - The configuration transfer ends only on an acknowledge seen at two successive ``pclk`` edges, so a commit taken at the edge that samples ``rst_n`` low, or at one of the two edges after it, is no longer dropped but completes once the core is out of reset. ``STATUS.DROPPED`` (bit 2) reports a commit that a later core reset may have cleared. ``BUSY`` lasts three ``pclk`` cycles longer (8 to 10 cycles), two of them so that no ``COMMIT`` is accepted while a short core reset can still let the core capture the previous one again
