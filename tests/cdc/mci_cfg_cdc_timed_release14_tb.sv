`timescale 1ns / 1ps

module mci_cfg_cdc_timed_release14_tb;

  parameter bit  READY_OWN_RESET = 1'b0;
  parameter real READY_SKEW = 0.0;

  // Reset tree of the release 1.4 layout (final DEF sha256 e01c903be9511a29), capture edge to cfg_ack cleared,
  // rounded outwards to 10 ps. cfg_update clears about 0.1 ns before cfg_ack there, and the bench models only a
  // later fall, so it takes cfg_ack's figures.
  mci_cfg_cdc_timed_tb #(
    .SLOW_ACK_FALL_MIN    (3.27),
    .SLOW_ACK_FALL_MAX    (4.26),
    .SLOW_UPDATE_FALL_MIN (3.27),
    .SLOW_UPDATE_FALL_MAX (4.26),
    .FAST_ACK_FALL_MIN    (1.27),
    .FAST_ACK_FALL_MAX    (1.71),
    .FAST_UPDATE_FALL_MIN (1.27),
    .FAST_UPDATE_FALL_MAX (1.71),
    .READY_OWN_RESET      (READY_OWN_RESET),
    .READY_SKEW           (READY_SKEW)
  ) bench ();

endmodule
