`timescale 1ns / 1ps

module mci_status_cdc_timed_tb;
  import mci_pkg::*;

  // Reset trees of the release 1.4 layout (final DEF sha256 e01c903be9511a29), in ns. ACK_FALL runs from the clk
  // edge at status_ack to its clear and CORE_FALL spans the same figure over the status hold and the request
  // synchronizer. APB_FALL spans that of presetn over the APB side's status flops. Min pairs the early clear with
  // the late clock and the longer clock-to-Q, max the reverse, each rounded outwards to 10 ps.

  // Slow corner, slow_1p08V_125C
  parameter real SLOW_ACK_FALL_MIN = 2.99;
  parameter real SLOW_ACK_FALL_MAX = 3.98;
  parameter real SLOW_CLOCK_TO_Q_MIN = 0.36;
  parameter real SLOW_CLOCK_TO_Q_MAX = 0.42;
  parameter real SLOW_CORE_FALL_MIN = 2.60;
  parameter real SLOW_CORE_FALL_MAX = 3.94;
  parameter real SLOW_APB_FALL_MIN = 1.60;
  parameter real SLOW_APB_FALL_MAX = 2.80;

  // Fast corner, fast_1p32V_m40C
  parameter real FAST_ACK_FALL_MIN = 1.13;
  parameter real FAST_ACK_FALL_MAX = 1.58;
  parameter real FAST_CLOCK_TO_Q_MIN = 0.14;
  parameter real FAST_CLOCK_TO_Q_MAX = 0.17;
  parameter real FAST_CORE_FALL_MIN = 0.97;
  parameter real FAST_CORE_FALL_MAX = 1.56;
  parameter real FAST_APB_FALL_MIN = 0.62;
  parameter real FAST_APB_FALL_MAX = 1.10;

  localparam real CLK_PERIOD = 8.70;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  CLK_PERIOD_PS = 8700;
  localparam int  PCLK_PERIOD_PS = 20000;

  // SWEEP
  // The pclk start offset moves the first pclk edge after the capture edge by the same step, over one clk period.
  parameter real PHASE_STEP = 0.01;
  parameter int  PHASE_COUNT = 870;
  parameter int  ROUND = 1;                    // capture whose round the resets are moved over
  parameter int  FIRST_RESET_CYCLE = -3;       // rst_n sampled low three edges before the capture edge
  parameter int  LONG_HOLD = 6;
  localparam int MIN_HOLD = 2;
  localparam int MIN_WINDOW_PHASES = 5;        // phases each corner must place inside its runt window

  // The status copy is loaded through a crossing bounded by the pclk period with no hold check, so the snapshot
  // must stay still from one period before the loading edge to a little after it.
  parameter real LOAD_HOLD = 1.0;

  // A trial without fault ends within about 900 ns of its start
  parameter int  FRESH_LOADS = 2;              // loads of snapshots captured after the last release
  parameter real TRIAL_LIMIT = 1600.0;

  // CORNERS
  localparam int CORNERS = 4;
  string corner_name [CORNERS] = '{"slow min", "slow max", "fast min", "fast max"};
  real   corner_ack_fall [CORNERS];
  real   corner_clock_to_q [CORNERS];
  real   corner_core_fall [CORNERS];
  real   corner_apb_fall [CORNERS];

  initial begin
    corner_ack_fall = '{SLOW_ACK_FALL_MIN, SLOW_ACK_FALL_MAX, FAST_ACK_FALL_MIN, FAST_ACK_FALL_MAX};
    corner_clock_to_q = '{SLOW_CLOCK_TO_Q_MAX, SLOW_CLOCK_TO_Q_MIN, FAST_CLOCK_TO_Q_MAX, FAST_CLOCK_TO_Q_MIN};
    corner_core_fall = '{SLOW_CORE_FALL_MIN, SLOW_CORE_FALL_MAX, FAST_CORE_FALL_MIN, FAST_CORE_FALL_MAX};
    corner_apb_fall = '{SLOW_APB_FALL_MIN, SLOW_APB_FALL_MAX, FAST_APB_FALL_MIN, FAST_APB_FALL_MAX};
  end

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic preset_pin_n = 1'b0;
  logic block_clk;
  logic block_pclk;
  logic core_reset_n;
  logic apb_reset_n;
  logic block_rst_n;
  logic block_presetn;
  bit   clocks_on = 1'b0;
  real  phase = 0.0;
  real  clock_to_q = 0.0;
  real  tree_delay = 1.0;
  real  apb_tree_delay = 1.0;

  always begin
    wait (clocks_on);
    while (clocks_on) begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  always begin
    wait (clocks_on);
    #(phase);
    while (clocks_on) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // The block runs on copies of the pin clocks late by status_ack's clock-to-Q, and each reset reaches it with
  // its tree's delay from the sampling edge, so the runt of status_ack lasts as long as in the layout. The other
  // clk-side flops of the status transfer take the same reset, which gives the same sequence as long as their own
  // figures fall between the clock-to-Q and the next edge. The sweep checks that for every corner.
  // All four are transport delays.
  always @(clk) block_clk <= #(clock_to_q) clk;
  always @(pclk) block_pclk <= #(clock_to_q) pclk;
  always @(core_reset_n) block_rst_n <= #(tree_delay) core_reset_n;
  always @(apb_reset_n) block_presetn <= #(apb_tree_delay) apb_reset_n;

  mci_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  mci_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (preset_pin_n),
    .test_mode (1'b0),
    .rst_out_n (apb_reset_n)
  );

  // BLOCK
  localparam int STATUS_BITS = $bits(mci_status_t);

  logic                     cfg_busy;
  logic                     cfg_dropped;
  logic                     status_load;
  mci_status_t              status_snapshot;
  logic                     cfg_update;
  mci_config_t              cfg_data;
  logic [STATUS_BITS - 1:0] status_count = '0;

  mci_cfg_cdc dut (
    .clk             (block_clk),
    .rst_n           (block_rst_n),
    .pclk            (block_pclk),
    .presetn         (block_presetn),
    .scan_en         (1'b0),
    .commit          (1'b0),
    .shadow          (CONFIG_RESET),
    .cfg_busy        (cfg_busy),
    .cfg_dropped     (cfg_dropped),
    .status_load     (status_load),
    .status_snapshot (status_snapshot),
    .cfg_update      (cfg_update),
    .cfg_data        (cfg_data),
    .status          (mci_status_t'(status_count))
  );

  // The core's status changes at every clk edge, in reset or not
  always @(posedge block_clk) begin
    status_count <= status_count + 1'b1;
  end

  // MONITORS
  bit   tracking = 1'b0;
  real  captured [logic [STATUS_BITS - 1:0]];  // capture time of each captured value
  real  capture_times [$];
  int   capture_edges [$];
  int   request_edges [$];
  int   load_edges [$];
  real  last_load;
  real  snapshot_change;
  real  last_release;
  real  fresh_load_time;
  int   fresh_loads;
  int   clk_edges;
  int   pclk_edges;
  bit   changed_before;
  bit   changed_after;
  bit   not_captured;
  bit   unknown_snapshot;
  bit   load_uncaptured;
  bit   capture_unloaded;
  bit   unknown_control;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Values read here are those before the edge, since the block's flops update after it
  always @(posedge block_clk) begin
    if (tracking) begin
      if ($isunknown(dut.status_capture)) begin
        unknown_control = 1'b1;
      end else if (dut.status_capture) begin
        captured[status_count] = $realtime;
        capture_times.push_back($realtime);
        capture_edges.push_back(clk_edges);
      end
    end
  end

  always @(posedge dut.status_req) begin
    if (tracking) begin
      request_edges.push_back(pclk_edges);
    end
  end

  always @(status_snapshot) begin
    snapshot_change = $realtime;
    if (tracking && $realtime - last_load < LOAD_HOLD) begin
      changed_after = 1'b1;
    end
  end

  // status_load high before a pclk edge loads the copy at that edge. A capture at the same instant counts for the
  // next load.
  function automatic bit captured_since_load();
    foreach (capture_times[index]) begin
      if (capture_times[index] >= last_load && capture_times[index] < $realtime) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge block_pclk) begin
    logic [STATUS_BITS - 1:0] value;

    if (tracking) begin
      value = status_snapshot;
      if ($isunknown(status_load)) begin
        unknown_control = 1'b1;
      end else if (status_load) begin
        if ($realtime - snapshot_change < PCLK_PERIOD) begin
          changed_before = 1'b1;
        end
        if ($isunknown(status_snapshot)) begin
          unknown_snapshot = 1'b1;
        end else if (!captured.exists(value)) begin
          not_captured = 1'b1;
        end else if (captured[value] > last_release) begin
          fresh_loads++;
          fresh_load_time = $realtime;
        end
        if (!captured_since_load()) begin
          load_uncaptured = 1'b1;
        end
        if (capture_edges.size() > load_edges.size() + 1) begin
          capture_unloaded = 1'b1;
        end
        load_edges.push_back(pclk_edges);
        last_load = $realtime;
      end
    end
  end

  always @(posedge block_rst_n or posedge block_presetn) begin
    if (tracking) begin
      last_release = $realtime;
      fresh_loads = 0;
    end
  end

  // TRIAL
  // reset_edge is the edge, counted from the trial's start, that first samples the reset low: a clk edge for the
  // core reset and a pclk edge for the APB reset. No reset is applied when it is negative.
  typedef enum {NO_RESET, CORE_RESET, APB_RESET} reset_t;

  int  trial_count = 0;
  real start_time;
  bit  reset_finished;
  bit  trial_done;

  task automatic run_trial(input int corner, input real offset, input reset_t kind, input int reset_edge,
                           input int hold);
    clock_to_q = corner_clock_to_q[corner];
    tree_delay = corner_ack_fall[corner];
    apb_tree_delay = corner_apb_fall[corner];
    phase = offset;
    trial_count++;

    // Both domains stay in reset from the previous trial, and the status takes values that no earlier trial saw
    rst_pin_n = 1'b0;
    preset_pin_n = 1'b0;
    status_count = STATUS_BITS'(trial_count) << 48;
    clk_edges = -1;
    pclk_edges = -1;
    start_time = $realtime;
    captured.delete();
    capture_times.delete();
    capture_edges.delete();
    request_edges.delete();
    load_edges.delete();
    last_load = -1.0e9;
    snapshot_change = -1.0e9;
    last_release = -1.0e9;
    fresh_load_time = -1.0e9;
    fresh_loads = 0;
    changed_before = 1'b0;
    changed_after = 1'b0;
    not_captured = 1'b0;
    unknown_snapshot = 1'b0;
    load_uncaptured = 1'b0;
    capture_unloaded = 1'b0;
    unknown_control = 1'b0;
    reset_finished = kind == NO_RESET;
    trial_done = 1'b0;
    clocks_on = 1'b1;

    fork
      begin
        #(phase + 3.5 * PCLK_PERIOD);
        preset_pin_n = 1'b1;
        if (kind == APB_RESET) begin
          wait (pclk_edges == reset_edge - 1);
          #(PCLK_PERIOD / 2);
          preset_pin_n = 1'b0;
          #(hold * PCLK_PERIOD);
          preset_pin_n = 1'b1;
          reset_finished = 1'b1;
        end
      end

      begin
        #(4.5 * CLK_PERIOD);
        rst_pin_n = 1'b1;
        if (kind == CORE_RESET) begin
          wait (clk_edges == reset_edge - 1);
          #(CLK_PERIOD / 2);
          rst_pin_n = 1'b0;
          #(hold * CLK_PERIOD);
          rst_pin_n = 1'b1;
          reset_finished = 1'b1;
        end
      end

      // The checks start once both resets have reached the block
      begin
        wait (block_rst_n === 1'b0 && block_presetn === 1'b0);
        tracking = 1'b1;
      end
    join_none

    // Run until the trial's reset has been released at the block, the status transfer has loaded snapshots
    // captured after that and has been quiet for two pclk cycles since, or past the limit
    forever begin
      @(posedge clk);
      if (reset_finished && block_rst_n === 1'b1 && block_presetn === 1'b1
          && fresh_loads >= FRESH_LOADS && $realtime - fresh_load_time > 2 * PCLK_PERIOD
          && (kind != NO_RESET || capture_edges.size() > ROUND && request_edges.size() > ROUND)) begin
        trial_done = 1'b1;
        break;
      end
      if ($realtime - start_time > TRIAL_LIMIT) begin
        break;
      end
    end
    tracking = 1'b0;

    // End with both domains in reset, so the next trial starts there
    disable fork;
    rst_pin_n = 1'b0;
    preset_pin_n = 1'b0;
    #(3 * PCLK_PERIOD);
    clocks_on = 1'b0;
    #(2 * PCLK_PERIOD);
  endtask

  // FAILURE CLASSES
  // One entry for each corner, kind, reset, hold and reset cycle, with the range of phases that failed
  int    class_count [string];
  real   class_first [string];
  real   class_last [string];
  string class_line [string];
  int    failed_trials = 0;
  int    failed_classes = 0;

  task automatic record(input int corner, input string kind, input reset_t reset, input int cycle, input int hold,
                        input real offset);
    string key;

    key = $sformatf("%s|%s|%s|%0d|%0d", corner_name[corner], kind, reset.name(), hold, cycle);
    if (!class_count.exists(key)) begin
      class_count[key] = 0;
      class_first[key] = offset;
      class_last[key] = offset;
      if (reset == NO_RESET) begin
        class_line[key] = $sformatf("%s, %s, no reset", corner_name[corner], kind);
      end else if (reset == CORE_RESET) begin
        class_line[key] = $sformatf("%s, %s, core reset cycle %0d, hold %0d cycles", corner_name[corner], kind,
                                    cycle, hold);
      end else begin
        class_line[key] = $sformatf("%s, %s, APB reset cycle %0d, hold %0d pclk cycles", corner_name[corner],
                                    kind, cycle, hold);
      end
    end
    class_count[key]++;
    if (offset < class_first[key]) begin
      class_first[key] = offset;
    end
    if (offset > class_last[key]) begin
      class_last[key] = offset;
    end
  endtask

  task automatic judge(input int corner, input reset_t reset, input int cycle, input int hold, input real offset);
    bit failed;

    failed = 1'b0;
    if (changed_before) begin
      record(corner, "snapshot changed in the pclk period before its load", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (changed_after) begin
      record(corner, "snapshot changed in the hold time after its load", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (unknown_snapshot) begin
      record(corner, "unknown snapshot loaded", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (not_captured) begin
      record(corner, "loaded snapshot not captured by the core", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (load_uncaptured) begin
      record(corner, "load without a capture", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (reset == NO_RESET && capture_unloaded) begin
      record(corner, "capture without a load", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (unknown_control) begin
      record(corner, "status_capture or status_load unknown", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (!trial_done) begin
      record(corner, "no load after the reset within the limit", reset, cycle, hold, offset);
      failed = 1'b1;
    end
    if (failed) begin
      failed_trials++;
    end
  endtask

  // SWEEP
  initial begin
    int  capture_edge;
    int  round_cycles;
    int  request_edge;
    int  round_pclk_cycles;
    int  offset_ps;
    int  window_phases;
    int  holds [2];
    real offset;
    real window;

    holds = '{MIN_HOLD, LONG_HOLD};
    #1;
    for (int corner = 0; corner < CORNERS; corner++) begin
      if (corner_core_fall[corner] <= corner_clock_to_q[corner] || corner_core_fall[corner] >= CLK_PERIOD
          || corner_apb_fall[corner] <= corner_clock_to_q[corner] || corner_apb_fall[corner] >= PCLK_PERIOD) begin
        $error("cdc-timed: %s: a reset reaches a flop outside the cycle of its sampling edge", corner_name[corner]);
      end
      window = corner_ack_fall[corner] - corner_clock_to_q[corner];
      window_phases = 0;
      for (int step = 0; step < PHASE_COUNT; step++) begin

        // Plain run, which gives the round's capture edge, its request edge and its length
        run_trial(corner, step * PHASE_STEP, NO_RESET, -1, 0);
        if (!trial_done) begin
          judge(corner, NO_RESET, 0, 0, step * PHASE_STEP);
          $error("cdc-timed: %s, start offset %.2f ns: the status transfer without reset did not run",
                 corner_name[corner], step * PHASE_STEP);
          continue;
        end
        capture_edge = capture_edges[ROUND - 1];
        round_cycles = capture_edges[ROUND] - capture_edge;
        request_edge = request_edges[ROUND - 1];
        round_pclk_cycles = request_edges[ROUND] - request_edge;

        // Phase: the first pclk edge at or after the capture edge, measured from it
        offset_ps = ($rtoi(step * PHASE_STEP * 1000.0 + 0.5) - capture_edge * CLK_PERIOD_PS) % PCLK_PERIOD_PS;
        if (offset_ps < 0) begin
          offset_ps += PCLK_PERIOD_PS;
        end
        offset = offset_ps / 1000.0;
        if (offset < window) begin
          window_phases++;
        end
        judge(corner, NO_RESET, 0, 0, offset);

        // The core reset moves over the clk edges of the round from three before its capture, the APB reset over
        // the pclk edges from the one that raised its request
        foreach (holds[index]) begin
          for (int cycle = FIRST_RESET_CYCLE; cycle <= round_cycles; cycle++) begin
            run_trial(corner, step * PHASE_STEP, CORE_RESET, capture_edge + cycle, holds[index]);
            judge(corner, CORE_RESET, cycle, holds[index], offset);
          end
          for (int cycle = 0; cycle <= round_pclk_cycles; cycle++) begin
            run_trial(corner, step * PHASE_STEP, APB_RESET, request_edge + cycle, holds[index]);
            judge(corner, APB_RESET, cycle, holds[index], offset);
          end
        end
      end
      $display("cdc-timed: %s: runt window 0.00 to %.2f ns after the status capture edge, %0d phases inside",
               corner_name[corner], window, window_phases);
      if (window_phases < MIN_WINDOW_PHASES) begin
        $error("cdc-timed: %s: only %0d phases inside the runt window", corner_name[corner], window_phases);
      end
    end

    foreach (class_count[key]) begin
      failed_classes++;
      $error("cdc-timed: FAIL %s, phase %.2f to %.2f ns, %0d trials", class_line[key], class_first[key],
             class_last[key], class_count[key]);
    end
    $display("cdc-timed: %0d trials, %0d failed in %0d classes", trial_count, failed_trials, failed_classes);
    $finish;
  end

endmodule
