// Four-state check that no output of the block is unknown once both resets have acted.
module mci_reset_x_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        tc_frame_start = 1'b0;
  logic        tc_line_start = 1'b0;
  logic        row0_ready;
  logic        row1_ready;
  logic        vec_ready;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic        pix_eol;
  logic [15:0] pix_data;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;
  int          unknown_cycles = 0;
  int          pixels = 0;

  always #4.35 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // Streams stay idle, so every row is missing and each pixel takes the fill value
  mci dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .row0_valid     (1'b0),
    .row0_sof       (1'b0),
    .row0_sol       (1'b0),
    .row0_data      (64'd0),
    .row0_ready     (row0_ready),
    .row1_valid     (1'b0),
    .row1_sof       (1'b0),
    .row1_sol       (1'b0),
    .row1_data      (64'd0),
    .row1_ready     (row1_ready),
    .vec_valid      (1'b0),
    .vec_sof        (1'b0),
    .vec_sol        (1'b0),
    .vec_data       (32'd0),
    .vec_ready      (vec_ready),
    .tc_frame_start (tc_frame_start),
    .tc_line_start  (tc_line_start),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CHECK
  logic checking = 1'b0;

  // In a netlist each scan output carries the last flop of its chain, which may be a register without a reset.
  bit netlist = 1'b0;
  initial netlist = $test$plusargs("netlist");

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({row0_ready, row1_ready, vec_ready, pix_valid, pix_sof, pix_sol, pix_eol, pix_data,
                      prdata, pready, pslverr}) || (!netlist && $isunknown(scan_out))) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("unknown output at %0t: ready %b%b%b pix %b%b%b%b %h apb %h %b %b", $time, row0_ready, row1_ready,
                   vec_ready, pix_valid, pix_sof, pix_sol, pix_eol, pix_data, prdata, pready, pslverr);
        end
      end
      if (pix_valid === 1'b1) begin
        pixels++;
      end
    end
  end

  // SEQUENCE
  // Outputs are checked from the fourth core cycle of the reset on, through its release and a line.
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    repeat (20) @(negedge clk);
    tc_frame_start = 1'b1;
    @(negedge clk);
    tc_frame_start = 1'b0;
    repeat (1400) @(negedge clk);
    tc_line_start = 1'b1;
    @(negedge clk);
    tc_line_start = 1'b0;
    repeat (1500) @(negedge clk);

    if (unknown_cycles != 0) begin
      $error("RESET-X FAIL: %0d cycles with an unknown output", unknown_cycles);
    end else if (pixels != 1366) begin
      $error("RESET-X FAIL: %0d pixels in the line, 1366 expected", pixels);
    end else begin
      $display("RESET-X PASS: no unknown output in %0d cycles after reset", 2921);
    end
    $finish;
  end

endmodule
