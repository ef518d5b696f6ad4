// Phase blends of the co-located and compensated pixels, final cross-fade and output register.
module mci_blend
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,      // reset pin, for the output register
  input  mci_config_t cfg,
  input  logic [9:0]  line_y,

  input  logic        col_valid_prev,
  input  logic [7:0]  col_y_prev,
  input  logic [7:0]  col_c_prev,
  input  logic        col_ok_prev,
  input  logic        col_valid_next,
  input  logic [7:0]  col_y_next,
  input  logic [7:0]  col_c_next,
  input  logic        col_ok_next,

  input  logic        mc_valid_prev,
  input  logic [7:0]  mc_y_prev,
  input  logic [7:0]  mc_c_prev,
  input  logic        mc_avail_prev,
  input  logic        mc_late_prev,
  input  logic        mc_valid_next,
  input  logic [7:0]  mc_y_next,
  input  logic [7:0]  mc_c_next,
  input  logic        mc_avail_next,
  input  logic        mc_late_next,

  input  logic        pix_valid_v,
  input  logic [4:0]  confidence,

  output logic        pix_valid,
  output logic        pix_sof,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic [15:0] pix_data,

  output logic [15:0] fallback,
  output logic [15:0] missing_colocated,
  output logic [15:0] missing_late
);

  // The co-located blend of a pixel is ready 12 cycles ahead of its compensated blend.
  // Both delay lines end in the cycle before the cross-fade operands.
  localparam int COLOCATED_DELAY = 16;
  localparam int COMPENSATED_DELAY = 4;

  // (64 base + weight delta + 32) >> 6, which equals ((64 - weight) a + weight b + 32) >> 6
  // for base a and delta b - a
  function automatic logic [7:0] phase_mix(input logic [7:0] base, input logic signed [8:0] delta, input logic [6:0] weight);
    logic signed [16:0] scaled_base;
    logic signed [7:0]  weight_signed;
    logic signed [16:0] sum;
    scaled_base = {3'b000, base, 6'd0};
    weight_signed = {1'b0, weight};
    sum = scaled_base + weight_signed * delta + 17'sd32;
    return 8'(sum >>> 6);
  endfunction

  // (16 base + weight delta + 8) >> 4, which equals (weight b + (16 - weight) a + 8) >> 4
  function automatic logic [7:0] fade_mix(input logic [7:0] base, input logic signed [8:0] delta, input logic [4:0] weight);
    logic signed [14:0] scaled_base;
    logic signed [5:0]  weight_signed;
    logic signed [14:0] sum;
    scaled_base = {3'b000, base, 4'd0};
    weight_signed = {1'b0, weight};
    sum = scaled_base + weight_signed * delta + 15'sd8;
    return 8'(sum >>> 4);
  endfunction

  // CO-LOCATED SUBSTITUTION
  logic [7:0] colocated_y [2];
  logic [7:0] colocated_c [2];
  logic       colocated_fill;

  always_comb begin
    colocated_fill = ~col_ok_prev & ~col_ok_next;
    if (colocated_fill) begin
      colocated_y[0] = cfg.fill_y;
      colocated_c[0] = cfg.fill_c;
      colocated_y[1] = cfg.fill_y;
      colocated_c[1] = cfg.fill_c;
    end else begin
      colocated_y[0] = col_ok_prev ? col_y_prev : col_y_next;
      colocated_c[0] = col_ok_prev ? col_c_prev : col_c_next;
      colocated_y[1] = col_ok_next ? col_y_next : col_y_prev;
      colocated_c[1] = col_ok_next ? col_c_next : col_c_prev;
    end
  end

  // CO-LOCATED BLEND
  logic [7:0]        colocated_base_y;
  logic [7:0]        colocated_base_c;
  logic signed [8:0] colocated_delta_y;
  logic signed [8:0] colocated_delta_c;
  logic [15:0]       colocated_blend [COLOCATED_DELAY];

  always_ff @(posedge clk) begin
    colocated_base_y <= colocated_y[0];
    colocated_base_c <= colocated_c[0];
    colocated_delta_y <= 9'(colocated_y[1]) - 9'(colocated_y[0]);
    colocated_delta_c <= 9'(colocated_c[1]) - 9'(colocated_c[0]);
    colocated_blend[0] <= {phase_mix(colocated_base_c, colocated_delta_c, cfg.phase), phase_mix(colocated_base_y, colocated_delta_y, cfg.phase)};
    for (int i = 1; i < COLOCATED_DELAY; i++) begin
      colocated_blend[i] <= colocated_blend[i-1];
    end
  end

  // COMPENSATED BLEND
  logic [7:0]        compensated_base_y;
  logic [7:0]        compensated_base_c;
  logic signed [8:0] compensated_delta_y;
  logic signed [8:0] compensated_delta_c;
  logic [15:0]       compensated_blend [COMPENSATED_DELAY];

  logic       compensated_ok;
  logic [7:0] compensated_y [2];
  logic [7:0] compensated_c [2];

  // The bilinear units leave an unavailable pixel undefined. It is cleared here, so that a confidence of 0 never
  // multiplies an unknown value into the output.
  assign compensated_ok = mc_avail_prev & mc_avail_next;
  assign compensated_y[0] = compensated_ok ? mc_y_prev : 8'd0;
  assign compensated_c[0] = compensated_ok ? mc_c_prev : 8'd0;
  assign compensated_y[1] = compensated_ok ? mc_y_next : 8'd0;
  assign compensated_c[1] = compensated_ok ? mc_c_next : 8'd0;

  always_ff @(posedge clk) begin
    compensated_base_y <= compensated_y[0];
    compensated_base_c <= compensated_c[0];
    compensated_delta_y <= 9'(compensated_y[1]) - 9'(compensated_y[0]);
    compensated_delta_c <= 9'(compensated_c[1]) - 9'(compensated_c[0]);
    compensated_blend[0] <= {phase_mix(compensated_base_c, compensated_delta_c, cfg.phase), phase_mix(compensated_base_y, compensated_delta_y, cfg.phase)};
    for (int i = 1; i < COMPENSATED_DELAY; i++) begin
      compensated_blend[i] <= compensated_blend[i-1];
    end
  end

  // CROSS-FADE OPERANDS
  logic [15:0]       colocated_out;
  logic [15:0]       compensated_out;
  logic [7:0]        fade_base_y;
  logic [7:0]        fade_base_c;
  logic signed [8:0] fade_delta_y;
  logic signed [8:0] fade_delta_c;

  assign colocated_out = colocated_blend[COLOCATED_DELAY-1];
  assign compensated_out = compensated_blend[COMPENSATED_DELAY-1];

  always_ff @(posedge clk) begin
    fade_base_y <= colocated_out[7:0];
    fade_base_c <= colocated_out[15:8];
    fade_delta_y <= 9'(compensated_out[7:0]) - 9'(colocated_out[7:0]);
    fade_delta_c <= 9'(compensated_out[15:8]) - 9'(colocated_out[15:8]);
  end

  // OUTPUT REGISTER
  logic [2:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], pix_valid_v};
    end
  end

  // The output register is cleared by the reset pin at the edge that samples it low, so that the outputs change
  // only at clock edges and the pin's path to them is timed.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_sol <= 1'b0;
      pix_eol <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_valid <= valid_delay[2];
      pix_sol <= valid_delay[2] & ~pix_valid;
      pix_sof <= valid_delay[2] & ~pix_valid & (line_y == 10'd0);
      pix_eol <= valid_delay[2] & ~valid_delay[1];
      if (valid_delay[2]) begin
        pix_data <= {fade_mix(fade_base_c, fade_delta_c, confidence), fade_mix(fade_base_y, fade_delta_y, confidence)};
      end else begin
        pix_data <= '0;
      end
    end
  end

  // STATUS COUNTERS
  logic compensated_valid;
  logic colocated_valid;

  assign compensated_valid = mc_valid_prev | mc_valid_next;
  assign colocated_valid = col_valid_prev | col_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback <= '0;
      missing_colocated <= '0;
      missing_late <= '0;
    end else begin
      if (compensated_valid & ~(mc_avail_prev & mc_avail_next)) begin
        fallback <= fallback + 16'd1;
      end
      if (compensated_valid & (mc_late_prev | mc_late_next)) begin
        missing_late <= missing_late + 16'd1;
      end
      if (colocated_valid & colocated_fill) begin
        missing_colocated <= missing_colocated + 16'd1;
      end
    end
  end

endmodule
