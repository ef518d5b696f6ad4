// Four-phase transfers of the configuration from pclk to clk and of the status snapshot from clk to pclk.
module mci_cfg_cdc
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB SIDE
  input  logic        commit,
  input  mci_config_t shadow,
  output logic        cfg_busy,
  output logic        cfg_dropped,
  output logic        status_load,
  output mci_status_t status_snapshot,

  // CORE SIDE
  output logic        cfg_update,
  output mci_config_t cfg_data,
  input  mci_status_t status
);

  logic [1:0]  startup_count;
  logic        startup_busy;
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_ack_seen;
  logic        cfg_ack_taken;
  logic        transfer_end;
  logic        core_ready_sync;
  logic        core_in_reset;
  logic        delivered;
  logic [1:0]  end_window;
  logic        end_window_busy;
  logic        transfer_load;
  logic        transfer_clk;
  mci_config_t transfer;
  logic        status_req;
  logic        status_ack_sync;
  logic        cfg_req_sync;
  logic        cfg_ack;
  logic        core_ready;
  logic        cfg_capture;
  logic        capture_clk;
  logic        status_req_sync;
  logic        status_ack;
  logic [2:0]  status_hold;
  logic        status_capture;
  logic        snapshot_clk;

  // APB SIDE

  // Startup hold
  // An acknowledge from before the APB reset reaches the synchronizer output only two cycles after the release, so
  // the transfer register stays locked and no status request starts until then.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      startup_count <= 2'd3;
    end else if (startup_busy) begin
      startup_count <= startup_count - 2'd1;
    end
  end

  assign startup_busy = startup_count != 2'd0;

  assign cfg_busy = startup_busy | cfg_req | cfg_ack_sync | end_window_busy;

  // Configuration request
  assign transfer_load = commit & ~cfg_busy;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      cfg_req <= 1'b0;
    end else if (transfer_load) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_taken) begin
      cfg_req <= 1'b0;
    end
  end

  mci_sync u_cfg_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  // Acknowledge filter
  // A core reset at the capture edge cuts the acknowledge to the reset tree's delay, and a pclk edge inside it
  // would end the transfer. Such a pulse is seen at one pclk edge at most, so the request falls only on an
  // acknowledge seen at two edges in a row.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      cfg_ack_seen <= 1'b0;
    end else begin
      cfg_ack_seen <= cfg_ack_sync;
    end
  end

  assign cfg_ack_taken = cfg_ack_sync & cfg_ack_seen;

  assign transfer_end = cfg_req & cfg_ack_taken;

  // Core reset seen from the APB side
  mci_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  assign core_in_reset = ~core_ready_sync;

  // Dropped commit
  // A core reset after the transfer has ended may clear the commit before its frame start, so it is reported
  // until the next commit. core_ready stays low for at least 34.8 ns, so the APB side still sees the reset in the
  // cycle after a transfer that its acknowledge ended.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      delivered <= 1'b0;
    end else if (transfer_load) begin
      delivered <= 1'b0;
    end else if (transfer_end) begin
      delivered <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      cfg_dropped <= 1'b0;
    end else if (transfer_load) begin
      cfg_dropped <= 1'b0;
    end else if (core_in_reset & delivered) begin
      cfg_dropped <= 1'b1;
    end
  end

  // End window
  // A two-cycle core reset that cuts the acknowledge as the transfer ends can release the core while it still
  // sees the request high, and the core then captures the same commit again up to about 50 ns after the cut. BUSY
  // stays high for two more cycles, so the next commit changes the transfer register at least 80 ns after the cut.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      end_window <= 2'd0;
    end else if (cfg_ack_taken) begin
      end_window <= 2'd2;
    end else if (end_window_busy) begin
      end_window <= end_window - 2'd1;
    end
  end

  assign end_window_busy = end_window != 2'd0;

  // Transfer register
  // No reset clears it, so the core never captures a half-reset configuration after presetn alone.
  mci_clock_gate u_transfer_gate (
    .clk       (pclk),
    .enable    (transfer_load),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= shadow;
  end

  // Status request
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_req <= 1'b0;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end else if (!startup_busy) begin
      status_req <= 1'b1;
    end
  end

  mci_sync u_status_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // Request and acknowledge are both high for one cycle per transfer
  assign status_load = status_req & status_ack_sync;

  // CORE SIDE

  // Configuration capture
  // The acknowledge doubles as the previous request and resets to 0, so a request still high after a core reset
  // is captured again.
  mci_sync u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_update <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      cfg_update <= cfg_capture;
    end
  end

  // Core ready
  // One flop cleared by the core reset gives the APB side a clean level to synchronize, low from the reset's
  // assertion to the first clk edge after its release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  mci_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (cfg_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_data <= transfer;
  end

  // Status hold after core reset
  // The core answers no status request in the first seven cycles after its reset releases. An acknowledge cut
  // short by rst_n can still be taken on the APB side up to three pclk cycles later, and the snapshot must not
  // change before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= 3'd7;
    end else if (status_hold != 3'd0) begin
      status_hold <= status_hold - 3'd1;
    end
  end

  // Status snapshot
  mci_sync u_status_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  assign status_capture = status_req_sync & ~status_ack & (status_hold == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  mci_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (status_capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= status;
  end

endmodule
