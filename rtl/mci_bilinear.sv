// Bilinear unit that aligns the footprint pixels and interpolates luma and same-type chroma of one frame.
module mci_bilinear
  import mci_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  line_start,
  input  logic                  info_valid,
  input  logic                  info_ok,
  input  logic [1:0]            info_offset,
  input  logic                  info_odd,
  input  logic [1:0]            info_fx,
  input  logic [1:0]            info_fy,
  input  logic [7:0]            info_columns,
  input  logic [1:0][3:0][63:0] top_words,
  input  logic [1:0][3:0]       top_present,
  input  logic [1:0][3:0][63:0] bottom_words,
  input  logic [1:0][3:0]       bottom_present,
  output logic                  mc_valid,
  output logic [7:0]            mc_y,
  output logic [7:0]            mc_c,
  output logic                  mc_avail,
  output logic                  mc_late
);

  // Pixel x enters the pipeline at edge T + 16 + x, one edge after block x >> 3 is complete in its buffer.
  localparam logic [4:0] FEED_AGE = 5'd14;

  typedef struct packed {
    logic       ok;
    logic [1:0] offset;
    logic       odd;
    logic [1:0] fx;
    logic [1:0] fy;
    logic [7:0] columns;
  } block_info_t;

  block_info_t [1:0] info_entry;
  block_info_t       info_in;
  block_info_t       block_now;
  logic              info_parity;

  logic [4:0]        line_age;
  logic              feeding;
  logic [10:0]       pixel;

  logic              align_valid;
  logic              align_parity;
  logic [3:0]        align_position;
  logic              align_pixel_ok;
  block_info_t       align_block;

  logic [15:0][7:0]  top_luma;
  logic [15:0][7:0]  top_chroma;
  logic [15:0][7:0]  bottom_luma;
  logic [15:0][7:0]  bottom_chroma;
  logic [3:0]        luma_left;
  logic [3:0]        chroma_left;
  logic [1:0]        word_first;
  logic [1:0]        word_last;
  logic [3:0]        needed;
  logic              words_missing;

  logic              pick_valid;
  logic              pick_ok;
  logic              pick_late;
  logic [1:0]        pick_fx;
  logic [2:0]        pick_gx;
  logic [1:0]        pick_fy;
  logic [7:0]        pick_top_y0;
  logic [7:0]        pick_top_y1;
  logic [7:0]        pick_bottom_y0;
  logic [7:0]        pick_bottom_y1;
  logic [7:0]        pick_top_c0;
  logic [7:0]        pick_top_c2;
  logic [7:0]        pick_bottom_c0;
  logic [7:0]        pick_bottom_c2;

  logic              across_valid;
  logic              across_ok;
  logic              across_late;
  logic [1:0]        across_fy;
  logic [9:0]        across_top_y;
  logic [9:0]        across_bottom_y;
  logic [10:0]       across_top_c;
  logic [10:0]       across_bottom_c;

  logic              down_valid;
  logic              down_ok;
  logic              down_late;
  logic [11:0]       down_y;
  logic [12:0]       down_c;

  // BLOCK INFORMATION
  // Block k arrives at T + 7 + 8k and is taken at its first pixel, before block k + 2 reuses the entry.
  assign info_in = '{
    ok: info_ok,
    offset: info_offset,
    odd: info_odd,
    fx: info_fx,
    fy: info_fy,
    columns: info_columns
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_parity <= 1'b0;
    end else if (line_start) begin
      info_parity <= 1'b0;
    end else if (info_valid) begin
      info_parity <= ~info_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid) begin
      info_entry[info_parity] <= info_in;
    end
  end

  // PIXEL FEED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_age <= '1;
      feeding <= 1'b0;
      pixel <= '0;
    end else begin
      if (line_start) begin
        line_age <= 5'd2;
      end else if (line_age != '1) begin
        line_age <= line_age + 1'b1;
      end
      if (line_age == FEED_AGE) begin
        feeding <= 1'b1;
        pixel <= '0;
      end else if (feeding) begin
        feeding <= pixel != 11'(FRAME_WIDTH - 1);
        pixel <= pixel + 1'b1;
      end
    end
  end

  // ALIGNMENT CONTROL
  // The left luma column of pixel i of the block sits at buffer column i + offset + 1.
  assign block_now = (pixel[2:0] == 3'd0) ? info_entry[pixel[3]] : align_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= feeding;
    end
  end

  always_ff @(posedge clk) begin
    align_parity <= pixel[3];
    align_block <= block_now;
    align_position <= 4'(pixel[2:0]) + 4'(block_now.offset);
    align_pixel_ok <= block_now.ok & block_now.columns[pixel[2:0]];
  end

  // PIXEL SELECT
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      top_luma[l] = top_words[align_parity][l / 4][16 * (l % 4) +: 8];
      top_chroma[l] = top_words[align_parity][l / 4][16 * (l % 4) + 8 +: 8];
      bottom_luma[l] = bottom_words[align_parity][l / 4][16 * (l % 4) +: 8];
      bottom_chroma[l] = bottom_words[align_parity][l / 4][16 * (l % 4) + 8 +: 8];
    end
  end

  assign luma_left = align_position + 4'd1;
  assign chroma_left = align_position + {3'b000, ~align_block.odd};

  // LATE WORDS
  // Columns xi - 1 to xi + 2 span one or two buffer words.
  assign word_first = align_position[3:2];
  assign word_last = 2'((5'(align_position) + 5'd3) >> 2);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      needed[w] = (2'(w) == word_first) || (2'(w) == word_last);
    end
  end

  assign words_missing = |(needed & ~(top_present[align_parity] & bottom_present[align_parity]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_ok <= align_pixel_ok;
    pick_late <= words_missing;
    pick_fx <= align_block.fx;
    pick_gx <= {align_block.odd, align_block.fx};
    pick_fy <= align_block.fy;
    pick_top_y0 <= top_luma[luma_left];
    pick_top_y1 <= top_luma[4'(luma_left + 4'd1)];
    pick_bottom_y0 <= bottom_luma[luma_left];
    pick_bottom_y1 <= bottom_luma[4'(luma_left + 4'd1)];
    pick_top_c0 <= top_chroma[chroma_left];
    pick_top_c2 <= top_chroma[4'(chroma_left + 4'd2)];
    pick_bottom_c0 <= bottom_chroma[chroma_left];
    pick_bottom_c2 <= bottom_chroma[4'(chroma_left + 4'd2)];
  end

  // HORIZONTAL INTERPOLATION
  // Luma weights (4 - fx, fx) in quarters, chroma weights (8 - gx, gx) in eighths with gx = fx + 4 for odd ox.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid <= 1'b0;
    end else begin
      across_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    across_ok <= pick_ok;
    across_late <= pick_late;
    across_fy <= pick_fy;
    across_top_y <= (10'd4 - 10'(pick_fx)) * 10'(pick_top_y0) + 10'(pick_fx) * 10'(pick_top_y1);
    across_bottom_y <= (10'd4 - 10'(pick_fx)) * 10'(pick_bottom_y0) + 10'(pick_fx) * 10'(pick_bottom_y1);
    across_top_c <= (11'd8 - 11'(pick_gx)) * 11'(pick_top_c0) + 11'(pick_gx) * 11'(pick_top_c2);
    across_bottom_c <= (11'd8 - 11'(pick_gx)) * 11'(pick_bottom_c0) + 11'(pick_gx) * 11'(pick_bottom_c2);
  end

  // VERTICAL INTERPOLATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= across_valid;
    end
  end

  always_ff @(posedge clk) begin
    down_ok <= across_ok;
    down_late <= across_late;
    down_y <= (12'd4 - 12'(across_fy)) * 12'(across_top_y) + 12'(across_fy) * 12'(across_bottom_y);
    down_c <= (13'd4 - 13'(across_fy)) * 13'(across_top_c) + 13'(across_fy) * 13'(across_bottom_c);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_valid <= 1'b0;
      mc_avail <= 1'b0;
      mc_late <= 1'b0;
      mc_y <= '0;
      mc_c <= '0;
    end else begin
      mc_valid <= down_valid;
      mc_avail <= down_valid & down_ok & ~down_late;
      mc_late <= down_valid & down_ok & down_late;
      mc_y <= 8'((down_y + 12'd8) >> 4);
      mc_c <= 8'((down_c + 13'd16) >> 5);
    end
  end

endmodule
