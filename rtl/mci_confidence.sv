// Confidence of the compensated pixel from match error, block error and vector spread.
module mci_confidence
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  mci_config_t cfg,

  input  logic [11:0] pix_spread,
  input  logic [13:0] pix_error,
  input  logic [10:0] match_sum,
  input  logic        match_unavailable,
  input  logic        pattern_fire,

  output logic [4:0]  confidence
);

  // SCALED SPREAD AND ERROR
  logic [11:0] spread_shifted;
  logic [9:0]  error_term;
  logic [4:0]  spread_term;

  assign spread_shifted = pix_spread >> cfg.spread_shift;

  always_ff @(posedge clk) begin
    error_term <= pix_error[13:4];
    spread_term <= (spread_shifted >= 12'd16) ? 5'd16 : spread_shifted[4:0];
  end

  // COST
  logic [11:0] cost_shifted;
  logic [4:0]  spread_hold;
  logic        unavailable_hold;

  always_ff @(posedge clk) begin
    cost_shifted <= (12'(match_sum) + 12'(error_term)) >> cfg.error_shift;
    spread_hold <= spread_term;
    unavailable_hold <= match_unavailable;
  end

  // CONFIDENCE
  logic [4:0] cost_term;
  logic [5:0] penalty;

  assign cost_term = (cost_shifted >= 12'd16) ? 5'd16 : cost_shifted[4:0];
  assign penalty = 6'(cost_term) + 6'(spread_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confidence <= '0;
    end else if (pattern_fire || cfg.force_blend || unavailable_hold || penalty >= 6'd16) begin
      confidence <= '0;
    end else begin
      confidence <= 5'(6'd16 - penalty);
    end
  end

endmodule
