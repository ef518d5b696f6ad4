`timescale 1ns / 1ps

module mci_cfg_cdc_timed_skew_none_tb;

  // core_ready cleared from a reset net of its own, at the skews of U-8 in the design review's section Review of
  // the dropped-commit report
  mci_cfg_cdc_timed_tb #(.READY_OWN_RESET(1'b1), .READY_SKEW(0.0)) bench ();

endmodule

module mci_cfg_cdc_timed_skew_late_tb;

  mci_cfg_cdc_timed_tb #(.READY_OWN_RESET(1'b1), .READY_SKEW(1.0)) bench ();

endmodule

module mci_cfg_cdc_timed_skew_early_tb;

  mci_cfg_cdc_timed_tb #(.READY_OWN_RESET(1'b1), .READY_SKEW(-0.7)) bench ();

endmodule

module mci_cfg_cdc_timed_skew_late_release14_tb;

  mci_cfg_cdc_timed_release14_tb #(.READY_OWN_RESET(1'b1), .READY_SKEW(1.0)) bench ();

endmodule

module mci_cfg_cdc_timed_skew_early_release14_tb;

  mci_cfg_cdc_timed_release14_tb #(.READY_OWN_RESET(1'b1), .READY_SKEW(-0.7)) bench ();

endmodule
