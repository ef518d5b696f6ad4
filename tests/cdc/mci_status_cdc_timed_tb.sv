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
  // In the first round the pclk start offset moves the round's request edge against clk by the same step, over one
  // clk period. A later round reaches only part of that period from any start offset, because the first round's
  // length follows its phase, so there the start offset is held and the pclk cycle ending at the round's request
  // edge is stretched by the step instead.
  parameter real   PHASE_STEP = 0.01;
  parameter int    PHASE_COUNT = 870;
  parameter string SWEEP = "single";           // single, both or double resets
  parameter int    ROUND = 1;                  // capture whose round the resets are moved over
  parameter int    FIRST_RESET_CYCLE = -3;     // rst_n sampled low three edges before the capture edge
  parameter int    LONG_HOLD = 6;
  parameter int    SECOND_GAP_LAST = 20;       // last second core reset, in clk edges after the pin rose
  parameter int    FIRST_CORNER = 0;           // corners run, which lets a long sweep be split
  parameter int    LAST_CORNER = 3;
  localparam int MIN_HOLD = 2;
  localparam int MIN_WINDOW_PHASES = 5;        // phases each corner must place inside its runt window

  // The status copy is loaded through a crossing bounded by the pclk period with no hold check, so the snapshot
  // must stay still from one period before the loading edge to a little after it.
  parameter real LOAD_HOLD = 1.0;

  // A read shows a status value at most 40 pclk cycles old, so each loaded value is replaced within that time of
  // its capture, unless presetn cleared the copy in between.
  parameter int   AGE_CYCLES = 40;
  localparam real AGE_LIMIT = AGE_CYCLES * PCLK_PERIOD;

  // A trial without fault ends within about 1100 ns of its start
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

  real  stretch = 0.0;
  int   stretched_edge = -1;
  int   clk_edges;
  int   pclk_edges;

  always begin
    wait (clocks_on);
    #(phase);
    while (clocks_on) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
      if (pclk_edges == stretched_edge - 1) begin
        #(stretch);
      end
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
  bit   changed_before;
  bit   changed_after;
  bit   not_captured;
  bit   unknown_snapshot;
  bit   load_uncaptured;
  bit   too_old;
  real  loaded_capture;
  bit   capture_unloaded;
  bit   unknown_control;
  bit   early_capture;
  bit   early_release;
  bit   early_load;
  bit   early_request;
  bit   misplaced;
  real  apb_release;
  real  request_times [$];

  // Handshake levels at the last three edges of the side that takes them, this edge first
  logic [2:0] request_samples;
  logic [2:0] acknowledge_samples;
  real        acknowledge_sample_times [3];

  // A synchronizer that settles late (+sync_late, as tests/cdc/mci_sync_settling.sv takes it) sees its input as
  // it was one settling window before the edge, so its side is checked against that level too.
  real  settling_window = 0.5;
  bit   request_late;
  bit   acknowledge_late;
  logic request_before [$];
  real  request_change [$];
  logic acknowledge_before [$];
  real  acknowledge_change [$];

  function automatic bit selected_late(string path, string list);
    int start = 0;
    string part;

    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        part = list.substr(start, index - 1);
        start = index + 1;
        for (int position = 0; part.len() > 0 && position + part.len() <= path.len(); position++) begin
          if (path.substr(position, position + part.len() - 1) == part) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string list;

    void'($value$plusargs("sync_window=%f", settling_window));
    if ($value$plusargs("sync_late=%s", list)) begin
      request_late = selected_late($sformatf("%m.dut.u_status_req_sync"), list);
      acknowledge_late = selected_late($sformatf("%m.dut.u_status_ack_sync"), list);
    end
  end

  logic request_last;
  logic acknowledge_last;

  always @(dut.status_req) begin
    if (request_late) begin
      request_before.push_back(request_last);
      request_change.push_back($realtime);
    end
    request_last = dut.status_req;
  end

  always @(dut.status_ack) begin
    if (acknowledge_late) begin
      acknowledge_before.push_back(acknowledge_last);
      acknowledge_change.push_back($realtime);
    end
    acknowledge_last = dut.status_ack;
  end

  // Level one settling window before now, from the earliest change still inside the window
  function automatic logic settled_level(ref logic levels [$], ref real times [$], input logic level_now);
    while (times.size() > 0 && times[0] <= $realtime - settling_window) begin
      void'(times.pop_front());
      void'(levels.pop_front());
    end
    return levels.size() > 0 ? levels[0] : level_now;
  endfunction

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Values read here are those before the edge, since the block's flops update after it. Each side takes the
  // other's level through two flops of its own clock, so a level is acted on at the second edge after the one
  // that first sampled it, and never earlier.
  always @(posedge block_clk) begin
    request_samples = {request_samples[1:0],
                       request_late ? settled_level(request_before, request_change, dut.status_req) : dut.status_req};
    if (tracking) begin
      if ($isunknown(dut.status_capture)) begin
        unknown_control = 1'b1;
      end else if (dut.status_capture) begin
        if (request_samples[2] !== 1'b1) begin
          early_capture = 1'b1;
        end
        captured[status_count] = $realtime;
        capture_times.push_back($realtime);
        capture_edges.push_back(clk_edges);
      end
    end
  end

  // The acknowledge falls after its edge has shifted the samples in. A clear by the core reset is not checked.
  always @(negedge dut.status_ack) begin
    if (tracking && block_rst_n === 1'b1 && request_samples[2] !== 1'b0) begin
      early_release = 1'b1;
    end
  end

  // A request raised right after presetn follows the synchronizer's reset value, not a sampled acknowledge
  always @(dut.status_req) begin
    if (tracking && block_presetn === 1'b1 && apb_release < acknowledge_sample_times[2]
        && acknowledge_samples[2] !== !dut.status_req) begin
      early_request = 1'b1;
    end
    if (tracking && dut.status_req === 1'b1) begin
      request_edges.push_back(pclk_edges);
      request_times.push_back($realtime);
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

    acknowledge_samples = {acknowledge_samples[1:0],
                           acknowledge_late ? settled_level(acknowledge_before, acknowledge_change, dut.status_ack)
                                            : dut.status_ack};
    acknowledge_sample_times = '{$realtime, acknowledge_sample_times[0], acknowledge_sample_times[1]};
    if (tracking) begin
      value = status_snapshot;
      if ($isunknown(status_load)) begin
        unknown_control = 1'b1;
      end else if (status_load) begin
        if (acknowledge_samples[2] !== 1'b1) begin
          early_load = 1'b1;
        end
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
        if (loaded_capture >= 0.0 && $realtime - loaded_capture > AGE_LIMIT) begin
          too_old = 1'b1;
        end
        loaded_capture = captured.exists(value) ? captured[value] : -1.0;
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

  always @(posedge block_presetn) begin
    apb_release = $realtime;
  end

  always @(negedge block_presetn) begin
    loaded_capture = -1.0;
  end

  // TRIAL
  // Edges are counted from the trial's start, clk edges for rst_n and pclk edges for presetn. Each is the first
  // edge that samples its pin low, and a negative edge applies no reset.
  typedef struct {
    int core_edge;
    int core_hold;
    int second_edge;                           // a second core reset in the same trial
    int second_hold;
    int apb_edge;
    int apb_hold;
  } resets_t;

  localparam resets_t NO_RESETS = '{-1, 0, -1, 0, -1, 0};

  int  trial_count = 0;
  real start_time;
  bit  core_finished;
  bit  apb_finished;
  bit  trial_done;

  // Each pin falls half a cycle before its sampling edge, which must come after the block has left its last reset
  task automatic pulse_core_reset(input int edge_index, input int hold);
    if (clk_edges >= edge_index - 1) begin
      misplaced = 1'b1;
      return;
    end
    wait (clk_edges == edge_index - 1);
    #(CLK_PERIOD / 2);
    if (block_rst_n !== 1'b1) begin
      misplaced = 1'b1;
    end
    rst_pin_n = 1'b0;
    #(hold * CLK_PERIOD);
    rst_pin_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int edge_index, input int hold);
    if (pclk_edges >= edge_index - 1) begin
      misplaced = 1'b1;
      return;
    end
    wait (pclk_edges == edge_index - 1);
    #(PCLK_PERIOD / 2);
    if (block_presetn !== 1'b1) begin
      misplaced = 1'b1;
    end
    preset_pin_n = 1'b0;
    #(hold * PCLK_PERIOD);
    preset_pin_n = 1'b1;
  endtask

  task automatic run_trial(input int corner, input real offset, input real extra, input int extra_edge,
                           input resets_t resets);
    bit plain;

    plain = resets.core_edge < 0 && resets.apb_edge < 0;
    clock_to_q = corner_clock_to_q[corner];
    tree_delay = corner_ack_fall[corner];
    apb_tree_delay = corner_apb_fall[corner];
    phase = offset;
    stretch = extra;
    stretched_edge = extra_edge;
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
    request_times.delete();
    load_edges.delete();
    last_load = -1.0e9;
    snapshot_change = -1.0e9;
    last_release = -1.0e9;
    apb_release = -1.0e9;
    fresh_load_time = -1.0e9;
    fresh_loads = 0;
    request_samples = '0;
    acknowledge_samples = '0;
    acknowledge_sample_times = '{-1.0e9, -1.0e9, -1.0e9};
    changed_before = 1'b0;
    changed_after = 1'b0;
    not_captured = 1'b0;
    unknown_snapshot = 1'b0;
    load_uncaptured = 1'b0;
    too_old = 1'b0;
    loaded_capture = -1.0;
    capture_unloaded = 1'b0;
    unknown_control = 1'b0;
    early_capture = 1'b0;
    early_release = 1'b0;
    early_load = 1'b0;
    early_request = 1'b0;
    misplaced = 1'b0;
    core_finished = 1'b0;
    apb_finished = 1'b0;
    trial_done = 1'b0;
    clocks_on = 1'b1;

    fork
      begin
        #(phase + 3.5 * PCLK_PERIOD);
        preset_pin_n = 1'b1;
        if (resets.apb_edge >= 0) begin
          pulse_apb_reset(resets.apb_edge, resets.apb_hold);
        end
        apb_finished = 1'b1;
      end

      begin
        #(4.5 * CLK_PERIOD);
        rst_pin_n = 1'b1;
        if (resets.core_edge >= 0) begin
          pulse_core_reset(resets.core_edge, resets.core_hold);
        end
        if (resets.second_edge >= 0) begin
          pulse_core_reset(resets.second_edge, resets.second_hold);
        end
        core_finished = 1'b1;
      end

      // The checks start once both resets have reached the block
      begin
        wait (block_rst_n === 1'b0 && block_presetn === 1'b0);
        tracking = 1'b1;
      end
    join_none

    // Run until the trial's resets have been released at the block, the status transfer has loaded snapshots
    // captured after that and has been quiet for two pclk cycles since, or past the limit
    forever begin
      @(posedge clk);
      if (core_finished && apb_finished && block_rst_n === 1'b1 && block_presetn === 1'b1
          && fresh_loads >= FRESH_LOADS && $realtime - fresh_load_time > 2 * PCLK_PERIOD
          && (!plain || capture_edges.size() > ROUND && request_edges.size() > ROUND)) begin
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
  // One entry for each corner, kind and reset placement, with the range of phases that failed
  int    class_count [string];
  real   class_first [string];
  real   class_last [string];
  string class_line [string];
  int    failed_trials = 0;
  int    failed_classes = 0;

  task automatic record(input int corner, input string kind, input string resets, input real offset);
    string key;

    key = $sformatf("%s|%s|%s", corner_name[corner], kind, resets);
    if (!class_count.exists(key)) begin
      class_count[key] = 0;
      class_first[key] = offset;
      class_last[key] = offset;
      class_line[key] = $sformatf("%s, %s, %s", corner_name[corner], kind, resets);
    end
    class_count[key]++;
    if (offset < class_first[key]) begin
      class_first[key] = offset;
    end
    if (offset > class_last[key]) begin
      class_last[key] = offset;
    end
  endtask

  task automatic judge(input int corner, input string resets, input real offset, input bit plain);
    bit failed;

    failed = 1'b0;
    if (changed_before) begin
      record(corner, "snapshot changed in the pclk period before its load", resets, offset);
      failed = 1'b1;
    end
    if (changed_after) begin
      record(corner, "snapshot changed in the hold time after its load", resets, offset);
      failed = 1'b1;
    end
    if (unknown_snapshot) begin
      record(corner, "unknown snapshot loaded", resets, offset);
      failed = 1'b1;
    end
    if (not_captured) begin
      record(corner, "loaded snapshot not captured by the core", resets, offset);
      failed = 1'b1;
    end
    if (load_uncaptured) begin
      record(corner, "load without a capture", resets, offset);
      failed = 1'b1;
    end
    if (too_old) begin
      record(corner, $sformatf("status copy older than %0d pclk cycles at its next load", AGE_CYCLES), resets, offset);
      failed = 1'b1;
    end
    if (plain && capture_unloaded) begin
      record(corner, "capture without a load", resets, offset);
      failed = 1'b1;
    end
    if (early_capture) begin
      record(corner, "capture before two clk edges had sampled the request", resets, offset);
      failed = 1'b1;
    end
    if (early_release) begin
      record(corner, "acknowledge cleared before two clk edges had sampled the request low", resets, offset);
      failed = 1'b1;
    end
    if (early_load) begin
      record(corner, "load before two pclk edges had sampled the acknowledge", resets, offset);
      failed = 1'b1;
    end
    if (early_request) begin
      record(corner, "request changed before two pclk edges had sampled the acknowledge", resets, offset);
      failed = 1'b1;
    end
    if (unknown_control) begin
      record(corner, "status_capture or status_load unknown", resets, offset);
      failed = 1'b1;
    end
    if (misplaced) begin
      record(corner, "reset could not be placed", resets, offset);
      failed = 1'b1;
    end
    if (!trial_done) begin
      record(corner, "no load after the reset within the limit", resets, offset);
      failed = 1'b1;
    end
    if (failed) begin
      failed_trials++;
    end
  endtask

  // Time of a pclk edge from the trial's start, stretch included
  function automatic real pclk_edge_time(input int index, input real offset, input real extra, input int extra_edge);
    return offset + index * PCLK_PERIOD + (extra_edge >= 0 && index >= extra_edge ? extra : 0.0);
  endfunction

  // SWEEP
  initial begin
    int      capture_edge;
    int      round_cycles;
    int      request_edge;
    int      round_pclk_cycles;
    int      offset_ps;
    int      step_ps;
    int      clk_phases;
    int      round_ps;
    int      window_phases;
    int      holds [2];
    int      stretch_edge;
    int      first_apb_edge;
    bit      round_phases [int];
    real     start;
    real     extra;
    real     offset;
    real     window;
    real     core_start;
    real     core_end;
    resets_t resets;

    holds = '{MIN_HOLD, LONG_HOLD};
    step_ps = $rtoi(PHASE_STEP * 1000.0 + 0.5);
    clk_phases = CLK_PERIOD_PS / step_ps;
    if (SWEEP != "single" && SWEEP != "both" && SWEEP != "double") begin
      $error("cdc-timed: no sweep named %s", SWEEP);
      $finish;
    end
    #1;
    for (int corner = FIRST_CORNER; corner <= LAST_CORNER; corner++) begin
      if (corner_core_fall[corner] <= corner_clock_to_q[corner] || corner_core_fall[corner] >= CLK_PERIOD
          || corner_apb_fall[corner] <= corner_clock_to_q[corner] || corner_apb_fall[corner] >= PCLK_PERIOD) begin
        $error("cdc-timed: %s: a reset reaches a flop outside the cycle of its sampling edge", corner_name[corner]);
      end
      window = corner_ack_fall[corner] - corner_clock_to_q[corner];
      window_phases = 0;
      round_phases.delete();

      // A later round is reached through the stretch, placed on its request edge of a run without it
      stretch_edge = -1;
      if (ROUND > 1) begin
        run_trial(corner, 0.0, 0.0, -1, NO_RESETS);
        if (!trial_done || request_edges.size() < ROUND) begin
          $error("cdc-timed: %s: round %0d not reached without reset", corner_name[corner], ROUND);
          continue;
        end
        stretch_edge = request_edges[ROUND - 1];
      end

      for (int step = 0; step < PHASE_COUNT; step++) begin
        start = ROUND > 1 ? 0.0 : step * PHASE_STEP;
        extra = ROUND > 1 ? step * PHASE_STEP : 0.0;

        // Plain run, which gives the round's capture edge, its request edge and its length
        run_trial(corner, start, extra, stretch_edge, NO_RESETS);
        if (!trial_done) begin
          judge(corner, "no reset", step * PHASE_STEP, 1'b1);
          $error("cdc-timed: %s, step %.2f ns: the status transfer without reset did not run", corner_name[corner],
                 step * PHASE_STEP);
          continue;
        end
        capture_edge = capture_edges[ROUND - 1];
        round_cycles = capture_edges[ROUND] - capture_edge;
        request_edge = request_edges[ROUND - 1];
        round_pclk_cycles = request_edges[ROUND] - request_edge;
        if (ROUND > 1 && request_edge != stretch_edge) begin
          $error("cdc-timed: %s, stretch %.2f ns: the stretch moved the round's request edge", corner_name[corner],
                 extra);
          continue;
        end

        // Round's phase: its request edge after the last clk edge
        round_ps = $rtoi((request_times[ROUND - 1] - start_time - clock_to_q) * 1000.0 + 0.5) % CLK_PERIOD_PS;
        round_phases[round_ps / step_ps] = 1'b1;

        // Phase: the first pclk edge at or after the capture edge, measured from it
        offset_ps = ($rtoi((start + extra) * 1000.0 + 0.5) - capture_edge * CLK_PERIOD_PS) % PCLK_PERIOD_PS;
        if (offset_ps < 0) begin
          offset_ps += PCLK_PERIOD_PS;
        end
        offset = offset_ps / 1000.0;
        if (offset < window) begin
          window_phases++;
        end
        judge(corner, "no reset", offset, 1'b1);

        case (SWEEP)

          // The core reset moves over the clk edges of the round from three before its capture, the APB reset
          // over the pclk edges from the one that raised its request
          "single": begin
            foreach (holds[index]) begin
              for (int cycle = FIRST_RESET_CYCLE; cycle <= round_cycles; cycle++) begin
                resets = NO_RESETS;
                resets.core_edge = capture_edge + cycle;
                resets.core_hold = holds[index];
                run_trial(corner, start, extra, stretch_edge, resets);
                judge(corner, $sformatf("core reset cycle %0d, hold %0d cycles", cycle, holds[index]), offset,
                      1'b0);
              end
              for (int cycle = 0; cycle <= round_pclk_cycles; cycle++) begin
                resets = NO_RESETS;
                resets.apb_edge = request_edge + cycle;
                resets.apb_hold = holds[index];
                run_trial(corner, start, extra, stretch_edge, resets);
                judge(corner, $sformatf("APB reset cycle %0d, hold %0d pclk cycles", cycle, holds[index]), offset,
                      1'b0);
              end
            end
          end

          // The core reset moves as above, and presetn over every pclk edge at which its reset overlaps the
          // core's at the block. Its edge is counted from the first pclk edge at or after the core's.
          "both": begin
            foreach (holds[core_index]) begin
              foreach (holds[apb_index]) begin
                for (int cycle = FIRST_RESET_CYCLE; cycle <= round_cycles; cycle++) begin
                  core_start = (capture_edge + cycle) * CLK_PERIOD;
                  core_end = (capture_edge + cycle + holds[core_index] + 1) * CLK_PERIOD;
                  first_apb_edge = 0;
                  while (pclk_edge_time(first_apb_edge, start, extra, stretch_edge) < core_start) begin
                    first_apb_edge++;
                  end
                  for (int apb_edge = first_apb_edge - holds[apb_index] - 2; apb_edge <= first_apb_edge + 4;
                       apb_edge++) begin
                    if (pclk_edge_time(apb_edge, start, extra, stretch_edge) >= core_end
                        || pclk_edge_time(apb_edge + holds[apb_index] + 1, start, extra, stretch_edge)
                           <= core_start) begin
                      continue;
                    end
                    resets = NO_RESETS;
                    resets.core_edge = capture_edge + cycle;
                    resets.core_hold = holds[core_index];
                    resets.apb_edge = apb_edge;
                    resets.apb_hold = holds[apb_index];
                    run_trial(corner, start, extra, stretch_edge, resets);
                    judge(corner, $sformatf({"core reset cycle %0d, hold %0d cycles, APB reset %0d pclk edges from it,",
                                             " hold %0d pclk cycles"}, cycle, holds[core_index],
                                            apb_edge - first_apb_edge, holds[apb_index]),
                          offset, 1'b0);
                  end
                end
              end
            end
          end

          // The first core reset moves as above, and a second one over the clk edges from the first that can
          // release the block in between to SECOND_GAP_LAST edges after the pin was sampled high
          "double": begin
            foreach (holds[first_index]) begin
              foreach (holds[second_index]) begin
                for (int cycle = FIRST_RESET_CYCLE; cycle <= round_cycles; cycle++) begin
                  for (int gap = 2; gap <= SECOND_GAP_LAST; gap++) begin
                    resets = NO_RESETS;
                    resets.core_edge = capture_edge + cycle;
                    resets.core_hold = holds[first_index];
                    resets.second_edge = resets.core_edge + holds[first_index] + gap;
                    resets.second_hold = holds[second_index];
                    run_trial(corner, start, extra, stretch_edge, resets);
                    judge(corner, $sformatf("core reset cycles %0d and %0d, holds %0d and %0d cycles", cycle,
                                            cycle + holds[first_index] + gap, holds[first_index],
                                            holds[second_index]),
                          offset, 1'b0);
                  end
                end
              end
            end
          end

        endcase
      end
      $display("cdc-timed: %s: runt window 0.00 to %.2f ns after the status capture edge, %0d phases inside",
               corner_name[corner], window, window_phases);
      $display("cdc-timed: %s: round %0d starts at %0d of %0d clk phases", corner_name[corner], ROUND,
               round_phases.num(), clk_phases);
      if (window_phases < MIN_WINDOW_PHASES) begin
        $error("cdc-timed: %s: only %0d phases inside the runt window", corner_name[corner], window_phases);
      end
      if (round_phases.num() < clk_phases) begin
        $error("cdc-timed: %s: round %0d starts at only %0d of %0d clk phases", corner_name[corner], ROUND,
               round_phases.num(), clk_phases);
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
