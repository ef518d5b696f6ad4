// Position unit with phase scaling, footprint word requests and availability of one frame.
module mci_position
  import mci_pkg::*;
#(
  parameter bit FRAME = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               line_start,
  input  logic [2:0]         line_macro,
  input  logic [5:0]         row_ok,
  input  logic [6:0]         phase,
  input  logic               blk_valid,
  input  logic signed [10:0] blk_vx,
  input  logic signed [6:0]  blk_vy,
  input  logic               blk_missing,
  output logic [8:0]         request_first,
  output logic [3:0]         request_mask,
  output logic [5:0]         request_top_macro,
  output logic [5:0]         request_bottom_macro,
  output logic               info_valid,
  output logic               info_ok,
  output logic [1:0]         info_offset,
  output logic               info_odd,
  output logic [1:0]         info_fx,
  output logic [1:0]         info_fy,
  output logic [7:0]         info_columns
);

  logic               scale_valid;
  logic               scale_missing;
  logic signed [10:0] scale_vx;
  logic signed [6:0]  scale_vy;
  logic signed [17:0] scale_product_x;
  logic signed [13:0] scale_product_y;

  logic               shift_valid;
  logic               shift_missing;
  logic signed [11:0] shift_dx;
  logic signed [8:0]  shift_dy;
  logic signed [9:0]  shift_first;
  logic [7:0]         block;

  logic signed [18:0] rounded_x;
  logic signed [14:0] rounded_y;
  logic signed [11:0] sx;
  logic signed [7:0]  sy;
  logic signed [11:0] dx;
  logic signed [8:0]  dy;
  logic signed [12:0] dx_less_four;

  logic signed [9:0]  ox;
  logic signed [6:0]  oy;
  logic [1:0]         offset;
  logic signed [11:0] block_base;
  logic signed [10:0] first_word;
  logic               four_words;
  logic               rows_in_window;
  logic               rows_readable;
  logic [7:0]         window_ok;
  logic [2:0]         top_row;
  logic [2:0]         bottom_row;
  logic               block_ok;
  logic signed [3:0]  top_sum;
  logic [2:0]         top_index;
  logic [5:0]         top_onehot;
  logic [3:0]         word_mask;
  logic [7:0]         columns;

  // PHASE SCALING
  // A local copy of the phase keeps the shared configuration register off the multiplier's path. The phase changes
  // only at a frame start, long before the first block of a line is scaled.
  logic [6:0] phase_local;

  always_ff @(posedge clk) begin
    phase_local <= phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_missing <= blk_missing;
    scale_vx <= blk_vx;
    scale_vy <= blk_vy;
    scale_product_x <= $signed({1'b0, phase_local}) * blk_vx;
    scale_product_y <= $signed({1'b0, phase_local}) * blk_vy;
  end

  // DISPLACEMENT
  // sx = (P * vx + 32) >> 6 with an arithmetic shift. Frame 0 moves back by sx, frame 1 forward by vx - sx.
  assign rounded_x = 19'(scale_product_x) + 19'sd32;
  assign rounded_y = 15'(scale_product_y) + 15'sd32;
  assign sx = 12'(rounded_x >>> 6);
  assign sy = 8'(rounded_y >>> 6);
  assign dx = (FRAME ? 12'(scale_vx) : 12'sd0) - sx;
  assign dy = (FRAME ? 9'(scale_vy) : 9'sd0) - 9'(sy);

  assign dx_less_four = 13'(dx) - 13'sd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      block <= '0;
    end else begin
      shift_valid <= scale_valid;
      if (line_start) begin
        block <= '0;
      end else if (shift_valid) begin
        block <= block + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_missing <= scale_missing;
    shift_dx <= dx;
    shift_dy <= dy;
    shift_first <= 10'(dx_less_four >>> 2);
  end

  // FOOTPRINT
  // The block reads words (8k + ox - 1) >> 2 to (8k + ox + 9) >> 2, four of them when (ox - 1) & 3 is 2 or 3.
  assign ox = 10'(shift_dx >>> 2);
  assign oy = 7'(shift_dy >>> 2);
  assign offset = shift_first[1:0];
  assign four_words = offset[1];
  assign block_base = $signed({1'b0, block, 3'b000}) + 12'(ox);
  assign first_word = $signed({2'b00, block, 1'b0}) + 11'(shift_first >>> 2);

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign word_mask[j] = block_ok && (j < 3 || four_words) &&
                          (first_word >= 11'(-j)) && (first_word <= 11'(341 - j));
  end

  for (genvar i = 0; i < 8; i++) begin : g_column
    assign columns[i] = (block_base >= 12'(1 - i)) && (block_base <= 12'(FRAME_WIDTH - 3 - i));
  end

  // ROWS AND MACROS
  // Rows yi and yi + 1 must lie in the six-row window y - 2 to y + 3, so oy is -2 to 2.
  assign rows_in_window = (oy >= -7'sd2) && (oy <= 7'sd2);
  assign window_ok = {2'b00, row_ok};
  assign top_row = 3'(oy + 7'sd2);
  assign bottom_row = 3'(oy + 7'sd3);
  assign rows_readable = window_ok[top_row] & window_ok[bottom_row];
  assign block_ok = ~shift_missing & rows_in_window & rows_readable;
  assign top_sum = $signed({1'b0, line_macro}) + 4'(oy);

  always_comb begin
    if (top_sum < 0) begin
      top_index = 3'(top_sum + 4'sd6);
    end else if (top_sum > 4'sd5) begin
      top_index = 3'(top_sum - 4'sd6);
    end else begin
      top_index = 3'(top_sum);
    end
    top_onehot = 6'b000001 << top_index;
  end

  // REQUEST AND BLOCK INFORMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      request_mask <= '0;
    end else begin
      info_valid <= shift_valid;
      if (shift_valid) begin
        request_mask <= word_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      request_first <= 9'(first_word);
      request_top_macro <= top_onehot;
      request_bottom_macro <= {top_onehot[4:0], top_onehot[5]};
      info_ok <= block_ok;
      info_offset <= offset;
      info_odd <= ox[0];
      info_fx <= shift_dx[1:0];
      info_fy <= shift_dy[1:0];
      info_columns <= columns;
    end
  end

endmodule
