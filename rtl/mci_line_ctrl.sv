// Line control with strobe acceptance, configuration, stream receivers and the readable state of every row.
module mci_line_ctrl
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,      // reset pin, for the ready registers
  input  logic        scan_en,
  input  logic        tc_frame_start,
  input  logic        tc_line_start,
  input  logic        row0_valid,
  input  logic        row0_sof,
  input  logic        row0_sol,
  input  logic [63:0] row0_data,
  output logic        row0_ready,
  input  logic        row1_valid,
  input  logic        row1_sof,
  input  logic        row1_sol,
  input  logic [63:0] row1_data,
  output logic        row1_ready,
  input  logic        vec_valid,
  input  logic        vec_sof,
  input  logic        vec_sol,
  input  logic [31:0] vec_data,
  output logic        vec_ready,
  input  logic        cfg_update,
  input  mci_config_t cfg_data,
  input  logic [15:0] fallback,
  input  logic [15:0] missing_colocated,
  input  logic [15:0] missing_late,
  output logic        line_accept,
  output logic [9:0]  next_line_y,
  output logic        line_start,
  output logic [9:0]  line_y,
  output logic [2:0]  line_macro,
  output logic        frame_start,
  output logic [5:0]  row_ok_prev,
  output logic [5:0]  row_ok_next,
  output logic [2:0]  vec_ok,
  output mci_config_t cfg,
  output logic        row0_wr_en,
  output logic [2:0]  row0_wr_macro,
  output logic [8:0]  row0_wr_addr,
  output logic [63:0] row0_wr_data,
  output logic        row1_wr_en,
  output logic [2:0]  row1_wr_macro,
  output logic [8:0]  row1_wr_addr,
  output logic [63:0] row1_wr_data,
  output logic        vec_wr_en,
  output logic [1:0]  vec_wr_macro,
  output logic [7:0]  vec_wr_addr,
  output logic [31:0] vec_wr_data,
  output mci_status_t status
);

  // The reads of a line are over by this edge after its start, and the freed macros take refill words from T + 1380.
  localparam logic [10:0] READS_DONE_AGE = 11'd1377;

  logic        frame_strobe;
  logic        line_strobe;
  logic [10:0] line_age;
  logic        frame_seen;
  logic [9:0]  lines_started;
  logic [2:0]  next_macro;
  logic [9:0]  lines_done;
  logic [9:0]  row_limit;
  logic [6:0]  vec_limit;
  logic [9:0]  rows_complete_prev;
  logic [9:0]  rows_complete_next;
  logic [6:0]  vec_rows_complete;
  logic        error_row0;
  logic        error_row1;
  logic        error_vec;

  logic        quiet;
  logic        frame_accept;
  logic        reads_done;
  logic [1:0]  strobe_errors;

  mci_config_t pending;
  logic        pending_valid;
  logic        pending_clk;
  logic        active_clk;
  logic        load_active;
  logic [9:0]  next_frame_lines;
  logic [6:0]  block_rows;
  logic [6:0]  next_block_rows;

  logic [15:0] frame_count;
  logic [15:0] commit_frame;
  logic        configured;
  logic [7:0]  sync_row0;
  logic [7:0]  sync_row1;
  logic [7:0]  sync_vec;
  logic [7:0]  sync_strobe;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe <= 1'b0;
      line_strobe <= 1'b0;
    end else begin
      frame_strobe <= tc_frame_start;
      line_strobe <= tc_line_start;
    end
  end

  // STROBE ACCEPTANCE
  // line_age holds E - T at edge E and stops at the minimum line period, where strobes are taken again.
  assign quiet = line_age == 11'(LINE_PERIOD_MIN);
  assign frame_accept = frame_strobe & quiet;
  assign line_accept = line_strobe & ~frame_strobe & quiet & frame_seen & (lines_started < cfg.frame_lines);
  assign reads_done = line_age == READS_DONE_AGE;
  assign next_line_y = lines_started;
  assign strobe_errors = {1'b0, frame_strobe & ~frame_accept} + {1'b0, line_strobe & ~line_accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_age <= 11'(LINE_PERIOD_MIN);
      frame_seen <= 1'b0;
      lines_started <= '0;
      next_macro <= '0;
      line_start <= 1'b0;
      frame_start <= 1'b0;
      line_y <= '0;
      line_macro <= '0;
    end else begin
      line_start <= line_accept;
      frame_start <= frame_accept;
      if (line_accept) begin
        line_age <= 11'd1;
      end else if (!quiet) begin
        line_age <= line_age + 1'b1;
      end
      if (frame_accept) begin
        frame_seen <= 1'b1;
        lines_started <= '0;
        next_macro <= '0;
      end else if (line_accept) begin
        lines_started <= lines_started + 1'b1;
        next_macro <= (next_macro == 3'd5) ? 3'd0 : next_macro + 1'b1;
        line_y <= lines_started;
        line_macro <= next_macro;
      end
    end
  end

  // READABLE ROWS
  // Frozen at the line start from the counts loaded up to the sampling edge T.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ok_prev <= '0;
      row_ok_next <= '0;
      vec_ok <= '0;
    end else if (line_accept) begin
      for (int j = 0; j < 6; j++) begin
        row_ok_prev[j] <= (11'(lines_started) + 11'(j) >= 11'd2) &&
                          (11'(lines_started) + 11'(j) < 11'(rows_complete_prev) + 11'd2);
        row_ok_next[j] <= (11'(lines_started) + 11'(j) >= 11'd2) &&
                          (11'(lines_started) + 11'(j) < 11'(rows_complete_next) + 11'd2);
      end
      for (int j = 0; j < 3; j++) begin
        vec_ok[j] <= (8'(lines_started[9:3]) + 8'(j) >= 8'd1) &&
                     (8'(lines_started[9:3]) + 8'(j) < 8'(vec_rows_complete) + 8'd1);
      end
    end
  end

  // REFILL LIMITS
  // Row r may be taken once line r - 4 has finished its reads, block row b once line 8b - 17 has.
  assign block_rows = 7'((11'(cfg.frame_lines) + 11'd7) >> 3);
  assign next_block_rows = 7'((11'(next_frame_lines) + 11'd7) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
      row_limit <= '0;
      vec_limit <= '0;
    end else if (frame_accept) begin
      lines_done <= '0;
      row_limit <= 10'd4;
      vec_limit <= (next_block_rows < 7'd3) ? next_block_rows : 7'd3;
    end else if (reads_done) begin
      lines_done <= lines_done + 1'b1;
      if (row_limit < cfg.frame_lines) begin
        row_limit <= row_limit + 1'b1;
      end
      if ((lines_done[2:0] == 3'd7) && (vec_limit < block_rows)) begin
        vec_limit <= vec_limit + 1'b1;
      end
    end
  end

  // STREAM RECEIVERS
  mci_stream_rx #(
    .DATA_WIDTH    (64),
    .WORDS         (ROW_WORDS),
    .MACROS        (ROW_MACROS),
    .MACRO_WIDTH   (3),
    .ADDRESS_WIDTH (9),
    .ROW_WIDTH     (10)
  ) u_rx_row0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .valid         (row0_valid),
    .sof           (row0_sof),
    .sol           (row0_sol),
    .data          (row0_data),
    .ready         (row0_ready),
    .restart       (frame_accept),
    .row_limit     (row_limit),
    .wr_en         (row0_wr_en),
    .wr_macro      (row0_wr_macro),
    .wr_addr       (row0_wr_addr),
    .wr_data       (row0_wr_data),
    .rows_complete (rows_complete_prev),
    .framing_error (error_row0)
  );

  mci_stream_rx #(
    .DATA_WIDTH    (64),
    .WORDS         (ROW_WORDS),
    .MACROS        (ROW_MACROS),
    .MACRO_WIDTH   (3),
    .ADDRESS_WIDTH (9),
    .ROW_WIDTH     (10)
  ) u_rx_row1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .valid         (row1_valid),
    .sof           (row1_sof),
    .sol           (row1_sol),
    .data          (row1_data),
    .ready         (row1_ready),
    .restart       (frame_accept),
    .row_limit     (row_limit),
    .wr_en         (row1_wr_en),
    .wr_macro      (row1_wr_macro),
    .wr_addr       (row1_wr_addr),
    .wr_data       (row1_wr_data),
    .rows_complete (rows_complete_next),
    .framing_error (error_row1)
  );

  mci_stream_rx #(
    .DATA_WIDTH    (32),
    .WORDS         (BLOCK_COLUMNS),
    .MACROS        (VECTOR_MACROS),
    .MACRO_WIDTH   (2),
    .ADDRESS_WIDTH (8),
    .ROW_WIDTH     (7)
  ) u_rx_vec (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .valid         (vec_valid),
    .sof           (vec_sof),
    .sol           (vec_sol),
    .data          (vec_data),
    .ready         (vec_ready),
    .restart       (frame_accept),
    .row_limit     (vec_limit),
    .wr_en         (vec_wr_en),
    .wr_macro      (vec_wr_macro),
    .wr_addr       (vec_wr_addr),
    .wr_data       (vec_wr_data),
    .rows_complete (vec_rows_complete),
    .framing_error (error_vec)
  );

  // CONFIGURATION
  // A commit waits as pending and becomes active at the next accepted frame start.
  assign load_active = frame_accept & pending_valid;
  assign next_frame_lines = load_active ? pending.frame_lines : cfg.frame_lines;

  mci_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (cfg_update),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= cfg_data;
  end

  mci_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CONFIG_RESET;
    end else begin
      cfg <= pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (cfg_update) begin
      pending_valid <= 1'b1;
    end else if (frame_accept) begin
      pending_valid <= 1'b0;
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      commit_frame <= '0;
      configured <= 1'b0;
      sync_row0 <= '0;
      sync_row1 <= '0;
      sync_vec <= '0;
      sync_strobe <= '0;
    end else begin
      if (frame_accept) begin
        frame_count <= frame_count + 1'b1;
      end
      if (load_active) begin
        commit_frame <= frame_count + 1'b1;
        configured <= 1'b1;
      end
      sync_row0 <= sync_row0 + 8'(error_row0);
      sync_row1 <= sync_row1 + 8'(error_row1);
      sync_vec <= sync_vec + 8'(error_vec);
      sync_strobe <= sync_strobe + 8'(strobe_errors);
    end
  end

  assign status = '{
    missing_late: missing_late,
    missing_colocated: missing_colocated,
    fallback: fallback,
    sync_strobe: sync_strobe,
    sync_vec: sync_vec,
    sync_row1: sync_row1,
    sync_row0: sync_row0,
    commit_frame: commit_frame,
    frame: frame_count,
    configured: configured
  };

endmodule
