// Vector macro: one 256x32 single-port SRAM with the read-data register at its outputs.
module mci_sram_vec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,      // access this cycle
  input  logic        write,       // write when enabled, else read
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        read_valid,  // read_data was loaded at the last edge
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_issued;
  logic        read_clk;

  // BIST inputs held inactive, bit masks open, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= enable & ~write;
      read_valid <= read_issued;
    end
  end

  mci_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule
