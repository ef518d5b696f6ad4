// Read scheduler that gives each macro in each cycle to the refill write or to one read requester.
module mci_row_sched
  import mci_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            line_start,
  input  logic [2:0]      line_macro,
  input  logic            col_readable,
  input  logic            wr_en,
  input  logic [2:0]      wr_macro,
  input  logic [8:0]      wr_addr,
  input  logic [8:0]      request_first,
  input  logic [3:0]      request_mask,
  input  logic [5:0]      request_top_macro,
  input  logic [5:0]      request_bottom_macro,
  output logic [5:0]      macro_enable,
  output logic [5:0]      macro_write,
  output logic [5:0][8:0] macro_address,
  output logic            top_return,
  output logic [5:0]      top_source,
  output logic [1:0]      top_slot,
  output logic            bottom_return,
  output logic [5:0]      bottom_source,
  output logic [1:0]      bottom_slot,
  output logic            col_return,
  output logic [5:0]      col_source,
  output logic            return_parity,
  output logic            buffer_clear,
  output logic            buffer_clear_parity
);

  // The co-located row takes words 2k + 4 and 2k + 5 in slot k, up to word 341.
  localparam int LAST_COL_SLOT = (ROW_WORDS - 6) / 2;
  localparam int LAST_SLOT = BLOCK_COLUMNS - 1;

  logic [10:0] line_age;
  logic        slot_load;
  logic        slot_loaded;
  logic        slot_parity;
  logic [7:0]  slot;

  logic [4:0]  top_step;
  logic [8:0]  top_next;
  logic [4:0]  bottom_step;
  logic [8:0]  bottom_next;
  logic [8:0]  col_word;
  logic [1:0]  col_left;
  logic [5:0]  col_macro;

  logic        col_active;
  logic [5:0]  col_target;
  logic [8:0]  col_address;
  logic        top_active;
  logic        top_grant;
  logic        top_advance;
  logic [8:0]  top_address;
  logic        bottom_active;
  logic        bottom_grant;
  logic        bottom_advance;
  logic [8:0]  bottom_address;
  logic [5:0]  line_onehot;
  logic [5:0]  write_hit;
  logic [5:0]  col_hit;
  logic [5:0]  top_hit;
  logic [5:0]  bottom_hit;

  logic        top_return_early;
  logic [5:0]  top_source_early;
  logic [1:0]  top_slot_early;
  logic        bottom_return_early;
  logic [5:0]  bottom_source_early;
  logic [1:0]  bottom_slot_early;
  logic        col_return_early;
  logic [5:0]  col_source_early;
  logic        parity_early;

  // SLOT TIMING
  // line_age holds E - T at edge E. Slot k loads its requests at edge T + 6 + 8k.
  assign slot = line_age[10:3];
  assign slot_load = (line_age[2:0] == 3'd5) && (slot <= 8'(LAST_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_age <= '1;
      slot_parity <= 1'b0;
      slot_loaded <= 1'b0;
      buffer_clear <= 1'b0;
      buffer_clear_parity <= 1'b0;
    end else begin
      if (line_start) begin
        line_age <= 11'd2;
      end else if (line_age != '1) begin
        line_age <= line_age + 1'b1;
      end
      if (slot_load) begin
        slot_parity <= slot[0];
      end
      slot_loaded <= slot_load;
      buffer_clear <= slot_loaded;
      buffer_clear_parity <= slot_parity;
    end
  end

  // CO-LOCATED REQUESTER
  // Word 0 goes to the macro in the cycle of the line-start pulse, words 1 to 3 follow, then two words a slot.
  assign line_onehot = 6'b000001 << line_macro;
  assign col_active = (line_start & col_readable) | (col_left != 2'd0);
  assign col_target = line_start ? line_onehot : col_macro;
  assign col_address = line_start ? 9'd0 : col_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_left <= '0;
      col_word <= '0;
      col_macro <= '0;
    end else if (line_start) begin
      col_left <= col_readable ? 2'd3 : 2'd0;
      col_word <= 9'd1;
      col_macro <= line_onehot;
    end else if (slot_load && (slot <= 8'(LAST_COL_SLOT))) begin
      col_left <= col_readable ? 2'd2 : 2'd0;
      col_word <= 9'({slot, 1'b0}) + 9'd4;
    end else if (col_left != 2'd0) begin
      col_left <= col_left - 1'b1;
      col_word <= col_word + 1'b1;
    end
  end

  // FOOTPRINT REQUESTERS
  // Each walks the four words of its request in order, skipping masked ones, and yields a macro to the
  // requesters ahead of it in the order co-located, top, bottom.
  assign top_active = |(request_mask & top_step[3:0]);
  assign top_address = top_step[0] ? request_first : top_next;
  assign top_grant = top_active & ~(col_active & |(col_target & request_top_macro));
  assign top_advance = ~top_step[4] & (~top_active | top_grant);

  assign bottom_active = |(request_mask & bottom_step[3:0]);
  assign bottom_address = bottom_step[0] ? request_first : bottom_next;
  assign bottom_grant = bottom_active & ~(col_active & |(col_target & request_bottom_macro)) &
                        ~(top_active & |(request_top_macro & request_bottom_macro));
  assign bottom_advance = ~bottom_step[4] & (~bottom_active | bottom_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_step <= 5'b10000;
      bottom_step <= 5'b10000;
      top_next <= '0;
      bottom_next <= '0;
    end else if (slot_load) begin
      top_step <= 5'b00001;
      bottom_step <= 5'b00001;
    end else begin
      if (top_advance) begin
        top_step <= {top_step[3:0], 1'b0};
        top_next <= top_address + 1'b1;
      end
      if (bottom_advance) begin
        bottom_step <= {bottom_step[3:0], 1'b0};
        bottom_next <= bottom_address + 1'b1;
      end
    end
  end

  // MACRO PINS
  // Only the compare, the priority and the address select lie between the request registers and the pins.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      write_hit[m] = wr_en & (wr_macro == 3'(m));
      col_hit[m] = col_active & col_target[m];
      top_hit[m] = top_active & request_top_macro[m];
      bottom_hit[m] = bottom_active & request_bottom_macro[m];
      macro_enable[m] = write_hit[m] | col_hit[m] | top_hit[m] | bottom_hit[m];
      macro_write[m] = write_hit[m];
      if (write_hit[m]) begin
        macro_address[m] = wr_addr;
      end else if (col_hit[m]) begin
        macro_address[m] = col_address;
      end else if (top_hit[m]) begin
        macro_address[m] = top_address;
      end else begin
        macro_address[m] = bottom_address;
      end
    end
  end

  // READ RETURNS
  // The word sampled at edge E is in the read register at E + 1, and these tags reach the buffers with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_return_early <= 1'b0;
      bottom_return_early <= 1'b0;
      col_return_early <= 1'b0;
      top_return <= 1'b0;
      bottom_return <= 1'b0;
      col_return <= 1'b0;
    end else begin
      top_return_early <= top_grant;
      bottom_return_early <= bottom_grant;
      col_return_early <= col_active;
      top_return <= top_return_early;
      bottom_return <= bottom_return_early;
      col_return <= col_return_early;
    end
  end

  always_ff @(posedge clk) begin
    top_source_early <= request_top_macro;
    top_slot_early <= {top_step[3] | top_step[2], top_step[3] | top_step[1]};
    bottom_source_early <= request_bottom_macro;
    bottom_slot_early <= {bottom_step[3] | bottom_step[2], bottom_step[3] | bottom_step[1]};
    col_source_early <= col_target;
    parity_early <= slot_parity;
    top_source <= top_source_early;
    top_slot <= top_slot_early;
    bottom_source <= bottom_source_early;
    bottom_slot <= bottom_slot_early;
    col_source <= col_source_early;
    return_parity <= parity_early;
  end

endmodule
