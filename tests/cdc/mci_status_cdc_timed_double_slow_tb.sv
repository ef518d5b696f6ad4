`timescale 1ns / 1ps

module mci_status_cdc_timed_double_slow_tb;

  // Two core resets in one trial at the slow corner, the second while the transfer recovers from the first
  mci_status_cdc_timed_tb #(
    .SWEEP        ("double"),
    .PHASE_STEP   (0.1),
    .PHASE_COUNT  (87),
    .FIRST_CORNER (0),
    .LAST_CORNER  (1)
  ) bench ();

endmodule
