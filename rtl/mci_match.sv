// Match error: luma difference of the two compensated frames summed over five pixels.
module mci_match (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mc_valid_prev,
  input  logic [7:0]  mc_y_prev,
  input  logic        mc_avail_prev,
  input  logic        mc_valid_next,
  input  logic [7:0]  mc_y_next,
  input  logic        mc_avail_next,

  output logic [10:0] match_sum,
  output logic        match_unavailable
);

  // PIXEL TERM
  logic       pixel_valid;
  logic       pixel_available;
  logic [7:0] term [5];
  logic [2:0] unavailable;

  assign pixel_valid = mc_valid_prev | mc_valid_next;
  assign pixel_available = mc_avail_prev & mc_avail_next;

  always_ff @(posedge clk) begin
    if (!pixel_valid) begin
      term[0] <= 8'd0;
    end else if (!pixel_available) begin
      term[0] <= 8'd255;
    end else if (mc_y_prev > mc_y_next) begin
      term[0] <= mc_y_prev - mc_y_next;
    end else begin
      term[0] <= mc_y_next - mc_y_prev;
    end
    for (int i = 1; i < 5; i++) begin
      term[i] <= term[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unavailable <= '0;
    end else begin
      unavailable <= {unavailable[1:0], pixel_valid & ~pixel_available};
    end
  end

  // WINDOW SUM
  always_ff @(posedge clk) begin
    match_sum <= 11'(term[0]) + 11'(term[1]) + 11'(term[2]) + 11'(term[3]) + 11'(term[4]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_unavailable <= 1'b0;
    end else begin
      match_unavailable <= unavailable[2];
    end
  end

endmodule
