// Reset synchronizer: the pin is sampled, so the reset asserts and releases at clock edges; test mode takes the pin.
module mci_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sampled;
  logic settled;

  // Assertion follows the first edge that samples the pin low, release the second edge that samples it high. The
  // pin is timed against the clock in operation, so the first stage needs no metastability margin of its own.
  always_ff @(posedge clk) begin
    sampled <= rst_in_n;
    settled <= sampled;
  end

  // Scan controls every flop's reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : (sampled & settled);

endmodule
