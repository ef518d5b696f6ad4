Release 1.0
===========

Release 1.0 of ``mci`` is the layout built from commit 2d15bd3 and recorded at commit c3a04c8. Between the two, commit dc7761b changed the CI script and the make file's default Python for the GDS merge, and c3a04c8 adds this run's ``runs/signoff.csv``, the pin order of its abstract (``doc/pins.rst``) and its pictures. The RTL and the bench are those of commit 35348da. The findings of the review of the r09 layout were settled before this run: read registers at their macro pins (:doc:`r10-read-registers`), timing views on each corner's parasitics (:doc:`r11-timing-views`), the exact reset edge of ``presetn`` (:doc:`r12-mutants`), the cell ceiling (the plan, section Sizing) and the worst paths of each group (below).

How the run was made
--------------------

Commit 2d15bd3 was cloned into a new folder, with ``build`` a link to an empty cache folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there from 11:38:50 to 13:25:04 UTC on 2026-12-23, with exit status 0. It built the layout from the RTL, ran ``signoff run signoff/mci.toml --record``, then the project's own checks, the virus ratio on the final netlist and the worst paths by group. The figures it recorded in ``runs/signoff.csv`` were committed as c3a04c8. The clone was then moved to c3a04c8, and ``signoff run signoff/mci.toml --release`` ran on the same layout into a folder of its own. ``make views`` ran in the clone on the same layout (:doc:`r11-timing-views`).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Synthesis to the merged GDS (17 stages, the longest global route 18.8 s, detailed route 16.0 s, ECO 17.4 s, GDS 15.8 s)
     - 2 min 10 s
   * - ``signoff run --record`` (checks run side by side; the last, DRC, ended 4,880 s after the start)
     - 81 min 22 s
   * - Own checks, virus ratio on the final netlist, worst paths by group
     - 22 min 42 s
   * - ``make signoff`` in all
     - 106 min 14 s
   * - ``signoff run --release``
     - 34 min 20 s (DRC, the last, ended at 2,050 s)
   * - ``make views`` (extraction, three timing views, abstract, both constraint files, read-back and comparison)
     - 9 min 2 s

Sign-off's checks ended at these times after its start, in seconds: lock 0, design 2, size 12, structure 48, placement 102, antenna 172, grid 197, bench 201, crossings 242, equiv 246, macros 260, coverage 261, parasitics 277, electrical 278, slack 287, corners 290, mutants 374, gatesim 416, clocks, constrained and exceptions 538, sdc 540, power 543, ir 763, routing 768, rtl 1,021, lvs 1,491, drc 4,880. DRC took 2,041 s in r09, and 2,050 s in the ``--release`` run, which leaves out the kit's extra rules. Other jobs (a CI rehearsal, the view read-back and the pictures) ran beside the recorded run for its first 20 minutes; the rest of the difference was not looked into.

Verdicts
--------

.. code-block:: text

   make signoff:     SIGNOFF PASS mci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:        SIGNOFF PASS mci: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines and notes of both runs are in ``runs/excerpts/r13-signoff.txt``.

Notes that leave something out
------------------------------

These notes of the recorded run say what sign-off did not check:

* equiv and rtl: compared only with ``scan_en`` = 0 and ``test_mode`` = 0, scan outputs not compared; 86 of 25,915 compare points of the RTL check rest on 20,000 random cycles rather than a proof (81 in r09).
* crossings: the shift mode only shifts scan chains and was not searched; Gray coding, pulse widths and the data's stability are left to the bench.
* corners: the extraction rules are nominal only, so maximum and minimum RC are the capacitance times 1.12 and 0.88.
* mutants: 12 mutants were set aside by rule without proof and redrawn; mutants 7, 24 and 107 survive (see below).
* power: activity comes from a run without cell delays, so glitch power is left out.
* ir: static, with ideal supplies on the five TopMetal2 pin shapes of each rail.
* routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing.
* drc and lvs: the SRAM macros are black boxes; DRC did not check density.
* record: the 20 figures were written to ``runs/signoff.csv`` and not compared.

The ``--release`` run gave the same notes, and one more: DRC did not run the kit's extra rules, since the block has over 10,000 cells. Its record check compared the run's figures with the committed ``runs/signoff.csv`` and passed 22 of 22. Its mutants drew the same mutants with the same verdicts.

Figures against the README of r09
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README, r09 (16cebbb)
     - Release, r13
   * - Setup slack, slow corner, ns
     - +0.340
     - +0.948 (``u_fetch_next.u_row4`` ``A_DOUT[25]`` to its read register)
   * - Setup slack, typical / fast, ns
     - +2.415 / +2.995
     - +2.528 / +3.087
   * - Hold slack, worst corner (fast), ns
     - +0.090
     - +0.102
   * - Shift mode, setup slow / hold fast, ns
     - +19.31 / +0.090
     - +18.78 / +0.102
   * - Port skew of ``clk``, slow corner, ns
     - 0.143
     - 0.231 (limit 0.5)
   * - Core skew over registers and macro clock pins, ns (own report)
     - 0.268, insertion 1.53 to 1.80
     - 0.367, insertion 2.11 to 2.48
   * - Virus power, mW
     - 81.8
     - 81.8
   * - Static IR drop, VDD / VSS
     - 0.223% worst
     - 0.181% / 0.226% (2.18 / 2.71 mV)
   * - Drop at clock cells, worst rail / both rails
     - 0.223% / 0.396%
     - 0.225% / 0.397% (3,038 clock cells)
   * - Virus to workload power, final netlist
     - 1.364
     - 1.365 (82.4 / 60.4 mW)
   * - Reset timing from ``rst_n`` / ``presetn`` / into the outputs, ns
     - +2.96 / +7.71 / +0.23
     - +2.90 / +6.96 / +2.50
   * - Logic cells, cell area, utilization
     - 26,114, 799,635 um2, 54.1%
     - 26,114, 804,973 um2, 54.2%
   * - Wire length, um
     - 3,482,240
     - 3,426,510
   * - Global route, gcell edges over capacity
     - 186
     - 102
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - Line and branch coverage
     - 99.78% / 99.71%
     - 99.78% / 99.71%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

Utilization is the cell area that sign-off reports plus the 16 macros (1,999,183 um2) over the core of 5,175,634 um2. The own clock report now reads the flow's extraction with the technology's via resistances (commit 72497cb), where r09's had a tenth of them, so its insertion delays are not comparable with r09's; sign-off's mean ``clk`` arrival at the port registers is 2.171 ns at the slow corner. The reset timing into the outputs rose from +0.23 to +2.50 ns because the output registers' paths changed with the placement. Scan flush (lengths 1001, 1002, 1002, 1001, 1002, 1002, 1002 and 266, 128 bits through each), the four-state reset simulation (no unknown output in 2,921 cycles) and the floorplan check passed as before. The read registers: 880 macro data outputs, worst 28.5 um and median 11.5 um from their register, 114 over 20 um, no cell between, setup 0.914 ns at the slow corner and hold 1.738 ns at the fast corner, read with the kit's Liberty.

Mutants
-------

This run drew mutants 0 to 31 (all) and 90 to 109 (control). Mutant 15, which r09 left alive, was caught by ``+test=presetn``. Three survive:

* Mutant 7 (all): an extra read of vector macro 2, whose word no output uses.
* Mutant 107 (control): the late-word flag of the next-frame bilinear unit stuck at 0. No port input makes a word late, because a slot never runs out of cycles.
* Mutant 24 (all): ``u_fetch_prev.u_sched.col_return`` is never reset. It is new in this list: r12's run on commit 35348da reported only 7 and 107 alive, with the same RTL, bench and sign-off configuration, and a repeat of ``signoff run --only bench,coverage,mutants`` at the release commit gave the same three survivors as this run. Why r12 differed was not found (:doc:`r12-mutants`). By reading the RTL: without its reset the flag holds its power-up value through the reset, and takes its first real value at the first edge after the domain leaves reset. A stray 1 there advances the column write index once and writes one column entry, but every line start clears the index before the first column word of that line arrives, and the entry is written again before it is read. So no port can show the difference. This argument is the project's reading, not a proof: sign-off's equivalence proof of the mutant stopped at its time limit. No project test catches it, and none can without a probe inside the design, which the bench may not use.

Mutants 7 and 107 remain as :doc:`r12-mutants` gives them. For mutant 7 the review proposed comparing each macro's read count with the count the rules give. The bench sees only the ports, and the macros run on the kit's model, so such a count needs an own macro model with read counters in place of the kit's, which sign-off would then use in every simulation, gate-level included. That was not done for release 1.0. For mutant 107 an injected late word needs a force on an internal node, which the bench rules exclude. The bars (85% of all, 70% of control) are met.

Worst paths by group
--------------------

``make path-groups`` timed the final netlist in OpenSTA with the parasitics that sign-off extracted and the platform's Liberty, as sign-off reads them, one corner a session. Its worst slacks equal sign-off's: setup slow 0.948142 against 0.948142 ns, hold slow 0.261467 against 0.261467, setup fast 3.086543 against 3.086657, hold fast 0.102090 against 0.102090. The groups are listed in ``scripts/path_groups_list.tcl``. Slack in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Worst setup path (slow)
   * - SRAM read, row macros
     - 0.948
     - 5.970
     - 5.551
     - 2.162
     - ``u_fetch_next.u_row4`` ``A_DOUT[25]`` to ``read_data[25]``
   * - SRAM read, vector macros
     - 2.606
     - 4.884
     - 6.310
     - 1.750
     - ``u_vec_store.u_vec2`` ``A_DOUT[5]`` to ``read_data[5]``
   * - Any register to row macro address and enables
     - 2.018
     - 0.402
     - 6.050
     - 0.113
     - ``u_line_ctrl.line_start`` to ``u_fetch_prev.u_row2`` ``A_ADDR[7]``
   * - Scheduler requests to macro address and enable
     - 3.787
     - 0.495
     - 6.704
     - 0.166
     - ``u_position_next.request_first[1]`` to ``u_fetch_next.u_row4`` ``A_ADDR[1]``
   * - Scheduler column walk to macro pins
     - 3.425
     - 0.581
     - 6.551
     - 0.187
     - ``u_fetch_prev.u_sched.col_left[0]`` to ``u_fetch_prev.u_row1`` ``A_MEN``
   * - Vector store to macro pins
     - 3.032
     - 0.338
     - 6.304
     - 0.125
     - ``u_line_ctrl.cfg[9]`` to ``u_vec_store.u_vec1`` ``A_MEN``
   * - Macro write data
     - 3.809
     - 0.261
     - 6.724
     - 0.102
     - ``u_line_ctrl.u_rx_row1.wr_data[63]`` to ``u_fetch_next.u_row5`` ``A_DIN[63]``
   * - Bilinear datapath
     - 1.473
     - 0.357
     - 5.758
     - 0.127
     - ``u_bilinear_prev.align_parity`` to ``pick_top_c0[6]``
   * - Pattern detector
     - 2.235
     - 0.377
     - 6.030
     - 0.127
     - ``u_line_ctrl.cfg[24]`` to ``u_pattern.candidate_hit[9]``
   * - Match
     - 4.257
     - 0.420
     - 6.740
     - 0.136
     - ``u_match.term[4][1]`` to ``match_sum[9]``
   * - Confidence
     - 3.322
     - 0.385
     - 6.563
     - 0.128
     - ``u_confidence.cost_shifted[6]`` to ``confidence[1]``
   * - Blend
     - 1.845
     - 0.366
     - 5.039
     - 0.126
     - ``u_line_ctrl.cfg[2]`` to ``u_blend.compensated_blend[0][15]``
   * - APB registers
     - 14.643
     - 0.352
     - 17.808
     - 0.111
     - ``u_apb_reset.sampled`` to ``u_apb_regs.prdata[29]``
   * - Crossing ``pclk`` to ``clk``, under its bound
     - 7.633
     - none
     - 8.312
     - none
     - ``u_cfg_cdc.transfer[45]`` to ``cfg_data[45]``
   * - Crossing ``clk`` to ``pclk``, under its bound
     - 19.182
     - none
     - 19.682
     - none
     - ``u_cfg_cdc.status_snapshot[57]`` to ``u_apb_regs.status_copy[57]``
   * - Reset tree (recovery and removal)
     - 1.977
     - 0.433
     - 5.931
     - 0.149
     - ``u_core_reset.sampled`` to ``u_fetch_next.u_sched.col_macro[3]`` ``RESET_B``
   * - Port, row stream 0
     - 1.540
     - 0.492
     - 3.087
     - 0.173
     - ``row0_sof`` to ``u_line_ctrl.u_rx_row0.word_index[5]``
   * - Port, row stream 1
     - 1.593
     - 0.494
     - 3.104
     - 0.178
     - ``row1_valid`` to ``u_line_ctrl.u_rx_row1.row_index[9]``
   * - Port, vector stream
     - 2.081
     - 0.543
     - 3.872
     - 0.216
     - ``vec_sof`` to ``u_line_ctrl.u_rx_vec.macro_index[1]``
   * - Port, timing controller strobes
     - 3.378
     - 0.703
     - 4.362
     - 0.193
     - ``tc_frame_start`` to ``u_line_ctrl.frame_strobe``
   * - Port, pixel outputs
     - 3.118
     - 0.769
     - 4.050
     - 0.231
     - ``u_blend.pix_data[5]`` to ``pix_data[5]``
   * - Port, APB
     - 5.779
     - 0.401
     - 8.898
     - 0.131
     - ``paddr[10]`` to ``u_apb_regs.shadow[48]``
   * - Port, scan
     - 3.004
     - 0.376
     - 4.289
     - 0.113
     - ``u_fetch_next.g_col_entry[1].entry_word[60]`` to ``scan_out[5]``
   * - Port, resets
     - 2.871
     - 0.426
     - 5.039
     - 0.149
     - ``rst_n`` to ``u_blend.pix_data[9]``
   * - All paths
     - 0.948
     - 0.261
     - 3.087
     - 0.102
     -

The crossing groups hold only the ``set_max_delay`` paths between the clocks; they have no hold check, since the constraints cut hold between the asynchronous clocks. Hold in the ``clk`` groups is smallest into the macro write data and address pins, whose hold time the flow repairs with a margin.

The scheduler's request path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification names the one-cycle path from the registered requests to the macro address pins as a risk. Its worst setup path at the slow corner, from ``make path-groups`` (``build/flow/paths/slow/full_paths.rpt``), with the clock tree shortened to its ends:

.. code-block:: text

   Startpoint: u_position_next.request_first[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint:   u_fetch_next.u_row4.u_macro (rising edge-triggered flip-flop clocked by clk)
   Fanout  Cap    Slew   Delay   Time
                                 2.225 ^ u_position_next.request_first[1]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1), after 12 clock buffers
      4   0.182  0.940   0.953   3.178 v u_position_next.request_first[1]$_DFFE_PP_/Q (sg13g2_sdfrbp_1)
                 0.955   0.099   3.276 v remap10989/B2 (sg13g2_a22oi_1)
      6   0.073  1.038   1.211   4.487 ^ remap10989/Y (sg13g2_a22oi_1)
                 1.038   0.006   4.493 ^ fanout6535/A (sg13g2_buf_1)
      3   0.032  0.221   0.482   4.975 ^ fanout6535/X (sg13g2_buf_1)
      1   0.003  0.071   0.122   5.098 v _23588_/Y (sg13g2_nor2_1)
      1   0.014  0.137   0.213   5.311 v _23589_/Y (sg13g2_nand2b_2)
      1   0.004  0.042   0.387   5.700 v hold10383/X (sg13g2_dlygate4sd2_1)
      1   0.003  0.058   0.622   6.322 v hold11841/X (sg13g2_dlygate4sd3_1)
      1   0.003  0.061   0.635   6.957 v hold13155/X (sg13g2_dlygate4sd3_1)
      1   0.010  0.091   0.674   7.631 v hold13156/X (sg13g2_dlygate4sd3_1)
                 0.121   0.001   7.631 v u_fetch_next.u_row4.u_macro/A_ADDR[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 7.631   data arrival time
                         8.700  11.031 ^ u_fetch_next.u_row4.u_macro/A_CLK, after 12 clock buffers
                        -0.260  10.771   clock uncertainty
                         0.100  10.872   clock reconvergence pessimism
                         0.547  11.419   library setup time
                                11.419   data required time
                                 3.787   slack (MET)

The request register drives 182 fF with a 0.94 ns slew, and the ``a22oi_1`` behind it takes 1.21 ns into a 1.04 ns slew. Four hold cells (2.32 ns) stand in front of the address pin: they are the flow's hold repair for the macro's address hold time at the fast corner, where this group's hold slack is 0.166 ns. The macro's clock arrives 0.106 ns after the request register's, and the macro's setup time is negative (-0.547 ns in the slow Liberty). The path keeps 3.787 ns of setup slack, so the release leaves the weak request register and ``a22oi`` as they are.
