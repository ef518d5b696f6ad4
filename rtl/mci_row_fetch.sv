// Row fetcher with the six row macros of one frame, their scheduler, word buffers and co-located output.
module mci_row_fetch
  import mci_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  line_start,
  input  logic [2:0]            line_macro,
  input  logic                  col_readable,
  input  logic                  wr_en,
  input  logic [2:0]            wr_macro,
  input  logic [8:0]            wr_addr,
  input  logic [63:0]           wr_data,
  input  logic [8:0]            request_first,
  input  logic [3:0]            request_mask,
  input  logic [5:0]            request_top_macro,
  input  logic [5:0]            request_bottom_macro,
  output logic [1:0][3:0][63:0] top_words,
  output logic [1:0][3:0]       top_present,
  output logic [1:0][3:0][63:0] bottom_words,
  output logic [1:0][3:0]       bottom_present,
  output logic                  col_valid,
  output logic [7:0]            col_y,
  output logic [7:0]            col_c,
  output logic                  col_ok
);

  // The output register of co-located pixel u is loaded at edge T + 8 + u.
  localparam logic [3:0] COL_FEED_AGE = 4'd6;
  localparam int COL_ENTRIES = 6;

  logic [5:0]       macro_enable;
  logic [5:0]       macro_write;
  logic [5:0][8:0]  macro_address;
  logic [5:0][63:0] read_data;
  logic [5:0]       read_valid;

  logic             top_return;
  logic [5:0]       top_source;
  logic [1:0]       top_slot;
  logic             bottom_return;
  logic [5:0]       bottom_source;
  logic [1:0]       bottom_slot;
  logic             col_return;
  logic [5:0]       col_source;
  logic             return_parity;
  logic             buffer_clear;
  logic             buffer_clear_parity;

  logic             top_arrived;
  logic             bottom_arrived;
  logic             col_arrived;
  logic [63:0]      top_data;
  logic [63:0]      bottom_data;
  logic [63:0]      col_data;

  logic [COL_ENTRIES-1:0][63:0] col_entry;
  logic [2:0]       col_write_index;
  logic [2:0]       col_read_index;
  logic [3:0]       line_age;
  logic             col_feeding;
  logic [10:0]      col_pixel;
  logic [63:0]      col_word;
  logic [15:0]      col_lane;

  // SCHEDULER
  mci_row_sched u_sched (
    .clk                  (clk),
    .rst_n                (rst_n),
    .line_start           (line_start),
    .line_macro           (line_macro),
    .col_readable         (col_readable),
    .wr_en                (wr_en),
    .wr_macro             (wr_macro),
    .wr_addr              (wr_addr),
    .request_first        (request_first),
    .request_mask         (request_mask),
    .request_top_macro    (request_top_macro),
    .request_bottom_macro (request_bottom_macro),
    .macro_enable         (macro_enable),
    .macro_write          (macro_write),
    .macro_address        (macro_address),
    .top_return           (top_return),
    .top_source           (top_source),
    .top_slot             (top_slot),
    .bottom_return        (bottom_return),
    .bottom_source        (bottom_source),
    .bottom_slot          (bottom_slot),
    .col_return           (col_return),
    .col_source           (col_source),
    .return_parity        (return_parity),
    .buffer_clear         (buffer_clear),
    .buffer_clear_parity  (buffer_clear_parity)
  );

  // ROW MACROS
  // Row r of the frame lives in macro r mod 6, word w at address w.
  mci_sram_row u_row0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (wr_data),
    .read_valid (read_valid[0]),
    .read_data  (read_data[0])
  );

  mci_sram_row u_row1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (wr_data),
    .read_valid (read_valid[1]),
    .read_data  (read_data[1])
  );

  mci_sram_row u_row2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (wr_data),
    .read_valid (read_valid[2]),
    .read_data  (read_data[2])
  );

  mci_sram_row u_row3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (wr_data),
    .read_valid (read_valid[3]),
    .read_data  (read_data[3])
  );

  mci_sram_row u_row4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (wr_data),
    .read_valid (read_valid[4]),
    .read_data  (read_data[4])
  );

  mci_sram_row u_row5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (wr_data),
    .read_valid (read_valid[5]),
    .read_data  (read_data[5])
  );

  // READ DATA SELECT
  // A read that a refill write displaced never arrives, and its word stays missing for the bilinear unit.
  assign top_arrived = top_return & |(top_source & read_valid);
  assign bottom_arrived = bottom_return & |(bottom_source & read_valid);
  assign col_arrived = col_return & |(col_source & read_valid);

  always_comb begin
    top_data = '0;
    bottom_data = '0;
    col_data = '0;
    for (int m = 0; m < 6; m++) begin
      top_data = top_data | ({64{top_source[m]}} & read_data[m]);
      bottom_data = bottom_data | ({64{bottom_source[m]}} & read_data[m]);
      col_data = col_data | ({64{col_source[m]}} & read_data[m]);
    end
  end

  // FOOTPRINT WORD BUFFERS
  // Block k fills buffer k & 1 of each requester while the bilinear unit reads the other.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        top_load;
      logic        bottom_load;
      logic        top_clk;
      logic        bottom_clk;
      logic [63:0] top_word;
      logic [63:0] bottom_word;

      assign top_load = top_arrived & (return_parity == 1'(b)) & (top_slot == 2'(s));
      assign bottom_load = bottom_arrived & (return_parity == 1'(b)) & (bottom_slot == 2'(s));

      mci_clock_gate u_top_gate (
        .clk       (clk),
        .enable    (top_load),
        .scan_en   (scan_en),
        .gated_clk (top_clk)
      );

      mci_clock_gate u_bottom_gate (
        .clk       (clk),
        .enable    (bottom_load),
        .scan_en   (scan_en),
        .gated_clk (bottom_clk)
      );

      always_ff @(posedge top_clk) begin
        top_word <= top_data;
      end

      always_ff @(posedge bottom_clk) begin
        bottom_word <= bottom_data;
      end

      assign top_words[b][s] = top_word;
      assign bottom_words[b][s] = bottom_word;

      // A buffer forgets its words two edges after its next block's requests load, once the bilinear unit
      // has aligned the last pixel of the block it held.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          top_present[b][s] <= 1'b0;
          bottom_present[b][s] <= 1'b0;
        end else begin
          if (top_load) begin
            top_present[b][s] <= 1'b1;
          end else if (buffer_clear && (buffer_clear_parity == 1'(b))) begin
            top_present[b][s] <= 1'b0;
          end
          if (bottom_load) begin
            bottom_present[b][s] <= 1'b1;
          end else if (buffer_clear && (buffer_clear_parity == 1'(b))) begin
            bottom_present[b][s] <= 1'b0;
          end
        end
      end
    end
  end

  // CO-LOCATED QUEUE
  // Word w goes to entry w mod 6 and is read out before word w + 6 arrives.
  for (genvar e = 0; e < COL_ENTRIES; e++) begin : g_col_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] entry_word;

    assign entry_load = col_arrived & (col_write_index == 3'(e));

    mci_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= col_data;
    end

    assign col_entry[e] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_write_index <= '0;
    end else if (line_start) begin
      col_write_index <= '0;
    end else if (col_return) begin
      col_write_index <= (col_write_index == 3'(COL_ENTRIES - 1)) ? 3'd0 : col_write_index + 1'b1;
    end
  end

  // CO-LOCATED OUTPUT
  // line_age holds E - T at edge E until it stops at 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_age <= '1;
      col_feeding <= 1'b0;
      col_pixel <= '0;
      col_read_index <= '0;
    end else begin
      if (line_start) begin
        line_age <= 4'd2;
      end else if (line_age != '1) begin
        line_age <= line_age + 1'b1;
      end
      if (line_age == COL_FEED_AGE) begin
        col_feeding <= 1'b1;
        col_pixel <= '0;
        col_read_index <= '0;
      end else if (col_feeding) begin
        col_feeding <= col_pixel != 11'(FRAME_WIDTH - 1);
        col_pixel <= col_pixel + 1'b1;
        if (col_pixel[1:0] == 2'd3) begin
          col_read_index <= (col_read_index == 3'(COL_ENTRIES - 1)) ? 3'd0 : col_read_index + 1'b1;
        end
      end
    end
  end

  // The index never passes the last entry, but codes 6 and 7 exist; they read entry 0, so that no read leaves the
  // queue and the netlist is defined for every state.
  assign col_word = col_entry[(col_read_index < 3'(COL_ENTRIES)) ? col_read_index : 3'd0];
  assign col_lane = col_word[16 * col_pixel[1:0] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_ok <= 1'b0;
    end else begin
      col_valid <= col_feeding;
      col_ok <= col_feeding & col_readable;
    end
  end

  always_ff @(posedge clk) begin
    col_y <= col_lane[7:0];
    col_c <= col_lane[15:8];
  end

endmodule
