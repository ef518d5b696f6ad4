// Hashes of the block's outputs, seen from the testbench's side of the ports.
module mci_port_log (
  input logic        clk,
  input logic        pclk,
  input logic        row0_ready,
  input logic        row1_ready,
  input logic        vec_ready,
  input logic        pix_valid,
  input logic        pix_sof,
  input logic        pix_sol,
  input logic        pix_eol,
  input logic [15:0] pix_data,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr,
  input logic [7:0]  scan_out
);

  localparam int CHECKPOINT_CYCLES = 4096;
  localparam longint unsigned FNV_PRIME = 64'h100000001b3;

  longint unsigned core_hash = 64'hcbf29ce484222325;  // every clk output at every clk edge
  longint unsigned pixel_hash = 64'hcbf29ce484222325; // valid pixels with their flags
  longint unsigned apb_hash = 64'hcbf29ce484222325;   // APB outputs at every pclk edge
  longint          cycles = 0;
  longint          pixels = 0;

  function automatic longint unsigned mix(longint unsigned hash, logic [63:0] value);
    for (int i = 0; i < 8; i++) hash = (hash ^ 64'(value[8 * i +: 8])) * FNV_PRIME;
    return hash;
  endfunction

  always @(posedge clk) begin
    core_hash = mix(core_hash, 64'({row0_ready, row1_ready, vec_ready, pix_valid, pix_sof, pix_sol, pix_eol, pix_data,
                                    scan_out}));
    if (pix_valid) begin
      pixel_hash = mix(pixel_hash, 64'({pix_sof, pix_sol, pix_eol, pix_data}));
      pixels++;
    end
    cycles++;
    if (cycles % CHECKPOINT_CYCLES == 0) begin
      $display("PORTS cycle %0d core %016h pixels %0d %016h apb %016h", cycles, core_hash, pixels, pixel_hash, apb_hash);
    end
  end

  always @(posedge pclk) apb_hash = mix(apb_hash, 64'({prdata, pready, pslverr}));

  final $display("PORTS end cycle %0d core %016h pixels %0d %016h apb %016h", cycles, core_hash, pixels, pixel_hash,
                 apb_hash);

endmodule

bind mci_tb mci_port_log u_port_log (
  .clk        (clk),
  .pclk       (pclk),
  .row0_ready (row0_ready),
  .row1_ready (row1_ready),
  .vec_ready  (vec_ready),
  .pix_valid  (pix_valid),
  .pix_sof    (pix_sof),
  .pix_sol    (pix_sol),
  .pix_eol    (pix_eol),
  .pix_data   (pix_data),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .scan_out   (scan_out)
);
