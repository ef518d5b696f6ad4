`timescale 1ns / 1ps

module mci_status_cdc_timed_round2_tb;

  // Resets moved over the second round, which starts at every clk phase through the stretched pclk cycle
  mci_status_cdc_timed_tb #(
    .ROUND (2)
  ) bench ();

endmodule
