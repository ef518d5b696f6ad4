module mci_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Stands in for the block's synchronizer in the timed benches. A first stage selected to settle late misses
  // every input change less than SETTLING_WINDOW ns before its edge and takes it one edge later.
  parameter real SETTLING_WINDOW = 0.5;

  logic first_stage;
  logic last_value;
  logic old_values [$];                        // value held before each change inside the window
  real  change_times [$];
  real  window = SETTLING_WINDOW;
  bit   late = 1'b0;
  int   window_edges = 0;
  int   late_edges = 0;

  // SELECTION
  // +sync_late takes a comma-separated list of instance name parts, and +sync_window overrides the window
  initial begin
    string list;
    string part;
    string name;
    int    start;

    name = $sformatf("%m");
    void'($value$plusargs("sync_window=%f", window));
    if ($value$plusargs("sync_late=%s", list)) begin
      start = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          part = list.substr(start, index - 1);
          start = index + 1;
          for (int position = 0; part.len() > 0 && position + part.len() <= name.len(); position++) begin
            if (name.substr(position, position + part.len() - 1) == part) begin
              late = 1'b1;
            end
          end
        end
      end
    end
  end

  // INPUT HISTORY
  always @(async_in) begin
    old_values.push_back(last_value);
    change_times.push_back($realtime);
    last_value = async_in;
  end

  // Value of the input one window before now, from the earliest change still inside the window
  function automatic logic settled_value();
    while (change_times.size() > 0 && change_times[0] <= $realtime - window) begin
      void'(change_times.pop_front());
      void'(old_values.pop_front());
    end
    if (old_values.size() > 0) begin
      return old_values[0];
    end
    return async_in;
  endfunction

  // STAGES
  always @(posedge clk or negedge rst_n) begin
    logic sampled;

    if (!rst_n) begin
      first_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sampled = settled_value();
      if (sampled !== async_in) begin
        window_edges++;
        if (late) begin
          late_edges++;
        end
      end
      first_stage <= late ? sampled : async_in;
      sync_out <= first_stage;
    end
  end

  // REPORT
  // A run that selected this instance and never resolved late has not tested what it asked for.
  final begin
    $display("cdc-timed: settling %m: %0s, %0d edges with a change inside %.2f ns, %0d resolved late",
             late ? "late" : "in time", window_edges, window, late_edges);
    if (late && late_edges == 0) begin
      $error("cdc-timed: FAIL %m was selected to settle late and never did");
    end
  end

endmodule
