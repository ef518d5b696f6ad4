// Repeated-pattern detector on the co-located luma of the previous frame.
module mci_pattern
  import mci_pkg::*;
#(
  parameter int PERIOD_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  mci_config_t cfg,

  input  logic        col_valid_prev,
  input  logic [7:0]  col_y_prev,
  input  logic        col_ok_prev,
  input  logic        col_valid_next,
  input  logic [7:0]  col_y_next,
  input  logic        col_ok_next,

  output logic        pattern_fire
);

  localparam int PERIODS = PERIOD_COUNT + 1;
  localparam int WINDOW = 16;
  localparam int DEPTH = WINDOW + PERIODS + 1;

  // CO-LOCATED LUMA
  logic       column_valid;
  logic [7:0] luma;

  assign column_valid = col_valid_prev | col_valid_next;

  always_comb begin
    if (col_ok_prev) begin
      luma = col_y_prev;
    end else if (col_ok_next) begin
      luma = col_y_next;
    end else begin
      luma = cfg.fill_y;
    end
  end

  // LUMA HISTORY
  // Entry i holds L(u - i) and its valid bit. The newest term and the term leaving
  // the window of every period both read from here.
  logic [7:0]       history [DEPTH];
  logic [DEPTH-1:0] history_valid;

  always_ff @(posedge clk) begin
    history[0] <= luma;
    for (int i = 1; i < DEPTH; i++) begin
      history[i] <= history[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[DEPTH-2:0], column_valid};
    end
  end

  // TERMS
  // term_new is t_p(u) and term_old is t_p(u - 16). Each is 0 unless both of its pixels are in the line.
  logic [7:0] term_new [1:PERIODS];
  logic [7:0] term_old [1:PERIODS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 1; p <= PERIODS; p++) begin
        term_new[p] <= '0;
        term_old[p] <= '0;
      end
    end else begin
      for (int p = 1; p <= PERIODS; p++) begin
        if (!(history_valid[0] && history_valid[p])) begin
          term_new[p] <= '0;
        end else if (history[0] > history[p]) begin
          term_new[p] <= history[0] - history[p];
        end else begin
          term_new[p] <= history[p] - history[0];
        end
        if (!(history_valid[WINDOW] && history_valid[WINDOW+p])) begin
          term_old[p] <= '0;
        end else if (history[WINDOW] > history[WINDOW+p]) begin
          term_old[p] <= history[WINDOW] - history[WINDOW+p];
        end else begin
          term_old[p] <= history[WINDOW+p] - history[WINDOW];
        end
      end
    end
  end

  // WINDOW SUMS
  // Each sum returns to exactly 0 in the gap between lines, because every term added is
  // subtracted 16 cycles later. No clearing at line start is needed.
  logic [11:0] window_sum [1:PERIODS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 1; p <= PERIODS; p++) begin
        window_sum[p] <= '0;
      end
    end else begin
      for (int p = 1; p <= PERIODS; p++) begin
        window_sum[p] <= window_sum[p] + 12'(term_new[p]) - 12'(term_old[p]);
      end
    end
  end

  // CANDIDATE TESTS
  logic [14:0]         activity;
  logic [PERIODS:2]    candidate_hit;
  logic                activity_ok;

  assign activity = 15'(window_sum[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_hit <= '0;
      activity_ok <= 1'b0;
    end else begin
      for (int p = 2; p <= PERIODS; p++) begin
        candidate_hit[p] <= (15'(window_sum[p]) << cfg.pattern_ratio) < activity;
      end
      activity_ok <= window_sum[1] >= cfg.pattern_activity;
    end
  end

  // DECISION
  // Hold the decision four more cycles so that it meets its pixel in the confidence stage.
  logic [4:0] fire_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_delay <= '0;
    end else begin
      fire_delay <= {fire_delay[3:0], cfg.pattern_enable & activity_ok & (|candidate_hit)};
    end
  end

  assign pattern_fire = fire_delay[4];

endmodule
