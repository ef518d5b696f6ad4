// Stream receiver with the framing of one row or vector stream, its macro write port and its completed rows.
module mci_stream_rx #(
  parameter int DATA_WIDTH = 64,
  parameter int WORDS = 342,
  parameter int MACROS = 6,
  parameter int MACRO_WIDTH = 3,
  parameter int ADDRESS_WIDTH = 9,
  parameter int ROW_WIDTH = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,    // reset pin, for the ready register
  input  logic                     valid,
  input  logic                     sof,
  input  logic                     sol,
  input  logic [DATA_WIDTH-1:0]    data,
  output logic                     ready,
  input  logic                     restart,       // frame start accepted in this cycle
  input  logic [ROW_WIDTH-1:0]     row_limit,     // rows below this index may be taken
  output logic                     wr_en,
  output logic [MACRO_WIDTH-1:0]   wr_macro,
  output logic [ADDRESS_WIDTH-1:0] wr_addr,
  output logic [DATA_WIDTH-1:0]    wr_data,
  output logic [ROW_WIDTH-1:0]     rows_complete,
  output logic                     framing_error
);

  typedef enum logic [1:0] {
    WAIT,
    HUNT,
    RECEIVE
  } rx_state_t;

  rx_state_t                state;
  logic [ADDRESS_WIDTH-1:0] word_index;
  logic [ROW_WIDTH-1:0]     row_index;
  logic [MACRO_WIDTH-1:0]   macro_index;
  logic [3:0]               complete_delay;

  logic transfer;
  logic hunting;
  logic receiving;
  logic row_first;
  logic row_last;
  logic misframed;
  logic take_first;
  logic take_next;
  logic row_done;
  logic want_same_row;
  logic want_next_row;

  // WORD CLASSIFICATION
  // The stream pins feed this logic directly so that ready drops in the cycle after the last wanted word.
  assign transfer = valid & ready;
  assign hunting = restart | (state == HUNT);
  assign receiving = ~restart & (state == RECEIVE);
  assign row_first = word_index == '0;
  assign row_last = word_index == ADDRESS_WIDTH'(WORDS - 1);
  assign misframed = receiving & transfer & (sof | (sol != row_first));
  assign take_first = hunting & transfer & sof;
  assign take_next = receiving & transfer & ~misframed;
  assign row_done = take_next & row_last;
  assign want_same_row = row_index < row_limit;
  assign want_next_row = (row_index + 1'b1) < row_limit;

  // FRAMING STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      word_index <= '0;
      row_index <= '0;
      macro_index <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= misframed;
      if (hunting) begin
        row_index <= '0;
        macro_index <= '0;
        if (take_first) begin
          state <= RECEIVE;
          word_index <= ADDRESS_WIDTH'(1);
        end else begin
          state <= HUNT;
          word_index <= '0;
        end
      end else if (misframed) begin
        state <= WAIT;
      end else if (take_next) begin
        if (row_last) begin
          word_index <= '0;
          row_index <= row_index + 1'b1;
          macro_index <= (macro_index == MACRO_WIDTH'(MACROS - 1)) ? '0 : macro_index + 1'b1;
        end else begin
          word_index <= word_index + 1'b1;
        end
      end
    end
  end

  // READY
  // The port register is cleared by the reset pin at the edge that samples it low, the same edge at which the
  // framing state enters reset, so no word is taken by a receiver in reset and the pin's path to the port is
  // an ordinary timed one.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else if (hunting) begin
      ready <= 1'b1;
    end else if (misframed) begin
      ready <= 1'b0;
    end else if (take_next) begin
      ready <= row_last ? want_next_row : want_same_row;
    end else if (receiving) begin
      ready <= want_same_row;
    end else begin
      ready <= 1'b0;
    end
  end

  // MACRO WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_macro <= '0;
    end else begin
      wr_en <= take_first | take_next;
      wr_addr <= take_first ? '0 : word_index;
      wr_macro <= take_first ? '0 : macro_index;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= data;
  end

  // ROW COMPLETION
  // A row counts four edges after the transfer of its last word, which is the readable rule E <= T - 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_delay <= '0;
      rows_complete <= '0;
    end else if (restart) begin
      complete_delay <= '0;
      rows_complete <= '0;
    end else begin
      complete_delay <= {complete_delay[2:0], row_done};
      rows_complete <= rows_complete + ROW_WIDTH'(complete_delay[3]);
    end
  end

endmodule
