// Counts the accesses of one SRAM macro inside the power window.
module mci_power_access #(
  parameter int KIND = 0
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  always @(posedge A_CLK) begin
    if (mci_power_tb.power_window && A_MEN === 1'b1) begin
      if (A_WEN === 1'b1) mci_power_tb.writes[KIND]++;
      else if (A_REN === 1'b1) mci_power_tb.reads[KIND]++;
    end
  end

endmodule
