// Scan shift check: a pseudo-random pattern must come out of every chain delayed by the chain's length.
module mci_scan_tb;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  int         length [8];
  int         errors = 0;
  logic [2047:0] sent [8];

  // Shift mode runs both clocks at 40 ns, in phase
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  mci dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .row0_valid     (1'b0),
    .row0_sof       (1'b0),
    .row0_sol       (1'b0),
    .row0_data      (64'd0),
    .row0_ready     (),
    .row1_valid     (1'b0),
    .row1_sof       (1'b0),
    .row1_sol       (1'b0),
    .row1_data      (64'd0),
    .row1_ready     (),
    .vec_valid      (1'b0),
    .vec_sof        (1'b0),
    .vec_sol        (1'b0),
    .vec_data       (32'd0),
    .vec_ready      (),
    .tc_frame_start (1'b0),
    .tc_line_start  (1'b0),
    .pix_valid      (),
    .pix_sof        (),
    .pix_sol        (),
    .pix_eol        (),
    .pix_data       (),
    .pclk           (pclk),
    .presetn        (1'b1),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  logic [31:0] lfsr [8];
  int          longest = 0;
  int          cycle;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > 1900) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h1357;
    end

    for (cycle = 0; cycle < longest + 128; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + 128) begin
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 8) begin
              $display("chain %0d: bit %0d came out as %b, %b was shifted in", chain, cycle - length[chain],
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d bits wrong", errors);
    end else begin
      $display("SCAN PASS: 128 bits through each of 8 chains, lengths %0d %0d %0d %0d %0d %0d %0d %0d", length[0],
               length[1], length[2], length[3], length[4], length[5], length[6], length[7]);
    end
    $finish;
  end

endmodule
