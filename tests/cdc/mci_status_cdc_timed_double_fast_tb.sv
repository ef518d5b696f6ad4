`timescale 1ns / 1ps

module mci_status_cdc_timed_double_fast_tb;

  // Two core resets in one trial at the fast corner, the second while the transfer recovers from the first
  mci_status_cdc_timed_tb #(
    .SWEEP        ("double"),
    .PHASE_STEP   (0.1),
    .PHASE_COUNT  (87),
    .FIRST_CORNER (2),
    .LAST_CORNER  (3)
  ) bench ();

endmodule
