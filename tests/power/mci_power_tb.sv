// Runs the bench on a netlist and dumps the device under test over the active pixels of one line.
`timescale 1ns / 1ps

module mci_power_tb (
  output logic power_window
);

  mci_tb bench ();

  // WINDOW
  // The window runs from the rise of pix_valid to its fall on the line given, in the bench's numbering, so it
  // holds the active pixels of one whole line and no blanking.
  int     line = -1;
  bit     window_done = 1'b0;
  bit     test_mode_seen = 1'b0;
  longint start_cycle;
  realtime start_time;

  initial begin
    power_window = 1'b0;
    void'($value$plusargs("power_line=%d", line));
  end

  // A random start state can raise pix_valid before the reset, so only edges after the core reset count.
  always @(posedge bench.dut.pix_valid) begin
    if (bench.rst_n === 1'b1 && bench.line_y == line && !window_done) begin
      power_window = 1'b1;
      start_cycle = bench.cycle;
      start_time = $realtime;
    end
  end

  always @(posedge bench.clk) begin
    if (power_window && (bench.dut.scan_en !== 1'b0 || bench.dut.test_mode !== 1'b0)) test_mode_seen = 1'b1;
  end

  // SRAM ACCESSES
  int reads [2] = '{0, 0};
  int writes [2] = '{0, 0};

  bind RM_IHPSG13_1P_512x64_c2_bm_bist mci_power_access #(.KIND(0)) power_access (.*);
  bind RM_IHPSG13_1P_256x32_c2_bm_bist mci_power_access #(.KIND(1)) power_access (.*);

  // RESULT
  always @(negedge bench.dut.pix_valid) begin
    if (power_window) begin
      power_window = 1'b0;
      window_done = 1'b1;
      $display("POWER WINDOW line %0d start_ns %0.3f end_ns %0.3f cycles %0d", line, start_time, $realtime,
               bench.cycle - start_cycle);
      $display("POWER ACCESSES row_reads %0d row_writes %0d vector_reads %0d vector_writes %0d", reads[0], writes[0],
               reads[1], writes[1]);
      if (test_mode_seen) $display("POWER WINDOW with scan_en or test_mode high");
    end
  end

  final begin
    if (!window_done) $display("POWER WINDOW missing: line %0d not seen", line);
  end

endmodule
