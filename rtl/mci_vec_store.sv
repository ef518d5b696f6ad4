// Vector store: four vector macros, the 3x3 vector window, block vectors and their spread.
module mci_vec_store
  import mci_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               line_accept,
  input  logic [9:0]         next_line_y,
  input  logic               line_start,
  input  logic [9:0]         line_y,
  input  logic [2:0]         vec_ok,
  input  mci_config_t        cfg,

  input  logic               vec_wr_en,
  input  logic [1:0]         vec_wr_macro,
  input  logic [7:0]         vec_wr_addr,
  input  logic [31:0]        vec_wr_data,

  output logic               blk_valid,
  output logic signed [10:0] blk_vx,
  output logic signed [6:0]  blk_vy,
  output logic               blk_missing,

  output logic               pix_valid_v,
  output logic [11:0]        pix_spread,
  output logic [13:0]        pix_error
);

  localparam int LAST_TICK = FRAME_WIDTH + 21;
  localparam int LAST_COLUMN = BLOCK_COLUMNS - 1;

  // LINE TIMING
  // The tick is n in the cycle after edge T + n from n = 2 on. It starts from line_start, which
  // keeps line_accept off the counter. Its idle value 0 addresses column 0 in the accept cycle.
  logic        running;
  logic [10:0] tick;
  logic [7:0]  tick_column;
  logic [2:0]  tick_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick <= '0;
    end else if (line_start) begin
      running <= 1'b1;
      tick <= 11'd2;
    end else if (running && tick == 11'(LAST_TICK)) begin
      running <= 1'b0;
      tick <= '0;
    end else if (running) begin
      tick <= tick + 11'd1;
    end
  end

  assign tick_column = tick[10:3];
  assign tick_phase = tick[2:0];

  // READABLE ROWS
  // Reads after column 0 use the line's flags as they arrive. The rest of the store uses
  // copies registered at the line start, which keeps line_y and the configuration off its paths.
  logic [6:0] block_y;
  logic [7:0] block_rows;
  logic [2:0] line_rows_ok;
  logic [1:0] line_base;
  logic [2:0] row_ok;
  logic [1:0] window_base;
  logic       row_ok_top;
  logic       row_ok_bottom;

  assign block_y = line_y[9:3];
  assign block_rows = 8'((11'(cfg.frame_lines) + 11'd7) >> 3);
  assign line_rows_ok[0] = vec_ok[0] & (block_y != 7'd0);
  assign line_rows_ok[1] = vec_ok[1];
  assign line_rows_ok[2] = vec_ok[2] & ({1'b0, block_y} + 8'd2 <= block_rows);
  assign line_base = block_y[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
      row_ok_top <= 1'b0;
      blk_missing <= 1'b0;
      row_ok_bottom <= 1'b0;
    end else if (line_start) begin
      window_base <= line_base;
      row_ok_top <= line_rows_ok[0];
      blk_missing <= ~line_rows_ok[1];
      row_ok_bottom <= line_rows_ok[2];
    end
  end

  assign row_ok = {row_ok_bottom, ~blk_missing, row_ok_top};

  // Row j of the window is block row block_y - 1 + j, in macro (block_y + 3 + j) mod 4
  logic [1:0] row_macro [3];
  logic [3:0] macro_needed;
  logic [1:0] first_base;
  logic [3:0] first_needed;

  always_comb begin
    macro_needed = '0;
    for (int j = 0; j < 3; j++) begin
      row_macro[j] = window_base + 2'(j + 3);
      if (line_rows_ok[j]) begin
        macro_needed[line_base + 2'(j + 3)] = 1'b1;
      end
    end
  end

  // Column 0 is read in the accept cycle, before the line's flags exist, so it reads all
  // three window macros of the next line. A refill can be writing one of them only while the
  // window's block row in that macro is incomplete, hence not readable in this line. The write
  // then keeps the macro, the read register keeps its old word, and the row is masked.
  assign first_base = next_line_y[4:3];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      first_needed[m] = 2'(m) != first_base + 2'd2;
    end
  end

  // MACROS
  logic        read_first;
  logic        read_request;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [31:0] macro_data [4];
  logic [3:0]  macro_read_valid;

  assign read_first = line_accept;
  assign read_request = running & (tick_phase == 3'd0) & (tick_column <= 8'(LAST_COLUMN));

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = vec_wr_en & (vec_wr_macro == 2'(m));
      macro_enable[m] = macro_write[m] | (read_first & first_needed[m]) | (read_request & macro_needed[m]);
      macro_address[m] = macro_write[m] ? vec_wr_addr : tick_column;
    end
  end

  mci_sram_vec u_vec0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (vec_wr_data),
    .read_valid (macro_read_valid[0]),
    .read_data  (macro_data[0])
  );

  mci_sram_vec u_vec1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (vec_wr_data),
    .read_valid (macro_read_valid[1]),
    .read_data  (macro_data[1])
  );

  mci_sram_vec u_vec2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (vec_wr_data),
    .read_valid (macro_read_valid[2]),
    .read_data  (macro_data[2])
  );

  mci_sram_vec u_vec3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (vec_wr_data),
    .read_valid (macro_read_valid[3]),
    .read_data  (macro_data[3])
  );

  // LIVE COLUMN
  logic signed [10:0] live_vx [3];
  logic signed [6:0]  live_vy [3];
  logic [13:0]        live_error;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      live_vx[j] = macro_data[row_macro[j]][10:0];
      live_vy[j] = macro_data[row_macro[j]][17:11];
    end
    live_error = macro_data[row_macro[1]][31:18];
  end

  // BLOCK VECTOR
  // Loaded every cycle without an enable. The read registers and the line flags change only
  // in the cycle before blk_valid, so the vector holds for the whole block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= running & (tick_phase == 3'd2) & (tick_column <= 8'(LAST_COLUMN));
    end
  end

  always_ff @(posedge clk) begin
    blk_vx <= row_ok[1] ? live_vx[1] : 11'sd0;
    blk_vy <= row_ok[1] ? live_vy[1] : 7'sd0;
  end

  // WINDOW REGISTERS
  logic               window_shift;
  logic               window_clk;
  logic signed [10:0] current_vx [3];
  logic signed [6:0]  current_vy [3];
  logic signed [10:0] previous_vx [3];
  logic signed [6:0]  previous_vy [3];
  logic [13:0]        current_error;
  logic [13:0]        previous_error;
  logic               first_column;

  assign window_shift = running & (tick_phase == 3'd1) & (tick_column != 8'd0) & (tick_column <= 8'(LAST_COLUMN + 2));

  mci_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < 3; j++) begin
      previous_vx[j] <= current_vx[j];
      previous_vy[j] <= current_vy[j];
      current_vx[j] <= live_vx[j];
      current_vy[j] <= live_vy[j];
    end
    previous_error <= current_error;
    current_error <= live_error;
    first_column <= (tick_column == 8'd1);
  end

  // NEIGHBOUR DIFFERENCE
  // One neighbour per cycle, neighbour s in the cycle with tick_phase = s + 2. Block 170
  // needs no mask on its right neighbours. Column 171 is never read, so the read registers
  // still hold column 170 and each right neighbour repeats the one above or below the block.
  logic [2:0]         neighbour;
  logic signed [10:0] neighbour_vx;
  logic signed [6:0]  neighbour_vy;
  logic               neighbour_counts;
  logic signed [11:0] difference_vx;
  logic signed [7:0]  difference_vy;

  assign neighbour = tick_phase - 3'd2;

  always_comb begin
    case (neighbour)
      3'd0: begin
        neighbour_vx = previous_vx[0];
        neighbour_vy = previous_vy[0];
        neighbour_counts = row_ok[0] & ~first_column;
      end
      3'd1: begin
        neighbour_vx = current_vx[0];
        neighbour_vy = current_vy[0];
        neighbour_counts = row_ok[0];
      end
      3'd2: begin
        neighbour_vx = live_vx[0];
        neighbour_vy = live_vy[0];
        neighbour_counts = row_ok[0];
      end
      3'd3: begin
        neighbour_vx = previous_vx[1];
        neighbour_vy = previous_vy[1];
        neighbour_counts = row_ok[1] & ~first_column;
      end
      3'd4: begin
        neighbour_vx = live_vx[1];
        neighbour_vy = live_vy[1];
        neighbour_counts = row_ok[1];
      end
      3'd5: begin
        neighbour_vx = previous_vx[2];
        neighbour_vy = previous_vy[2];
        neighbour_counts = row_ok[2] & ~first_column;
      end
      3'd6: begin
        neighbour_vx = current_vx[2];
        neighbour_vy = current_vy[2];
        neighbour_counts = row_ok[2];
      end
      default: begin
        neighbour_vx = live_vx[2];
        neighbour_vy = live_vy[2];
        neighbour_counts = row_ok[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (neighbour_counts) begin
      difference_vx <= 12'(neighbour_vx) - 12'(current_vx[1]);
      difference_vy <= 8'(neighbour_vy) - 8'(current_vy[1]);
    end else begin
      difference_vx <= '0;
      difference_vy <= '0;
    end
  end

  // DISTANCE
  logic [10:0] magnitude_vx;
  logic [6:0]  magnitude_vy;
  logic [11:0] distance;

  always_ff @(posedge clk) begin
    magnitude_vx <= 11'(difference_vx < 0 ? -difference_vx : difference_vx);
    magnitude_vy <= 7'(difference_vy < 0 ? -difference_vy : difference_vy);
    distance <= 12'(magnitude_vx) + 12'(magnitude_vy);
  end

  // LARGEST DISTANCE
  // Neighbour 0 of block k reaches this stage in the cycle with tick_phase 5, when the
  // spread of block k - 1 is complete and goes to the pixel outputs.
  logic        spread_first;
  logic [11:0] spread_max;

  assign spread_first = tick_phase == 3'd5;

  always_ff @(posedge clk) begin
    if (spread_first || distance > spread_max) begin
      spread_max <= distance;
    end
  end

  // PIXEL OUTPUTS
  // The reads run one cycle ahead of the pixels, so the spread waits a cycle in spread_delayed
  // and both outputs load one cycle after the spread is complete.
  logic        pixel_load;
  logic [11:0] spread_delayed;

  assign pixel_load = running & (tick_phase == 3'd6) & (tick_column >= 8'd2) & (tick_column <= 8'(LAST_COLUMN + 2));

  always_ff @(posedge clk) begin
    spread_delayed <= spread_max;
  end

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      pix_spread <= spread_delayed;
      pix_error <= previous_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_v <= 1'b0;
    end else begin
      pix_valid_v <= running & (tick >= 11'd22) & (tick <= 11'(LAST_TICK));
    end
  end

endmodule
