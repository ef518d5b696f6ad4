// APB slave with the shadow configuration, the commit control and the status copy.
module mci_apb_regs
  import mci_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        port_presetn,    // reset pin, for the response registers
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [27:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // TRANSFERS
  output mci_config_t shadow,
  output logic        commit,
  input  logic        cfg_busy,
  input  logic        cfg_dropped,
  input  logic        status_load,
  input  mci_status_t status_snapshot
);

  localparam logic [11:2] CONTROL_ADDRESS = 10'h000;
  localparam logic [11:2] PHASE_ADDRESS = 10'h001;
  localparam logic [11:2] FRAME_LINES_ADDRESS = 10'h002;
  localparam logic [11:2] CONFIDENCE_ADDRESS = 10'h003;
  localparam logic [11:2] PATTERN_ADDRESS = 10'h004;
  localparam logic [11:2] FILL_ADDRESS = 10'h005;
  localparam logic [11:2] STATUS_ADDRESS = 10'h008;
  localparam logic [11:2] COMMIT_FRAME_ADDRESS = 10'h009;
  localparam logic [11:2] SYNC_ERRORS_ADDRESS = 10'h00A;
  localparam logic [11:2] FALLBACK_ADDRESS = 10'h00B;
  localparam logic [11:2] MISSING_ADDRESS = 10'h00C;

  logic        setup;
  logic        control_selected;
  logic        phase_selected;
  logic        frame_lines_selected;
  logic        confidence_selected;
  logic        pattern_selected;
  logic        fill_selected;
  logic        writable_selected;
  logic        readable_selected;
  logic        value_refused;
  logic        access_error;
  logic        write_accepted;
  logic [31:0] read_value;
  logic        status_clk;
  mci_status_t status_copy;

  // ADDRESS DECODE
  // The APB inputs arrive late in the cycle and feed this decode directly, with no input register.
  assign setup = psel & ~pready;

  assign control_selected = paddr == CONTROL_ADDRESS;
  assign phase_selected = paddr == PHASE_ADDRESS;
  assign frame_lines_selected = paddr == FRAME_LINES_ADDRESS;
  assign confidence_selected = paddr == CONFIDENCE_ADDRESS;
  assign pattern_selected = paddr == PATTERN_ADDRESS;
  assign fill_selected = paddr == FILL_ADDRESS;

  assign writable_selected = control_selected
                           | phase_selected
                           | frame_lines_selected
                           | confidence_selected
                           | pattern_selected
                           | fill_selected;

  assign readable_selected = writable_selected
                           | paddr == STATUS_ADDRESS
                           | paddr == COMMIT_FRAME_ADDRESS
                           | paddr == SYNC_ERRORS_ADDRESS
                           | paddr == FALLBACK_ADDRESS
                           | paddr == MISSING_ADDRESS;

  // Refused values
  always_comb begin
    value_refused = 1'b0;
    if (control_selected) begin
      value_refused = pwdata[0] & cfg_busy;
    end
    if (phase_selected) begin
      value_refused = pwdata[6:0] > 7'd64;
    end
    if (frame_lines_selected) begin
      value_refused = pwdata[9:0] < 10'd8 || pwdata[9:0] > 10'd768;
    end
  end

  always_comb begin
    if (pwrite) begin
      access_error = ~writable_selected | value_refused;
    end else begin
      access_error = ~readable_selected;
    end
  end

  assign write_accepted = setup & pwrite & ~access_error;

  // SHADOW REGISTERS
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      shadow <= CONFIG_RESET;
    end else if (write_accepted) begin
      if (phase_selected) begin
        shadow.phase <= pwdata[6:0];
      end
      if (frame_lines_selected) begin
        shadow.frame_lines <= pwdata[9:0];
      end
      if (confidence_selected) begin
        shadow.error_shift <= pwdata[2:0];
        shadow.spread_shift <= pwdata[6:4];
        shadow.force_blend <= pwdata[8];
      end
      if (pattern_selected) begin
        shadow.pattern_enable <= pwdata[0];
        shadow.pattern_ratio <= pwdata[5:4];
        shadow.pattern_activity <= pwdata[27:16];
      end
      if (fill_selected) begin
        shadow.fill_y <= pwdata[7:0];
        shadow.fill_c <= pwdata[15:8];
      end
    end
  end

  // Commit request
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      commit <= 1'b0;
    end else begin
      commit <= write_accepted & control_selected & pwdata[0];
    end
  end

  // STATUS COPY
  mci_clock_gate u_status_gate (
    .clk       (pclk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge presetn) begin
    if (!presetn) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (paddr)
      PHASE_ADDRESS: begin
        read_value[6:0] = shadow.phase;
      end
      FRAME_LINES_ADDRESS: begin
        read_value[9:0] = shadow.frame_lines;
      end
      CONFIDENCE_ADDRESS: begin
        read_value[2:0] = shadow.error_shift;
        read_value[6:4] = shadow.spread_shift;
        read_value[8] = shadow.force_blend;
      end
      PATTERN_ADDRESS: begin
        read_value[0] = shadow.pattern_enable;
        read_value[5:4] = shadow.pattern_ratio;
        read_value[27:16] = shadow.pattern_activity;
      end
      FILL_ADDRESS: begin
        read_value[7:0] = shadow.fill_y;
        read_value[15:8] = shadow.fill_c;
      end
      STATUS_ADDRESS: begin
        read_value[0] = cfg_busy;
        read_value[1] = status_copy.configured;
        read_value[2] = cfg_dropped;
        read_value[31:16] = status_copy.frame;
      end
      COMMIT_FRAME_ADDRESS: begin
        read_value[15:0] = status_copy.commit_frame;
      end
      SYNC_ERRORS_ADDRESS: begin
        read_value[7:0] = status_copy.sync_row0;
        read_value[15:8] = status_copy.sync_row1;
        read_value[23:16] = status_copy.sync_vec;
        read_value[31:24] = status_copy.sync_strobe;
      end
      FALLBACK_ADDRESS: begin
        read_value[15:0] = status_copy.fallback;
      end
      MISSING_ADDRESS: begin
        read_value[15:0] = status_copy.missing_colocated;
        read_value[31:16] = status_copy.missing_late;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // APB RESPONSE
  // The response registers are cleared by the reset pin at the edge that samples it low, so that pready changes
  // only at clock edges and the pin's path to it is timed. They stay clear until the slave leaves its reset.
  always_ff @(posedge pclk) begin
    if (!port_presetn || !presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= setup;
      pslverr <= setup & access_error;
      prdata <= (setup & ~pwrite) ? read_value : '0;
    end
  end

endmodule
