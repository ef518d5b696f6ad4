`timescale 1ns / 1ps

module mci_status_cdc_timed_both_tb;

  // rst_n and presetn together, moved against each other. The second round leaves room for presetn ahead of
  // the core reset, and the coarser step keeps the run short.
  mci_status_cdc_timed_tb #(
    .SWEEP       ("both"),
    .ROUND       (2),
    .PHASE_STEP  (0.1),
    .PHASE_COUNT (87)
  ) bench ();

endmodule
