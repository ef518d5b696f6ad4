`timescale 1ns / 1ps

module mci_status_cdc_timed_age_tb;

  // An age bound of five pclk cycles, shorter than any status round, which the check must fail
  mci_status_cdc_timed_tb #(
    .AGE_CYCLES (5)
  ) bench ();

endmodule
