`timescale 1ns / 1ps

module mci_cfg_cdc_timed_tb;
  import mci_pkg::*;

  // Reset tree of the release 1.2 layout at the slow and fast corners, in ns
  parameter real SLOW_ACK_FALL_MIN = 1.93;
  parameter real SLOW_ACK_FALL_MAX = 2.23;
  parameter real SLOW_ACK_CLOCK_TO_Q = 0.40;
  parameter real SLOW_UPDATE_FALL_MIN = 2.17;
  parameter real SLOW_UPDATE_FALL_MAX = 2.51;
  parameter real FAST_ACK_FALL_MIN = 0.80;
  parameter real FAST_ACK_FALL_MAX = 0.92;
  parameter real FAST_ACK_CLOCK_TO_Q = 0.17;
  parameter real FAST_UPDATE_FALL_MIN = 0.90;
  parameter real FAST_UPDATE_FALL_MAX = 1.03;

  localparam real CLK_PERIOD = 8.70;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  CLK_PERIOD_PS = 8700;
  localparam int  PCLK_PERIOD_PS = 20000;

  // SWEEP
  // The pclk start offset moves the first pclk edge after the capture edge by the same step, over one clk period.
  parameter real PHASE_STEP = 0.01;
  parameter int  PHASE_COUNT = 870;
  parameter int  FIRST_RESET_CYCLE = -3;       // rst_n sampled low three edges before the capture edge
  parameter int  LONG_HOLD = 6;
  localparam int MIN_HOLD = 2;
  localparam int MIN_WINDOW_PHASES = 5;        // phases each corner must place inside its runt window

  // A plain transfer ends well within 200 ns of the commit. The limit adds the longest reset in the sweep, its
  // release and a second transfer after it.
  parameter real BUSY_LIMIT = 600.0;

  // BUSY of a transfer without a core reset, in pclk cycles from the edge that takes the commit, as the interface
  // gives it for synchronizers that settle in time
  parameter int  BUSY_PLAIN_MIN = 8;
  parameter int  BUSY_PLAIN_MAX = 10;
  parameter int  BUSY_LATE_MAX = 12;           // when a synchronizer settles late (+sync_late)

  // READY_OWN_RESET clears core_ready from a reset net of its own, READY_SKEW ns after cfg_ack clears
  parameter bit  READY_OWN_RESET = 1'b0;
  parameter real READY_SKEW = 0.0;

  localparam int COMMIT_EDGE = 10;             // pclk edge that takes the commit
  localparam int QUIET_CYCLES = 12;            // clk cycles watched after the release

  // CORNERS
  localparam int CORNERS = 4;
  string corner_name [CORNERS] = '{"slow min", "slow max", "fast min", "fast max"};
  real   corner_ack_fall [CORNERS];
  real   corner_update_fall [CORNERS];
  real   corner_clock_to_q [CORNERS];

  initial begin
    corner_ack_fall = '{SLOW_ACK_FALL_MIN, SLOW_ACK_FALL_MAX, FAST_ACK_FALL_MIN, FAST_ACK_FALL_MAX};
    corner_update_fall = '{SLOW_UPDATE_FALL_MIN, SLOW_UPDATE_FALL_MAX, FAST_UPDATE_FALL_MIN, FAST_UPDATE_FALL_MAX};
    corner_clock_to_q = '{SLOW_ACK_CLOCK_TO_Q, SLOW_ACK_CLOCK_TO_Q, FAST_ACK_CLOCK_TO_Q, FAST_ACK_CLOCK_TO_Q};
  end

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic preset_pin_n = 1'b0;
  logic block_clk;
  logic block_pclk;
  logic core_reset_n;
  logic block_rst_n;
  logic block_presetn;
  bit   clocks_on = 1'b0;
  real  phase = 0.0;
  real  clock_to_q = 0.0;
  real  tree_delay = 1.0;
  real  update_lag = 0.0;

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

  // The reset synchronizers run on the pin clocks and the block on copies late by cfg_ack's clock-to-Q, so every
  // flop of the block changes its output that long after the edge. The core reset then reaches the block with the
  // table's delay from the capture edge to cfg_ack falling, so cfg_ack's runt lasts exactly as long as in the
  // layout. cfg_update falls later under reset than cfg_ack, so that output is delayed by the difference between the
  // two falling figures. Its rise moves by the same 0.1 to 0.3 ns, far from the next edge.
  // All four are transport delays.
  always @(clk) block_clk <= #(clock_to_q) clk;
  always @(pclk) block_pclk <= #(clock_to_q) pclk;
  always @(core_reset_n) block_rst_n <= #(tree_delay) core_reset_n;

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
    .rst_out_n (block_presetn)
  );

  // BLOCK
  logic        commit = 1'b0;
  mci_config_t shadow = CONFIG_RESET;
  logic        cfg_busy;
  logic        cfg_dropped;
  logic        status_load;
  mci_status_t status_snapshot;
  logic        cfg_update;
  logic        update_seen;
  mci_config_t cfg_data;
  mci_status_t status = '0;

  mci_cfg_cdc dut (
    .clk             (block_clk),
    .rst_n           (block_rst_n),
    .pclk            (block_pclk),
    .presetn         (block_presetn),
    .scan_en         (1'b0),
    .commit          (commit),
    .shadow          (shadow),
    .cfg_busy        (cfg_busy),
    .cfg_dropped     (cfg_dropped),
    .status_load     (status_load),
    .status_snapshot (status_snapshot),
    .cfg_update      (cfg_update),
    .cfg_data        (cfg_data),
    .status          (status)
  );

  always @(cfg_update) update_seen <= #(update_lag) cfg_update;

  // CORE READY ON ITS OWN RESET
  // The block has one rst_n, so the skewed flop is a copy in the bench that overrides the block's own.
  logic ready_rst_n;
  logic ready_copy;

  always @(core_reset_n) ready_rst_n <= #(tree_delay + READY_SKEW) core_reset_n;

  always @(posedge block_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= 1'b1;
    end
  end

  initial begin
    if (READY_OWN_RESET) begin
      force dut.core_ready = ready_copy;
    end
  end

  // MONITORS
  bit          watching = 1'b0;
  bit          reset_seen;
  bit          released;
  bit          taken_before;
  bit          taken_after;
  bit          ended_uncaptured;
  bit          busy_fell;
  bit          busy_again;
  bit          late_capture;
  bit          request_held;
  bit          ack_before;
  bit          ack_twice;
  bit          wrong_value;
  bit          unknown;
  real         commit_time;
  real         busy_fall_time;
  int          busy_fall_edge;
  int          clk_edges;
  int          first_update_edge;
  int          busy_max = BUSY_PLAIN_MAX;
  int          busy_shortest = 0;
  int          busy_longest = 0;
  mci_config_t expected;
  mci_config_t seen_value;

  always @(posedge clk) begin
    clk_edges++;
  end

  // Edge that first samples the reset pin low, and the rise of DROPPED after it
  real reset_sample_time = -1.0;
  real dropped_rise_time = -1.0;
  bit  pin_low_sampled;

  always @(posedge clk) begin
    if (rst_pin_n === 1'b0 && !pin_low_sampled) begin
      reset_sample_time = $realtime;
    end
    pin_low_sampled = rst_pin_n === 1'b0;
  end

  always @(posedge cfg_dropped) begin
    if (watching) begin
      dropped_rise_time = $realtime;
    end
  end

  // The core takes cfg_update at its own edges, and only while out of reset
  always @(posedge block_clk) begin
    if (watching && block_rst_n === 1'b1) begin
      if ($isunknown(update_seen)) begin
        unknown = 1'b1;
      end else if (update_seen) begin
        if (first_update_edge < 0) begin
          first_update_edge = clk_edges;
        end
        if (busy_fell) begin
          late_capture = 1'b1;
        end
        if (!reset_seen) begin
          taken_before = 1'b1;
        end else if (released) begin
          taken_after = 1'b1;
        end
        if (cfg_data !== expected) begin
          wrong_value = 1'b1;
          seen_value = cfg_data;
        end
      end
    end
  end

  always @(negedge block_rst_n) begin
    if (watching) begin
      reset_seen = 1'b1;
    end
  end

  always @(posedge block_rst_n) begin
    if (watching && reset_seen) begin
      released = 1'b1;
    end
  end

  // A transfer may end only once the core has taken the commit
  always @(negedge dut.cfg_req) begin
    if (watching && !(taken_before || taken_after)) begin
      ended_uncaptured = 1'b1;
    end
  end

  always @(negedge cfg_busy) begin
    if (watching) begin
      if (!(taken_before || taken_after)) begin
        ended_uncaptured = 1'b1;
      end
      if (!busy_fell) begin
        busy_fell = 1'b1;
        busy_fall_time = $realtime;
        busy_fall_edge = clk_edges;
      end
    end
  end

  always @(posedge cfg_busy) begin
    if (watching && busy_fell) begin
      busy_again = 1'b1;
    end
  end

  // The acknowledge reaches the filter through two flops and must be seen at two successive edges, so the request
  // falls two pclk edges after two successive samples of it high, at the earliest. A late acknowledge synchronizer
  // (+sync_late) samples it one settling window early.
  real  settling_window = 0.5;
  bit   acknowledge_late;
  logic acknowledge_last;
  logic acknowledge_levels [$];
  real  acknowledge_times [$];
  logic [3:0] acknowledge_samples;
  bit   early_clear;

  initial begin
    string list;
    string part;
    string path;
    int    start;

    path = $sformatf("%m.dut.u_cfg_ack_sync");
    void'($value$plusargs("sync_window=%f", settling_window));
    if ($value$plusargs("sync_late=%s", list)) begin
      start = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          part = list.substr(start, index - 1);
          start = index + 1;
          for (int position = 0; part.len() > 0 && position + part.len() <= path.len(); position++) begin
            if (path.substr(position, position + part.len() - 1) == part) begin
              acknowledge_late = 1'b1;
            end
          end
        end
      end
    end
  end

  always @(dut.cfg_ack) begin
    if (acknowledge_late) begin
      acknowledge_levels.push_back(acknowledge_last);
      acknowledge_times.push_back($realtime);
    end
    acknowledge_last = dut.cfg_ack;
  end

  function automatic logic acknowledge_seen();
    while (acknowledge_times.size() > 0 && acknowledge_times[0] <= $realtime - settling_window) begin
      void'(acknowledge_times.pop_front());
      void'(acknowledge_levels.pop_front());
    end
    return acknowledge_levels.size() > 0 ? acknowledge_levels[0] : dut.cfg_ack;
  endfunction

  always @(posedge block_pclk) begin
    acknowledge_samples = {acknowledge_samples[2:0], acknowledge_late ? acknowledge_seen() : dut.cfg_ack};
  end

  always @(negedge dut.cfg_req) begin
    if (watching && block_presetn === 1'b1 && acknowledge_samples[3:2] !== 2'b11) begin
      early_clear = 1'b1;
    end
  end

  // An acknowledge seen at two successive pclk edges ends the request at the second, whatever the core reset does
  always @(posedge block_pclk) begin
    if (watching) begin
      if (ack_twice && dut.cfg_req !== 1'b0) begin
        request_held = 1'b1;
      end
      ack_twice = ack_before && dut.cfg_ack_sync === 1'b1 && dut.cfg_req === 1'b1;
      ack_before = dut.cfg_ack_sync === 1'b1;
    end
  end

  // TRIAL
  // reset_edge is the clk edge, counted from the trial's start, that first samples rst_n low, and a negative
  // value runs the transfer without a core reset.
  int          trial_count = 0;
  mci_config_t previous = CONFIG_RESET;
  real         start_time;

  function automatic mci_config_t next_value(int number);
    logic [63:0] mixed;
    logic [$bits(mci_config_t) - 1:0] value;

    mixed = 64'h9e37_79b9_7f4a_7c15 * (number + 1);
    value = mixed[63 -: $bits(mci_config_t)];
    while (value == CONFIG_RESET || value == previous) begin
      value = value + 1'b1;
    end
    return mci_config_t'(value);
  endfunction

  task automatic run_trial(input int corner, input real offset, input int reset_edge, input int hold);
    mci_config_t value;
    int          release_edge;

    clock_to_q = corner_clock_to_q[corner];
    tree_delay = corner_ack_fall[corner];
    update_lag = corner_update_fall[corner] - corner_ack_fall[corner];
    phase = offset;
    value = next_value(trial_count);
    trial_count++;

    // Both domains in reset from their first edges
    rst_pin_n = 1'b0;
    preset_pin_n = 1'b0;
    commit = 1'b0;
    clk_edges = -1;
    start_time = $realtime;
    commit_time = start_time + phase + COMMIT_EDGE * PCLK_PERIOD;
    release_edge = reset_edge < 0 ? 0 : reset_edge + hold + 1;
    expected = value;
    reset_seen = 1'b0;
    released = 1'b0;
    taken_before = 1'b0;
    taken_after = 1'b0;
    ended_uncaptured = 1'b0;
    busy_fell = 1'b0;
    busy_fall_edge = 0;
    busy_again = 1'b0;
    late_capture = 1'b0;
    request_held = 1'b0;
    ack_before = 1'b0;
    ack_twice = 1'b0;
    wrong_value = 1'b0;
    unknown = 1'b0;
    first_update_edge = -1;
    dropped_rise_time = -1.0;
    early_clear = 1'b0;
    clocks_on = 1'b1;

    fork
      begin
        #(phase + 3.5 * PCLK_PERIOD);
        preset_pin_n = 1'b1;

        // Commit
        #((COMMIT_EDGE - 4) * PCLK_PERIOD);
        if (cfg_busy !== 1'b0) begin
          $error("cdc-timed: %s, start offset %.2f ns: the block is busy at the commit", corner_name[corner], offset);
        end
        commit = 1'b1;
        shadow = value;
        #(PCLK_PERIOD);
        commit = 1'b0;
        shadow = ~value;
      end

      // Core reset, the trial's own sampled first at reset_edge
      begin
        #(4.5 * CLK_PERIOD);
        rst_pin_n = 1'b1;
        if (reset_edge >= 0) begin
          wait (clk_edges == reset_edge - 1);
          #(CLK_PERIOD / 2);
          rst_pin_n = 1'b0;
          #(hold * CLK_PERIOD);
          rst_pin_n = 1'b1;
        end
      end

      // The checks start once the start-up resets have released
      begin
        #(phase + (COMMIT_EDGE - 0.5) * PCLK_PERIOD);
        watching = 1'b1;
      end
    join_none

    // Run until the busy flag has fallen and both it and the core reset have been quiet for a while, or past the
    // limit
    while (!(busy_fell && clk_edges >= release_edge + QUIET_CYCLES && clk_edges >= busy_fall_edge + QUIET_CYCLES)
           && $realtime - commit_time < BUSY_LIMIT) begin
      @(posedge clk);
    end
    watching = 1'b0;
    previous = value;
    clocks_on = 1'b0;
    wait fork;
    #(2 * PCLK_PERIOD);
  endtask

  // FAILURE CLASSES
  // One entry for each corner, kind, hold and reset cycle, with the range of phases that failed
  int    class_count [string];
  real   class_first [string];
  real   class_last [string];
  string class_line [string];
  int    failed_trials = 0;
  int    failed_classes = 0;

  task automatic record(input int corner, input string kind, input int cycle, input int hold, input real offset);
    string key;

    key = $sformatf("%s|%s|%0d|%0d", corner_name[corner], kind, hold, cycle);
    if (!class_count.exists(key)) begin
      class_count[key] = 0;
      class_first[key] = offset;
      class_last[key] = offset;
      if (hold == 0) begin
        class_line[key] = $sformatf("%s, %s, no core reset", corner_name[corner], kind);
      end else begin
        class_line[key] = $sformatf("%s, %s, reset cycle %0d, hold %0d cycles", corner_name[corner], kind, cycle,
                                    hold);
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

  task automatic judge(input int corner, input int cycle, input int hold, input real offset);
    bit failed;
    int busy_cycles;

    failed = 1'b0;
    busy_cycles = $rtoi((busy_fall_time - commit_time) / PCLK_PERIOD + 0.5);
    if (ended_uncaptured) begin
      record(corner, "runt acknowledge ended the transfer", cycle, hold, offset);
      failed = 1'b1;
    end
    if (!(taken_before || taken_after)) begin
      record(corner, "commit lost", cycle, hold, offset);
      failed = 1'b1;
    end
    if (request_held) begin
      record(corner, "request held past a twice-seen acknowledge", cycle, hold, offset);
      failed = 1'b1;
    end
    if (early_clear) begin
      record(corner, "request cleared before two successive samples of the acknowledge had passed the filter", cycle, hold, offset);
      failed = 1'b1;
    end
    if (!busy_fell || busy_fall_time - commit_time > BUSY_LIMIT) begin
      record(corner, "busy past the limit", cycle, hold, offset);
      failed = 1'b1;
    end
    if (hold == 0 && busy_fell && (busy_cycles < BUSY_PLAIN_MIN || busy_cycles > busy_max)) begin
      record(corner, $sformatf("busy for %0d cycles", busy_cycles), cycle, hold, offset);
      failed = 1'b1;
    end
    if (hold == 0 && busy_fell) begin
      if (busy_shortest == 0 || busy_cycles < busy_shortest) begin
        busy_shortest = busy_cycles;
      end
      if (busy_cycles > busy_longest) begin
        busy_longest = busy_cycles;
      end
    end
    if (wrong_value) begin
      record(corner, "cfg_update with a wrong value", cycle, hold, offset);
      failed = 1'b1;
    end
    if (unknown) begin
      record(corner, "cfg_update unknown", cycle, hold, offset);
      failed = 1'b1;
    end
    if (late_capture) begin
      record(corner, "capture after busy fell", cycle, hold, offset);
      failed = 1'b1;
    end
    if (busy_again) begin
      record(corner, "busy rose again after it fell", cycle, hold, offset);
      failed = 1'b1;
    end

    // DROPPED must report a commit that the core took before the reset and not after it, since the reset clears
    // a commit that waits for its frame start. A commit taken on both sides of the reset may be reported.
    if (cfg_dropped !== 1'b1 && cfg_dropped !== 1'b0) begin
      record(corner, "dropped unknown", cycle, hold, offset);
      failed = 1'b1;
    end else if (hold == 0 && cfg_dropped) begin
      record(corner, "dropped without a core reset", cycle, hold, offset);
      failed = 1'b1;
    end else if (reset_seen && taken_before && !taken_after && !cfg_dropped) begin
      record(corner, "commit cleared by the core reset and not reported", cycle, hold, offset);
      failed = 1'b1;
    end else if (taken_after && !taken_before && cfg_dropped) begin
      record(corner, "dropped for a commit taken after the core reset", cycle, hold, offset);
      failed = 1'b1;
    end

    // The interface sets DROPPED at most four pclk cycles after the edge that samples rst_n low
    if (hold != 0 && dropped_rise_time >= 0.0 && dropped_rise_time - reset_sample_time > 4 * PCLK_PERIOD) begin
      record(corner, "dropped set later than four pclk cycles after the core reset", cycle, hold, offset);
      failed = 1'b1;
    end
    if (failed) begin
      failed_trials++;
    end
  endtask

  // SWEEP
  initial begin
    int  capture_edge;
    int  last_cycle;
    int  offset_ps;
    int  window_phases;
    int  holds [2];
    real offset;
    real window;

    holds = '{MIN_HOLD, LONG_HOLD};
    if ($test$plusargs("sync_late")) begin
      busy_max = BUSY_LATE_MAX;
    end
    #1;
    for (int corner = 0; corner < CORNERS; corner++) begin
      if (READY_OWN_RESET && corner_ack_fall[corner] + READY_SKEW <= 0.0) begin
        $error("cdc-timed: %s: core_ready would clear before the edge that samples rst_n low",
               corner_name[corner]);
      end
      window = corner_ack_fall[corner] - corner_clock_to_q[corner];
      window_phases = 0;
      for (int step = 0; step < PHASE_COUNT; step++) begin

        // Plain transfer, which gives the capture edge and the end of the transfer
        run_trial(corner, step * PHASE_STEP, -1, 0);
        if (first_update_edge < 0 || !busy_fell) begin
          judge(corner, 0, 0, step * PHASE_STEP);
          $error("cdc-timed: %s, start offset %.2f ns: the transfer without reset did not complete",
                 corner_name[corner], step * PHASE_STEP);
          continue;
        end
        capture_edge = first_update_edge - 1;
        last_cycle = $rtoi((busy_fall_time - start_time) / CLK_PERIOD) - capture_edge + 1;

        // Phase: the first pclk edge at or after the capture edge, measured from it
        offset_ps = ($rtoi(step * PHASE_STEP * 1000.0 + 0.5) - capture_edge * CLK_PERIOD_PS) % PCLK_PERIOD_PS;
        if (offset_ps < 0) begin
          offset_ps += PCLK_PERIOD_PS;
        end
        offset = offset_ps / 1000.0;
        if (offset < window) begin
          window_phases++;
        end
        judge(corner, 0, 0, offset);

        foreach (holds[index]) begin
          for (int cycle = FIRST_RESET_CYCLE; cycle <= last_cycle; cycle++) begin
            run_trial(corner, step * PHASE_STEP, capture_edge + cycle, holds[index]);
            judge(corner, cycle, holds[index], offset);
          end
        end
      end
      $display("cdc-timed: %s: runt window 0.00 to %.2f ns after the capture edge, %0d phases inside",
               corner_name[corner], window, window_phases);
      if (window_phases < MIN_WINDOW_PHASES) begin
        $error("cdc-timed: %s: only %0d phases inside the runt window", corner_name[corner], window_phases);
      end
    end

    $display("cdc-timed: busy for %0d to %0d pclk cycles without a core reset, bound %0d to %0d", busy_shortest,
             busy_longest, BUSY_PLAIN_MIN, busy_max);
    if (READY_OWN_RESET) begin
      $display("cdc-timed: core_ready cleared %.2f ns after cfg_ack", READY_SKEW);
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
