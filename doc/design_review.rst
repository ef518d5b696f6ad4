Design review
=============

The plan was read against the requirements in independent passes, each working concrete cases through it and keeping only faults that it could show with a failing case. The plan and the interface note were corrected for every finding below before the RTL was written. A second set of cases (R2-1 to R2-4) came from a later reading of the plan, and the fetch change (R3-1) made while writing the specification got the same treatment.

The covering runs are the testbench runs named by their plusargs (``+test=NAME``) and the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A two-word window per row cannot follow a vector change at a block boundary. At phase 32, block k with v = (-2, 0) and block k + 1 with v = (-52, 0), pixel 8k + 8 needs two new words of the same macro one cycle after pixel 8k + 7. A slow pan with vy = 0 needs three words of one row at once.
     - serious
     - Words are buffered per requester, and each block's footprint is fetched in the slot before it is used (R3-1). A word missing when due makes the pixel fall back and counts in ``MISSING.LATE``.
     - ``+test=motion`` (per-block jumps and slow pans, pixel by pixel, ``MISSING.LATE`` stays 0) and ``+test=virus``
   * - DR-2
     - The streams carried no framing. ``rst_n`` alone during the refill of row 10 at word 200 leaves every later row taken at an offset.
     - serious
     - ``_sof`` and ``_sol`` mark the first word of a frame and of a row. After a reset a receiver waits for the next frame start and hunts for ``_sof``. A framing error ends that stream's frame (R2-2).
     - ``+test=reset`` (reset in mid-refill), ``+test=framing`` (dropped word)
   * - DR-3
     - Frame start had no stated lead, so with the frame start in the same cycle as line 0 the co-located row 0 is read before it is loaded.
     - serious
     - The minimum lead is 1373 cycles with full-rate streams. Readability is decided at each line start by the E <= T - 4 rule. A missing co-located row takes the other frame's pixel, and with both missing the ``FILL`` value, counted in ``MISSING.COLOCATED``.
     - ``+test=lead`` (at the minimum lead, one cycle under it, and a stalled row stream)
   * - DR-4
     - ``presetn`` alone during a configuration transfer lets the core sample shadow values that are being reset, possibly a mix of bits.
     - serious
     - At a commit the shadow values go into a transfer register that no reset clears and that APB cannot write while the request or acknowledge is high. A commit in transfer takes effect whole or not at all, and ``COMMIT_FRAME`` tells which.
     - ``+test=presetn`` (``presetn`` in each cycle of a transfer, from a random start state)
   * - DR-5
     - The co-located look-ahead reads unwritten words beyond column 1365, so detector sums and the last pixels of a line are unknown.
     - serious
     - The detector masks every term outside columns 0 to 1365, in the RTL and the model, and no word outside 0 to 341 is read.
     - four-state simulation after reset, ``+test=edges``
   * - DR-6
     - 0.4 ns of deliberate macro clock skew plus about 0.3 ns of tree spread exceeds the 0.6 ns skew budget.
     - serious
     - No deliberate skew. Each macro clock pin is balanced with its read registers, and hold into the macros is paid with delay cells.
     - routed timing of the read paths and the skew script, which includes macro clock pins
   * - DR-7
     - The clock-buffer IR limit (1.2% at virus power) binds in the channels, where over 140 leaf buffers cannot move out.
     - serious
     - The channel grid is sized for 1.2% from the first grid, and the drop is checked at every clock-buffer instance.
     - IR maps at both workloads and the clock-buffer drop script
   * - DR-8
     - The plan said both that every port is registered at its pin and that ``prdata`` is loaded at the end of the setup phase.
     - minor
     - APB inputs feed the decode directly (11 ns). ``prdata``, ``pready`` and ``pslverr`` are registered. ``pready`` is low during the APB reset.
     - ``+test=apb`` (back-to-back accesses), ``+test=presetn`` (an access in the first cycle after ``presetn``)
   * - DR-9
     - Hold into the macros was given as 0.85 ns. The slow Liberty gives 0.92 to 1.11 ns at 0.19 ns clock slew, and the fast corner about 0.4 ns.
     - minor
     - Figure corrected. Delay cells are budgeted at the roots of the shared write buses and on each address and enable pin.
     - hold slack at the fast and slow corners on the macro inputs
   * - DR-10
     - 2,924 macro inputs are tied. One tie cell per pin is 9% of the cell estimate.
     - minor
     - Tie cells are shared up to the fanout limit, and the sizing count leaves buffers and ties aside.
     - the cell count table in the plan
   * - DR-11
     - A core at 1.6:1 with a uniform margin gives a die of 1.593:1.
     - minor
     - The die is exactly 1.6:1, with the core fitted inside.
     - the floorplan target script
   * - DR-12
     - At most six macros read in a cycle, and the SRAMs add only about 8 mW from workload to virus, so the 1.3 ratio was unproven.
     - minor
     - The virus holds every requester at the highest fetch rate and swings the logic hard. Both powers come from the same netlist and parasitics, first on the placed netlist. Both runs print SRAM reads per 1000 cycles.
     - the virus-ratio script on the placed and the final netlist
   * - DR-13
     - Latency counted 27 of the 30 allowed cycles with no table in the plan.
     - minor
     - The plan keeps a stage-by-stage latency table.
     - ``FIGURE first_pixel_cycles`` in every run
   * - DR-14
     - After ``rst_n`` alone the core runs on reset values while the APB registers read back the committed ones.
     - minor
     - ``STATUS.CONFIGURED`` reads 0 until a commit takes effect after the core reset, and software commits again.
     - ``+test=reset`` (register reads after the reset)
   * - R2-1
     - Virus power averaged over whole lines includes the blanking, about 0.83 of the active power, so a map that meets 1.6% means about 1.93% during active video.
     - serious
     - The virus run prints the start and end of one line's active pixels, and power and IR drop are taken over that window only. The workload is measured over the same kind of window for the 1.3 ratio.
     - ``+test=virus`` window figures, the power and IR runs
   * - R2-2
     - Resynchronizing on the next marked word stores rows one row off after a lost ``_sol`` word, and can consume the next frame's ``_sof`` word.
     - serious
     - A framing error ends the stream's frame: the row in progress and all later rows are missing, and the receiver keeps ``ready`` low until the next frame start, so no ``_sof`` word is taken before it.
     - ``+test=framing``
   * - R2-3
     - A second commit during a transfer had no defined outcome and could be lost silently.
     - serious
     - ``COMMIT`` while ``BUSY`` is refused with ``pslverr``. The core acknowledges at once and holds the values until the next frame start, so a later commit before that frame start replaces the earlier one.
     - ``+test=apb`` (commit while busy, two commits before one frame start)
   * - R2-4
     - Asynchronous assertion of ``rst_n`` changes ready and valid outputs inside the setup window of neighbours that keep running.
     - serious
     - In operation both resets are asserted and released synchronously to their own clock, with an input delay. The reset synchronizers sample the pin, and the port registers are cleared by the pin at the first edge that samples it low, so outputs change only at clock edges. The first layout with asynchronous assertion missed the output budgets by up to 4.03 ns through the clear pins, which sign-off's timer does not follow by default. Release 1.4's first layout missed the check by 1.106 ns into ``scan_out[0]``, because the flow's repairs did not time these paths either. They do from the clock tree on since then (the plan, section Reset tree).
     - ``make reset-timing`` (clear arcs enabled, paths from the reset pins and to the outputs), ``+test=reset``, ``+test=presetn``
   * - R3-1
     - The plan's four words per footprint requester (pair in use and pair for the next block) need a scheduler that tracks each pixel's words, and its worst case was not shown.
     - minor
     - Each block's footprint is fetched in the eight-cycle slot before it is used, into the second of two four-word buffers. The worst case is 6 of 8 slots on one macro. The cost is 2 x 2 x 4 more 64-bit words of flops.
     - the plan's cycle model, ``+test=virus``, ``MISSING.LATE`` in every run

Review of the signed-off layout
-------------------------------

A review of the r09 layout and its run records, before release 1.0, found the cases below. Each was settled before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - The placer pulled the read registers toward their loads, up to 1.86 mm from the macro pin (median 185 um), with 539 repeaters on the SRAM read paths, against the plan's register at each DOUT pin.
     - serious
     - Each register is placed in the two rows off its macro's pin edge before global placement, with a band that keeps other cells away. Sign-off's setup slack rose from 0.340 to 0.948 ns (run r10).
     - ``make read-registers`` (distance, cells between and slack of all 880 read paths)
   * - L-2
     - The fast timing view was built on nominal wires with a tenth of the technology's via resistance, so its clock-to-output could differ from sign-off's fast corner and hide hold shortfall at the top.
     - serious
     - Every extraction restores the technology's via resistances, and each corner's view comes from that corner's own parasitics (run r11).
     - ``make compare-views`` (each port arc within 30 ps of flat timing, reported against sign-off)
   * - L-3
     - Three mutants survived, and the README named two. Mutant 15 (APB reset one edge late) showed that no run checked the exact edge at which ``presetn`` takes effect.
     - minor
     - ``+test=presetn`` checks the response outputs from the first sampling edge and a commit dropped at that edge. Mutants 7 and 107 need a probe inside the design, which the bench may not use, and stay listed (run r12). The release run's draw also has mutant 24, a flag left without reset, which by reading no port can show; it is listed too (run r13).
     - ``+test=presetn``, sign-off's mutants
   * - L-4
     - The pending row on the cell ceiling read the specification's ``cells`` limit as a misstated estimate.
     - minor
     - The limit is the planned ceiling, twice the estimate on purpose. The row is gone, and the plan's sizing section relates the two.
     - sign-off's size check, ``--release``
   * - L-5
     - The run records gave the SRAM read paths alone.
     - minor
     - The release record gives the worst setup and hold path of each path group at the slow and fast corners, and the scheduler's request path in full (run r13).
     - ``make path-groups`` (block worst slack equal to sign-off's within 5 ps)

Review of the release 1.0 hand-off
----------------------------------

A review of release 1.0 (run r13) from the chip's side found the cases below. The RTL stayed frozen, and each case was settled before the release 1.1 run (run r14).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H-1
     - Sign-off timed against the platform's copy of the cell Liberty (revision 0.1.3) while the flow, the ECO and the views read the kit's (0.1.4), so slacks differed by 30 to 75 ps and the chip was asked for hold margin on a difference of the block's own making.
     - serious
     - Sign-off names the kit's cell and SRAM Liberty at every corner. The views are held to sign-off's port timing within a stated bound, and the difference that remains comes from the two extraction engines.
     - sign-off's corners and slack checks, ``make compare-views``
   * - H-2
     - The integration notes gave the insertion delay of ``clk`` as 1.7 to 2.0 ns by hand, while the release measured 2.1 to 2.5 ns.
     - serious
     - The figures that the chip needs (insertion delay by clock and corner, port budgets with the block's slack, tap currents, drop share, decoupling) are generated from the run that made the layout into ``doc/handoff.rst``.
     - ``make handoff-figures``, part of ``make signoff``
   * - H-3
     - Slews were held only to the library's 2.5 ns. Nearly 1,900 data nets were over 0.6 ns at the slow corner, and the scheduler's request path reached 1.04 ns.
     - serious
     - Both modes set a data slew of 0.55 ns, inside the SRAM tables, a clock slew of 0.30 ns and a fanout of 8, and sign-off holds them. The flow repairs to them, the scan-enable tree with its case analysis lifted.
     - sign-off's electrical check, ``make slew-report``
   * - H-4
     - The layout held no spare cells, so any fix after tape-out would need new base layers.
     - serious
     - 390 spare cells in 30 clusters, spread over the core with more in the channels and beside the schedulers and the line controller, are placed before legalization and fixed.
     - ``make spares``, the floorplan check's scan rule
   * - H-5
     - Mutant 24 changed verdict between two runs, and the records kept only the survivors.
     - minor
     - Every mutant run writes its drawn list, compared with release 1.0's. Mutant 24 was run from 16 random start states and never reached a port, so it stays listed.
     - ``make mutant-list``, ``make mutant-random-init``

Review of the release 1.1 hand-off
----------------------------------

A review of release 1.1 (run r14) from the chip's side found the cases below in the base layers, which a metal-only fix after release 1.2 will build on. The RTL stayed frozen, and each case was settled before the release 1.2 run (run r15).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J-1
     - The tree builder put the ``clk`` root buffer 560 um inside the block, so the port drove 0.11 pF, mostly wire, and the views' ``clk`` arcs differed from flat timing by up to 48 ps against the 30 ps bound.
     - serious
     - A root buffer is placed and fixed beside each clock pin before the tree is built, and the tree grows from its output. The flow stops if a root lies over 25 um from its pin.
     - ``make clock-ports``, ``make compare-views``
   * - J-2
     - Two upper nets of the ``clk`` tree reached 0.336 ns at the slow corner against the 0.30 ns clock slew limit. Sign-off's electrical check holds every clock pin to the design-wide 0.55 ns instead of the constraints' clock-path limit, so it passed them.
     - serious
     - The tree's cells stand at most 600 um apart, which keeps the upper nets short. The slew report covers both modes at all three corners and fails on any pin over its limit. The sign-off gap is listed in ``signoff/pending``.
     - ``make slew-report``
   * - J-3
     - Global routing left 291 gcell edges over capacity (102 in release 1.0) at the east end of the south channel.
     - minor
     - Trials at global route showed that neither the spares nor the repair buffers caused it, and a second placement seed alone gave 431. Global routing now keeps 70% of the Metal3 tracks instead of half. The rest sits at strap via stacks and at the south edge's pins.
     - ``make congestion-picture``, the global-route stage's report
   * - J-4
     - The view comparison's test passed 7 of 12 cases on the 1.1 views, because the broken inputs' reasons fell behind the first 40 failures that the comparison prints.
     - minor
     - The comparison writes every failure to a file, and each case looks for its reason among the failures that the good case lacks.
     - ``make test-compare-views``
   * - J-5
     - The README and the records named releases by tags, which the repository as received does not hold.
     - minor
     - The README's release table names each release by its layout commit and its figures commit.
     - README, section Releases

Review of the forced-blend change
---------------------------------

Release 1.3 adds ``CONFIDENCE.FORCE_BLEND`` (bit 8) as a metal-only ECO on the spare cells of release 1.2. We read the RTL with its patch, the layout patch, the interface and the plan, the ECO's sign-off configuration and both constraint files, and traced each new flop's clock, reset, data and scan pins in the ECO layout's netlist as it stood in the build folder at 02:57 UTC. We worked these cases through the RTL and the netlist: a commit refused while ``BUSY`` is 1 with the bit written in between, ``rst_n`` while the bit is active and during a transfer that carries it, ``presetn`` alone and both resets, a frame start before and after the core's acknowledge, two commits before one frame start, scan shift and capture through the new flops, the read-back of bit 8 at the setup edge, and the two multiplexers used as OR gates. We ran no layout, sign-off, equivalence or bench job. The one simulation behind EC-6 is a timed RTL run of the transfer block alone and is not part of the tree.

The layout patch changed after this reading. The capture and pending bits moved from ``spare_line_control_0`` to ``spare_uniform_1`` on chain 0 and the active bit from chain 2 to chain 3, so that the core's chains stay within one flop of each other, and the shift inputs of the capture and active bits pass a spare multiplexer and a spare buffer for hold. Those changes were checked by sign-off's frozen, equivalence and timing checks, ``make eco-floorplan``, ``make eco-scan-flush`` and ``make eco-reset-x-netlist``, not by a second reading.

The first five cases come from the earlier review of the plan. Our own cases follow from EC-6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - If every new flop took its domain's reset, ``presetn`` in mid-transfer would clear the transfer bit, and the core would capture ``FORCE_BLEND`` = 0 with the other fields new, a mix that the interface rules out. Equivalence also fails against RTL that leaves these bits unreset.
     - serious
     - Each new flop takes the reset of the RTL register it implements. The shadow bit is on the APB reset and the active bit on the core reset. The transfer, capture and pending bits hold ``RESET_B`` high through a spare inverter from a tie-low net or from an existing tie-high net. The netlist trace matches this, with both reset nets passing the ``test_mode`` multiplexer of their synchronizer.
     - ``+test=force_reset`` (``presetn`` in each cycle of a transfer with ``FORCE_BLEND`` = 1 in the commit), on the RTL and, in sign-off's gate-level simulation, on the ECO netlist (EC-7)
   * - EC-2
     - New flops on a free-running leaf would load at every edge, while the configuration groups load only through clock gates. Holding them would need a multiplexer per flop, and a leaf that already has 8 sinks breaks the fanout limit.
     - serious
     - Each new flop is on its own group's gated clock, on a leaf with fewer than 8 sinks or behind a spare buffer. In the trace the shadow bit is on the confidence group's gated net (7 sinks, the six ``CONFIDENCE`` bits and the new one) and keeps that group's hold multiplexer. The transfer, capture, pending and active bits are on leaves of the transfer, capture, pending and active gates.
     - ``+test=force_blend`` (a write in mid-frame, a frame start during the transfer), ``make slew-report``, fanout in sign-off's electrical check on the ECO layout
   * - EC-3
     - Putting the field inside the packed configuration word would move the bits above it and rename about 155 registers in five stages, which the frozen placement check counts as removed cells.
     - serious
     - The field goes at the top of the word (bit 54), where no existing bit moves. Only the five used spare flops are renamed, and they are listed under ``except``.
     - sign-off's frozen check on the ECO layout
   * - EC-4
     - Sign-off cannot read the flow's database as the frozen check's start, because the layout tool writes it and sign-off reads the start with OpenROAD.
     - serious
     - The start is release 1.2's final DEF, rebuilt by this tree's flow and checked against its sha256 (d2f6d0d4f1cff8d3) before the ECO starts.
     - sign-off's frozen check on the ECO layout
   * - EC-5
     - Clock wires to spares in fixed clusters can reach 0.45 ns of slew, which sign-off's electrical check passes because it holds clock pins to 0.55 ns. ``make spares`` and the floorplan check's scan rule fail on any used spare.
     - serious
     - The own checks run on the ECO layout, and ``make spares`` and the floorplan check take the used spares from the patch.
     - ``make eco-nets``, ``make eco-scan-flush``, ``make eco-spares``, ``make eco-floorplan``, ``make slew-report``, ``make clock-report``, ``make clock-ports``, ``make eco-reset-x-netlist`` in the release run
   * - EC-6
     - ``rst_n`` sampled low at the edge E that captures a commit. At E the capture register loads and ``cfg_ack`` and ``cfg_update`` rise, and right after E the core reset clears both. ``cfg_ack`` is therefore high only for the reset tree's delay. If a ``pclk`` edge falls in that window, the acknowledge synchronizer takes it and ``cfg_req`` falls, so after the release the core sees no request, and ``pending`` never loads because ``cfg_update`` was cleared first. The commit is lost, with ``FORCE_BLEND`` = 1 in it, while ``BUSY`` reads 0 and ``CONFIGURED`` 0. The interface's Resets section says that such a commit completes once the core is out of reset. In the timed run (1.5 ns reset tree, ``pclk`` edge 1.15 ns after E, reset held 12 cycles) the request fell at 350 ns and no ``cfg_update`` followed. With ``pclk`` shifted by 5 ns the same sequence completed. The fault is in release 1.2's base layers and is not caused by the ECO.
     - serious
     - The APB side should take an acknowledge only when the synchronizer output is high in two successive ``pclk`` cycles, because a runt pulse is seen in at most one cycle and a real acknowledge stays high until the request falls. That is new logic in the transfer block for the next base-layer release. For release 1.3 the interface's ``rst_n`` row must say that a commit captured at the edge that samples ``rst_n`` low can be dropped, and that software commits again when ``CONFIGURED`` reads 0 after a core reset.
     - Open. The interface's ``rst_n`` row was corrected for release 1.3, and the fix waits for the next base-layer release. No test shows the runt: a zero-delay bench cannot, and a case with the reset tree's delay modelled and a ``pclk`` edge inside it was not written.
   * - EC-7
     - ``make eco-reset-x`` simulates the patched RTL, not the ECO layout's netlist, so the reset simulation named for EC-1 and EC-5 never reads the layout. A patch that put the transfer bit's ``RESET_B`` on ``presetn`` would pass it, and so would ``+test=force_reset``. The layout's reset wiring is then checked only by equivalence, which holds ``scan_en`` and ``test_mode`` at 0 and does not look for glitches on resets.
     - serious
     - ``make eco-reset-x-netlist`` runs the same four-state reset check on the ECO netlist with the kit's cell models, from an unknown state, with ``test_mode`` at 0. It was seen to fail on a copy whose ``pready`` register had its D input cut. A reset on the wrong net gives no unknown output, so it is not caught there. The bench runs on the final netlist in sign-off's gate-level simulation, which is where ``+test=force_reset`` exercises the layout's reset wiring for EC-1. The check with ``test_mode`` at 1 was not written.
     - ``make eco-reset-x-netlist``, ``make test-reset-x-netlist``, sign-off's gate-level simulation of ``+test=force_reset``

Review of the acknowledge filter
--------------------------------

Release 1.4 fixes EC-6 with an acknowledge filter in ``mci_cfg_cdc``: ``cfg_req`` falls only when ``cfg_ack_sync`` is high at two successive ``pclk`` edges (``cfg_ack_seen``, one flop reset by ``presetn``). Before the RTL changed, the fix went to a reading by one who had no part in it, with the requirements, the interface, the plan's section Clocks, resets and modes with the proposed fix, the transfer block's RTL with its synchronizer, reset synchronizer and clock gate wrappers, and the reset-tree figures of the release 1.2 layout (capture edge to ``cfg_ack`` cleared: 1.93 to 2.23 ns slow, 0.80 to 0.92 ns fast). The design review, the bench, the model and the core RTL were not part of that reading. The cases were worked through the RTL and run in a timed bench of the transfer block alone, written for the reading and not kept in the tree. Second-stage metastability, the status copy during a held reset, the upper bound of ``BUSY`` and scan were reasoned through only. No gate-level simulation and no timing of a 1.4 layout were part of it.

In the table, k is the number of ``clk`` edges from the capture edge E to the edge that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T-1
     - k = 0 with a ``pclk`` edge inside the 0.6 to 1.8 ns acknowledge (EC-6). Release 1.3 ends the transfer on the runt and, with a reset of three cycles or more, drops the commit.
     - serious
     - Fixed by the filter. The request stays high and the core captures it again after the release.
     - ``make cdc-timed``, which fails on release 1.3's block (below) and passes on the fix
   * - T-2
     - k = 1 or 2. The pending configuration loads and the reset clears it, while the acknowledge lasts about 10 or 19 ns. Release 1.3 ends the transfer on it and drops the commit.
     - minor
     - Fixed by the filter, since both pulses are shorter than a ``pclk`` period. At k = 2 the margin is about 0.8 ns at the slow corner and less with clock skew between the reset synchronizer and ``cfg_ack``. Where the filter does end the transfer, the case is that of T-3.
     - ``make cdc-timed`` over every reset cycle of a transfer
   * - T-3
     - k of 3 or more, before the frame start that applies the commit. The acknowledge is seen at two edges, the transfer ends, and the core reset clears the pending commit. ``BUSY`` can still read 1 when the reset comes. ``CONFIGURED`` reads 0 afterwards, but it also reads 0 while a commit waits for its frame start, and its copy is stale during the reset.
     - serious
     - Fixed in release 1.4 by ``STATUS.DROPPED`` (next section). No filter can close this window, which lasts until the next accepted frame start.
     - ``make cdc-timed`` fails a commit taken before the reset and not after it without ``DROPPED``. The whole-block bench's reset runs check ``DROPPED`` after each core reset.
   * - T-4
     - The runt is taken by a first stage that settles late.
     - none
     - ``cfg_ack_sync`` is then high for one cycle at most, when ``cfg_ack_seen`` is still 0. Release 1.3 ends the transfer on it.
     - ``make cdc-timed`` for the first stage, also with the acknowledge's synchronizer settling late since run r20; the second stage reasoned only
   * - T-5
     - A runt seen at one edge, then the real acknowledge.
     - none
     - The real acknowledge rises at least 52 ns after the capture edge, so at least two edges see the acknowledge low in between.
     - ``make cdc-timed``
   * - T-6
     - ``presetn`` alone in each cycle of a transfer, and both resets together.
     - none
     - Both releases behave as the ``presetn`` and Both rows of the interface allow. The new flop's reset is ``presetn``.
     - The bench's ``presetn`` and ``both_resets`` runs
   * - T-7
     - The first cycles after each reset. A request still high is captured at R + 4, and a commit written in the first cycle that ``BUSY`` reads 0 takes effect.
     - minor
     - ``BUSY`` stays 1 for as long as ``rst_n`` is held with a commit in transfer, which the interface did not say. It does now.
     - The bench's ``reset`` and ``force_reset`` runs
   * - T-8
     - The status transfer from ``clk`` to ``pclk`` with an acknowledge cut by ``rst_n`` or ``presetn``.
     - minor
     - A cut acknowledge loads a snapshot that is valid and held stable by the status hold, so the status side needs no filter. During a held core reset and for a short time after it, the copy shows values from before the reset. The interface bounds that time by 40 ``pclk`` cycles after the release (section Resets).
     - ``make cdc-timed`` has a timed bench of the status transfer since run r19, with the reset trees of the release 1.4 layout. At each ``pclk`` edge that loads the copy, the snapshot must have been still for a ``pclk`` period and be one that the core captured, and every reset must be followed by fresh loads. The RTL passes it (204,888 trials, 0 failed). Since run r20 each loaded value must also be replaced within 40 ``pclk`` cycles of its capture, the interface's bound on a read's age.
   * - T-9
     - A copy of the transfer block without the status hold after a core reset passed the reading's bench.
     - minor
     - Not a fault of the fix. The timed status bench fails that copy: after a two-cycle core reset the core answers the old request again, and a new capture lands inside the ``pclk`` period before a load (740 of 204,888 trials, run r19).
     - ``make cdc-timed``. Since run r20 the status bench also moves both resets together, two core resets in one trial and resets in the second round, and runs with the status synchronizers settling late, which fails a status hold of three cycles. Not covered: ``presetn`` with two core resets, two ``presetn`` pulses, rounds after the second.
   * - T-10
     - ``BUSY`` lasts 6 to 8 ``pclk`` cycles per commit with the fix, against 5 to 7 before, and up to 10 with a synchronizer that settles late. A single commit gains 0, 1 or 2 cycles depending on the clock phase.
     - minor
     - The interface gives the range.
     - ``make cdc-timed`` bounds ``BUSY``
   * - T-11
     - Scan: the new flop is an ordinary scan flop in the ``pclk`` chain, and no chain ends on it.
     - none
     - None needed.
     - The floorplan check and the scan flush of the next sign-off run
   * - T-12
     - Found by the timed test, in both releases: with a two-cycle core reset after a capture that had already ended the transfer, the core can leave reset while ``cfg_req`` is still high, capture the same commit again after ``BUSY`` has fallen, and raise ``BUSY`` again briefly. The values are right in every trial, but a new commit written in that gap could change the transfer register while the core captures it.
     - serious
     - Fixed in release 1.4 by the recapture hold (next section).
     - ``make cdc-timed`` fails a capture after ``BUSY`` fell and ``BUSY`` rising again. An RTL run cannot show a torn capture.

The timed test (``tests/cdc/mci_cfg_cdc_timed_tb.sv``, ``make cdc-timed``) models the core reset through the release 1.2 layout's reset-tree delays at the slow and fast corners, minimum and maximum, sweeps the ``pclk`` phase in 0.01 ns steps and moves the reset edge over every cycle of a transfer, held for two and for six cycles. On release 1.3's transfer block it ends with ``cdc-timed: 119192 trials, 948 failed in 12 classes, 2352 open``, the first lines being ``FAIL slow max, commit lost, reset cycle 0, hold 6 cycles, phase 0.01 to 1.83 ns, 183 trials`` and ``FAIL slow max, runt acknowledge ended the transfer, reset cycle 0, hold 2 cycles, phase 0.01 to 1.83 ns, 183 trials``. On the filter alone (commit c65bad4) it ended with ``134708 trials, 0 failed in 0 classes, 2202 open``, the open trials being those of T-12. The test has since been extended with the checks of the next section. Of nine mutants of the changed lines (``make cdc-timed-mutants``), eight are caught and one, the filter flop's reset value, is equivalent, because ``presetn`` also clears the synchronizer. A filter fed from ``cfg_ack`` without its synchronizer passed the test as it stood then, since zero-delay flops have no metastability. Since run r20 the test holds the request's fall to two ``pclk`` edges after two successive samples of the acknowledge, and that copy fails it in every trial.

Review of the dropped-commit report
-----------------------------------

Release 1.4 closes T-3 and T-12 in ``mci_cfg_cdc`` with three additions (seven flops):

* ``core_ready``, a ``clk`` flop that the core reset clears and that is set at every edge, is synchronized to ``pclk``. It is low for at least four ``clk`` cycles (34.8 ns) per core reset, so a ``pclk`` edge always sees it.
* ``STATUS.DROPPED`` is set when the APB side sees the core in reset after the last accepted commit's transfer has ended (``delivered``). It is cleared by the next accepted ``COMMIT`` and by ``presetn``.
* ``BUSY`` stays high for two cycles after the acknowledge that ended a transfer (``end_window``).

A second capture needs the core to leave reset while it still sees the request high, and only a two-cycle reset allows that, because the request falls at most 40 ns after the reset cuts the acknowledge. The second capture then comes about 50 ns after the cut, and the first ``COMMIT`` that can change the transfer register at least 80 ns after it.

The first proposal had the same report but held ``BUSY`` only once the reset was seen. Before the RTL changed, it went to a reading by one who had no part in it, with the requirements, the interface, the plan's section Clocks, resets and modes, the previous section, the current and proposed transfer block, and the timed bench. The reading extended a copy of the timed bench with ``DROPPED`` checks, a model of skew between ``core_ready`` and ``cfg_ack`` falling (forced from the bench), and the time from each capture to the first ``pclk`` edge that could accept a new ``COMMIT``. Its runs used one tenth of the phase grid. Its findings, and the revision that followed, are below. E is the ``clk`` edge that first samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U-1
     - First proposal: in the recapture phase of T-12, ``cfg_req`` and ``cfg_ack_sync`` fall at the same edge, and ``BUSY`` is low for one cycle before the hold arms. The second capture at E + 6 falls in that cycle, 2.6 ns before the first edge that could accept a new ``COMMIT``, as in the filter-only block.
     - serious
     - Fixed by ``end_window``, which keeps ``BUSY`` high for two cycles after the transfer whatever the reset does. A first revision kept the reset hold as well and gave a smallest time of 82.7 ns from a second capture to the first accepting edge on the reading's bench. Without the hold it gives 48.8 ns, at skews of 0, +1.0 and -0.7 ns, and the tree's timed test passed with the hold removed for resets of two to six cycles. The hold was therefore left out before the RTL was committed. A variant that held ``BUSY`` with ``cfg_ack_seen & core_in_reset`` gave 22.6 ns with no added flop, but relies on both synchronizers changing at the same edge.
     - ``make cdc-timed`` fails a capture after ``BUSY`` fell
   * - U-2
     - First proposal: a core reset seen after ``BUSY`` fell, while the window still ran, raised ``BUSY`` again with no ``COMMIT``.
     - serious
     - Fixed by the same change, since the reset no longer raises ``BUSY``.
     - ``make cdc-timed`` fails ``BUSY`` rising again
   * - U-3
     - First proposal: a core reset right after a transfer kept ``BUSY`` high while it lasted, so whether ``COMMIT`` was accepted during a core reset depended on sub-cycle timing.
     - minor
     - Gone with the reset hold. ``COMMIT`` is accepted during a core reset whenever ``BUSY`` reads 0, and the ``rst_n`` row of the interface says so.
     - The bench's ``force_blend`` run accepts a ``COMMIT`` during a held core reset
   * - U-4
     - ``DROPPED`` is set when the core captures the same commit again after a short reset.
     - none
     - A conservative report, and the interface says so. A repeated commit is harmless.
     - ``make cdc-timed`` allows it only for a commit taken on both sides of the reset
   * - U-5
     - ``DROPPED`` can be set after ``BUSY`` has fallen, for a reset long after the transfer in any case.
     - minor
     - The interface gives the latency (at most four ``pclk`` cycles after E) and says the bit holds until the next accepted ``COMMIT``.
     - The timed bench reads the bit at the end of each trial, and since run r20 fails a rise more than four ``pclk`` cycles after E, which a copy that sees the reset through two more flops fails.
   * - U-6
     - ``presetn`` clears ``DROPPED`` and the record of the last transfer, so a later core reset does not report a commit accepted before ``presetn``.
     - minor
     - The ``presetn`` row of the interface states it.
     - The bench's ``presetn`` and ``both_resets`` runs check ``DROPPED`` at 0
   * - U-7
     - A ``COMMIT`` accepted before the APB side sees a core reset clears ``DROPPED`` for an earlier commit that the reset cleared.
     - none
     - The newer commit replaces it, and ``DROPPED`` is defined on the last accepted ``COMMIT``.
     - Reasoned
   * - U-8
     - ``DROPPED`` with 1 ns of skew between ``core_ready`` and ``cfg_ack`` falling.
     - none
     - No missed or false report at skews of 0, +1.0 and -0.7 ns. ``delivered`` is sticky, so the order of the two only moves the edge at which the bit sets. The first proposal also set the bit on a reset seen in the cycle in which the transfer ends. That term was left out: ``core_ready`` is low for at least 34.8 ns, so the APB side sees the reset again one cycle later, when ``delivered`` is set, unless the acknowledge fell more than 14 ns after ``core_ready``.
     - The reading's bench, and since run r20 ``make cdc-timed`` at the same three skews with both reset trees. A copy that takes the core reset for ``DROPPED`` only in its first cycle passes the plain bench and fails the -0.7 ns skew.
   * - U-9
     - Metastability of the new synchronizer.
     - none
     - A commit captured only after the reset cannot set ``DROPPED``, because its transfer ends at least one cycle after ``core_in_reset`` falls, even when the first stage settles late.
     - Reasoned, and since run r20 ``make cdc-timed`` with each synchronizer of the block settling late, alone and all together. A late synchronizer takes the value of its input 0.5 ns before each edge, which is a delay and not a metastable value.
   * - U-10
     - Scan, test mode and synthesis.
     - none
     - In test mode the pin clears ``core_ready``, an ordinary scan flop with its input tied high. Synthesis keeps every register.
     - The scan flush and equivalence steps of the sign-off run

The committed revision was run on the reading's bench (one tenth of the phase grid, reset cycles up to six past the end of ``BUSY``) at skews of 0, +1.0 and -0.7 ns, each ending ``20950 trials, 0 failed in 0 classes, 0 open``. The only trials it lists are those of U-4. The tree's timed test gained the checks named above and a bound on ``BUSY`` of 8 to 10 cycles without a core reset. On the release 1.4 block it ends ``cdc-timed: 167278 trials, 0 failed in 0 classes``.

``make cdc-timed-mutants`` draws 18 mutants on the filter's and the new lines. 17 are caught and one, the filter flop's reset value, is equivalent. A ``BUSY`` window of zero or one cycle is caught as a capture after ``BUSY`` fell, and not only by the bound on ``BUSY``. Three mutants on lines that the timed bench cannot reach, because each of its trials starts from ``presetn``, were run through the whole-block bench (sign-off's bench check on a copy of the tree, on the first revision, whose lines there are the same): ``DROPPED`` not cleared by a commit failed the ``reset`` and ``force_reset`` runs, ``delivered`` not cleared by a commit failed ``force_blend``, and ``STATUS`` bit 2 tied to 0 failed ``reset`` and ``force_reset``. That runner is not part of the tree.

Review of the 130 MHz speed grade
---------------------------------

The plan for a 130 MHz grade (the Downdrafter-MCI architecture, section Speed grade: 130 MHz) and its locked limits came with the findings SG-1 to SG-6 (Design review of the architecture, section Review of the 130 MHz speed grade), which ask for a test or a run for each. They are restated below with what covers each here, a run of the grade's layout, whose final DEF's sha256 begins with 75f23cd2 (run r21). The plan's section Speed grade: 130 MHz describes the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - Port delays scaled with the period would take 0.40 to 0.50 ns from the chip and hide the grade's worst path, the row-stream inputs, at about +0.05 ns.
     - serious
     - The port delays stay at 4.35, 3.5 and 3.9 ns in the grade's limits and constraints, and ``scripts/check_grade_files.py`` fails on a scaled one. With the constraints alone the row-stream inputs missed by 0.033 ns at sign-off (``row1_sol`` into ``u_line_ctrl.u_rx_row1.state[0]``), 1150 um from the pin, where the flow's timing read +0.039 ns. The repairs after the tree keep a setup margin of 0.15 ns for the grade, and the row-stream inputs then keep more than +0.3 ns. The grade's worst setup path is the SRAM read at +0.157 ns.
     - The grade's sign-off (slack, sdc, clocks), its hand-off figures' port budgets, and the grade file check's test, whose scaled copy fails
   * - SG-2
     - The reset assertion into the row-fetch clock gate enables and macro inputs would fall to about -0.40 ns at 7.69 ns, which sign-off's timer does not see.
     - serious
     - The flow repairs these paths against the grade's clock from the tree on, as for the 115 MHz grade. They give +0.387 ns (into ``u_vec_store.u_vec1.u_macro/A_MEN``), and the outputs +1.303 ns.
     - ``make reset-timing GRADE=130`` on the grade's layout
   * - SG-3
     - Power and tap currents rise by about 13%, so the grade is not a drop-in for the chip's power plan.
     - minor
     - The grade has its own hand-off figures, ``doc/handoff_130.rst``, with its tap currents, and the integration notes ask the chip to check its drop and tap current density with them.
     - ``make handoff-figures GRADE=130`` from run r21
   * - SG-4
     - The first plan allowed a latency of up to 30 cycles, where the interface fixes 27.
     - minor
     - The grade has the 115 MHz grade's RTL, so every port keeps its cycle timing, and the locked bench checks 27 cycles on every line.
     - Sign-off's bench and gate-level runs on the grade's RTL and netlists, at 7.70 ns (run r21)
   * - SG-5
     - Fill was to be measured for setup only, while the grade's slack is small and fill's coupling moves hold too.
     - minor
     - ``make fill-timing`` fills the layout by the kit's metal fill rules and times setup at the slow and hold at the fast corner, with the fill grounded as an upper bound. The largest loss is 0.065 ns at setup and 0.015 ns at hold, against sign-off's +0.157 and +0.088 ns, and the check fails unless sign-off's slack exceeds it.
     - ``make fill-timing GRADE=130`` on the grade's layout, and its test
   * - SG-6
     - At a 3.845 ns half period, ``clk`` edges leave the bench's 50 ps grid and meet ``pclk`` edges.
     - minor
     - The bench runs ``clk`` at 7.70 ns (``design_130.json``), within sign-off's 1% of the constraints' 7.69 ns, and power figures from it are 0.13% under those at 7.69 ns, which the grade's records say.
     - Sign-off's bench and power checks of the grade (run r21)
