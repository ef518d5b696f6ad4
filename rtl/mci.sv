// Motion-compensated frame interpolator: top level of the hardened block.
module mci
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row0_valid,
  input  logic        row0_sof,
  input  logic        row0_sol,
  input  logic [63:0] row0_data,
  output logic        row0_ready,

  input  logic        row1_valid,
  input  logic        row1_sof,
  input  logic        row1_sol,
  input  logic [63:0] row1_data,
  output logic        row1_ready,

  input  logic        vec_valid,
  input  logic        vec_sof,
  input  logic        vec_sol,
  input  logic [31:0] vec_data,
  output logic        vec_ready,

  input  logic        tc_frame_start,
  input  logic        tc_line_start,

  output logic        pix_valid,
  output logic        pix_sof,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic [15:0] pix_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  mci_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mci_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // REGISTERS AND TRANSFERS
  mci_config_t shadow;
  logic        commit;
  logic        cfg_busy;
  logic        cfg_dropped;
  logic        status_load;
  mci_status_t status_snapshot;
  logic        cfg_update;
  mci_config_t cfg_data;
  mci_status_t status;

  mci_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .port_presetn    (presetn),
    .scan_en         (scan_en),
    .psel            (psel),
    .pwrite          (pwrite),
    .paddr           (paddr[11:2]),
    .pwdata          (pwdata[27:0]),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .shadow          (shadow),
    .commit          (commit),
    .cfg_busy        (cfg_busy),
    .cfg_dropped     (cfg_dropped),
    .status_load     (status_load),
    .status_snapshot (status_snapshot)
  );

  mci_cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .scan_en         (scan_en),
    .commit          (commit),
    .shadow          (shadow),
    .cfg_busy        (cfg_busy),
    .cfg_dropped     (cfg_dropped),
    .status_load     (status_load),
    .status_snapshot (status_snapshot),
    .cfg_update      (cfg_update),
    .cfg_data        (cfg_data),
    .status          (status)
  );

  // LINE CONTROL
  logic        line_accept;
  logic [9:0]  next_line_y;
  logic        line_start;
  logic [9:0]  line_y;
  logic [2:0]  line_macro;
  logic        frame_start;
  logic [5:0]  row_ok_prev;
  logic [5:0]  row_ok_next;
  logic [2:0]  vec_ok;
  mci_config_t cfg;
  logic        row0_wr_en;
  logic [2:0]  row0_wr_macro;
  logic [8:0]  row0_wr_addr;
  logic [63:0] row0_wr_data;
  logic        row1_wr_en;
  logic [2:0]  row1_wr_macro;
  logic [8:0]  row1_wr_addr;
  logic [63:0] row1_wr_data;
  logic        vec_wr_en;
  logic [1:0]  vec_wr_macro;
  logic [7:0]  vec_wr_addr;
  logic [31:0] vec_wr_data;
  logic [15:0] fallback;
  logic [15:0] missing_colocated;
  logic [15:0] missing_late;

  mci_line_ctrl u_line_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .tc_frame_start    (tc_frame_start),
    .tc_line_start     (tc_line_start),
    .row0_valid        (row0_valid),
    .row0_sof          (row0_sof),
    .row0_sol          (row0_sol),
    .row0_data         (row0_data),
    .row0_ready        (row0_ready),
    .row1_valid        (row1_valid),
    .row1_sof          (row1_sof),
    .row1_sol          (row1_sol),
    .row1_data         (row1_data),
    .row1_ready        (row1_ready),
    .vec_valid         (vec_valid),
    .vec_sof           (vec_sof),
    .vec_sol           (vec_sol),
    .vec_data          (vec_data),
    .vec_ready         (vec_ready),
    .cfg_update        (cfg_update),
    .cfg_data          (cfg_data),
    .fallback          (fallback),
    .missing_colocated (missing_colocated),
    .missing_late      (missing_late),
    .line_accept       (line_accept),
    .next_line_y       (next_line_y),
    .line_start        (line_start),
    .line_y            (line_y),
    .line_macro        (line_macro),
    .frame_start       (frame_start),
    .row_ok_prev       (row_ok_prev),
    .row_ok_next       (row_ok_next),
    .vec_ok            (vec_ok),
    .cfg               (cfg),
    .row0_wr_en        (row0_wr_en),
    .row0_wr_macro     (row0_wr_macro),
    .row0_wr_addr      (row0_wr_addr),
    .row0_wr_data      (row0_wr_data),
    .row1_wr_en        (row1_wr_en),
    .row1_wr_macro     (row1_wr_macro),
    .row1_wr_addr      (row1_wr_addr),
    .row1_wr_data      (row1_wr_data),
    .vec_wr_en         (vec_wr_en),
    .vec_wr_macro      (vec_wr_macro),
    .vec_wr_addr       (vec_wr_addr),
    .vec_wr_data       (vec_wr_data),
    .status            (status)
  );

  // VECTOR STORE
  logic               blk_valid;
  logic signed [10:0] blk_vx;
  logic signed [6:0]  blk_vy;
  logic               blk_missing;
  logic               pix_valid_v;
  logic [11:0]        pix_spread;
  logic [13:0]        pix_error;

  mci_vec_store u_vec_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_accept  (line_accept),
    .next_line_y  (next_line_y),
    .line_start   (line_start),
    .line_y       (line_y),
    .vec_ok       (vec_ok),
    .cfg          (cfg),
    .vec_wr_en    (vec_wr_en),
    .vec_wr_macro (vec_wr_macro),
    .vec_wr_addr  (vec_wr_addr),
    .vec_wr_data  (vec_wr_data),
    .blk_valid    (blk_valid),
    .blk_vx       (blk_vx),
    .blk_vy       (blk_vy),
    .blk_missing  (blk_missing),
    .pix_valid_v  (pix_valid_v),
    .pix_spread   (pix_spread),
    .pix_error    (pix_error)
  );

  // PREVIOUS FRAME
  logic [8:0]            request_first_prev;
  logic [3:0]            request_mask_prev;
  logic [5:0]            request_top_macro_prev;
  logic [5:0]            request_bottom_macro_prev;
  logic                  info_valid_prev;
  logic                  info_ok_prev;
  logic [1:0]            info_offset_prev;
  logic                  info_odd_prev;
  logic [1:0]            info_fx_prev;
  logic [1:0]            info_fy_prev;
  logic [7:0]            info_columns_prev;
  logic [1:0][3:0][63:0] top_words_prev;
  logic [1:0][3:0]       top_present_prev;
  logic [1:0][3:0][63:0] bottom_words_prev;
  logic [1:0][3:0]       bottom_present_prev;
  logic                  col_valid_prev;
  logic [7:0]            col_y_prev;
  logic [7:0]            col_c_prev;
  logic                  col_ok_prev;
  logic                  mc_valid_prev;
  logic [7:0]            mc_y_prev;
  logic [7:0]            mc_c_prev;
  logic                  mc_avail_prev;
  logic                  mc_late_prev;

  mci_position #(
    .FRAME (1'b0)
  ) u_position_prev (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .line_start           (line_start),
    .line_macro           (line_macro),
    .row_ok               (row_ok_prev),
    .phase                (cfg.phase),
    .blk_valid            (blk_valid),
    .blk_vx               (blk_vx),
    .blk_vy               (blk_vy),
    .blk_missing          (blk_missing),
    .request_first        (request_first_prev),
    .request_mask         (request_mask_prev),
    .request_top_macro    (request_top_macro_prev),
    .request_bottom_macro (request_bottom_macro_prev),
    .info_valid           (info_valid_prev),
    .info_ok              (info_ok_prev),
    .info_offset          (info_offset_prev),
    .info_odd             (info_odd_prev),
    .info_fx              (info_fx_prev),
    .info_fy              (info_fy_prev),
    .info_columns         (info_columns_prev)
  );

  mci_row_fetch u_fetch_prev (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .line_start           (line_start),
    .line_macro           (line_macro),
    .col_readable         (row_ok_prev[2]),
    .wr_en                (row0_wr_en),
    .wr_macro             (row0_wr_macro),
    .wr_addr              (row0_wr_addr),
    .wr_data              (row0_wr_data),
    .request_first        (request_first_prev),
    .request_mask         (request_mask_prev),
    .request_top_macro    (request_top_macro_prev),
    .request_bottom_macro (request_bottom_macro_prev),
    .top_words            (top_words_prev),
    .top_present          (top_present_prev),
    .bottom_words         (bottom_words_prev),
    .bottom_present       (bottom_present_prev),
    .col_valid            (col_valid_prev),
    .col_y                (col_y_prev),
    .col_c                (col_c_prev),
    .col_ok               (col_ok_prev)
  );

  mci_bilinear u_bilinear_prev (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .line_start     (line_start),
    .info_valid     (info_valid_prev),
    .info_ok        (info_ok_prev),
    .info_offset    (info_offset_prev),
    .info_odd       (info_odd_prev),
    .info_fx        (info_fx_prev),
    .info_fy        (info_fy_prev),
    .info_columns   (info_columns_prev),
    .top_words      (top_words_prev),
    .top_present    (top_present_prev),
    .bottom_words   (bottom_words_prev),
    .bottom_present (bottom_present_prev),
    .mc_valid       (mc_valid_prev),
    .mc_y           (mc_y_prev),
    .mc_c           (mc_c_prev),
    .mc_avail       (mc_avail_prev),
    .mc_late        (mc_late_prev)
  );

  // NEXT FRAME
  logic [8:0]            request_first_next;
  logic [3:0]            request_mask_next;
  logic [5:0]            request_top_macro_next;
  logic [5:0]            request_bottom_macro_next;
  logic                  info_valid_next;
  logic                  info_ok_next;
  logic [1:0]            info_offset_next;
  logic                  info_odd_next;
  logic [1:0]            info_fx_next;
  logic [1:0]            info_fy_next;
  logic [7:0]            info_columns_next;
  logic [1:0][3:0][63:0] top_words_next;
  logic [1:0][3:0]       top_present_next;
  logic [1:0][3:0][63:0] bottom_words_next;
  logic [1:0][3:0]       bottom_present_next;
  logic                  col_valid_next;
  logic [7:0]            col_y_next;
  logic [7:0]            col_c_next;
  logic                  col_ok_next;
  logic                  mc_valid_next;
  logic [7:0]            mc_y_next;
  logic [7:0]            mc_c_next;
  logic                  mc_avail_next;
  logic                  mc_late_next;

  mci_position #(
    .FRAME (1'b1)
  ) u_position_next (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .line_start           (line_start),
    .line_macro           (line_macro),
    .row_ok               (row_ok_next),
    .phase                (cfg.phase),
    .blk_valid            (blk_valid),
    .blk_vx               (blk_vx),
    .blk_vy               (blk_vy),
    .blk_missing          (blk_missing),
    .request_first        (request_first_next),
    .request_mask         (request_mask_next),
    .request_top_macro    (request_top_macro_next),
    .request_bottom_macro (request_bottom_macro_next),
    .info_valid           (info_valid_next),
    .info_ok              (info_ok_next),
    .info_offset          (info_offset_next),
    .info_odd             (info_odd_next),
    .info_fx              (info_fx_next),
    .info_fy              (info_fy_next),
    .info_columns         (info_columns_next)
  );

  mci_row_fetch u_fetch_next (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .line_start           (line_start),
    .line_macro           (line_macro),
    .col_readable         (row_ok_next[2]),
    .wr_en                (row1_wr_en),
    .wr_macro             (row1_wr_macro),
    .wr_addr              (row1_wr_addr),
    .wr_data              (row1_wr_data),
    .request_first        (request_first_next),
    .request_mask         (request_mask_next),
    .request_top_macro    (request_top_macro_next),
    .request_bottom_macro (request_bottom_macro_next),
    .top_words            (top_words_next),
    .top_present          (top_present_next),
    .bottom_words         (bottom_words_next),
    .bottom_present       (bottom_present_next),
    .col_valid            (col_valid_next),
    .col_y                (col_y_next),
    .col_c                (col_c_next),
    .col_ok               (col_ok_next)
  );

  mci_bilinear u_bilinear_next (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .line_start     (line_start),
    .info_valid     (info_valid_next),
    .info_ok        (info_ok_next),
    .info_offset    (info_offset_next),
    .info_odd       (info_odd_next),
    .info_fx        (info_fx_next),
    .info_fy        (info_fy_next),
    .info_columns   (info_columns_next),
    .top_words      (top_words_next),
    .top_present    (top_present_next),
    .bottom_words   (bottom_words_next),
    .bottom_present (bottom_present_next),
    .mc_valid       (mc_valid_next),
    .mc_y           (mc_y_next),
    .mc_c           (mc_c_next),
    .mc_avail       (mc_avail_next),
    .mc_late        (mc_late_next)
  );

  // MATCH, PATTERN, CONFIDENCE
  logic [10:0] match_sum;
  logic        match_unavailable;
  logic        pattern_fire;
  logic [4:0]  confidence;

  mci_match u_match (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mc_valid_prev     (mc_valid_prev),
    .mc_y_prev         (mc_y_prev),
    .mc_avail_prev     (mc_avail_prev),
    .mc_valid_next     (mc_valid_next),
    .mc_y_next         (mc_y_next),
    .mc_avail_next     (mc_avail_next),
    .match_sum         (match_sum),
    .match_unavailable (match_unavailable)
  );

  mci_pattern #(
    .PERIOD_COUNT (PERIOD_COUNT)
  ) u_pattern (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg            (cfg),
    .col_valid_prev (col_valid_prev),
    .col_y_prev     (col_y_prev),
    .col_ok_prev    (col_ok_prev),
    .col_valid_next (col_valid_next),
    .col_y_next     (col_y_next),
    .col_ok_next    (col_ok_next),
    .pattern_fire   (pattern_fire)
  );

  mci_confidence u_confidence (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg               (cfg),
    .pix_spread        (pix_spread),
    .pix_error         (pix_error),
    .match_sum         (match_sum),
    .match_unavailable (match_unavailable),
    .pattern_fire      (pattern_fire),
    .confidence        (confidence)
  );

  // BLEND AND OUTPUT
  mci_blend u_blend (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .cfg               (cfg),
    .line_y            (line_y),
    .col_valid_prev    (col_valid_prev),
    .col_y_prev        (col_y_prev),
    .col_c_prev        (col_c_prev),
    .col_ok_prev       (col_ok_prev),
    .col_valid_next    (col_valid_next),
    .col_y_next        (col_y_next),
    .col_c_next        (col_c_next),
    .col_ok_next       (col_ok_next),
    .mc_valid_prev     (mc_valid_prev),
    .mc_y_prev         (mc_y_prev),
    .mc_c_prev         (mc_c_prev),
    .mc_avail_prev     (mc_avail_prev),
    .mc_late_prev      (mc_late_prev),
    .mc_valid_next     (mc_valid_next),
    .mc_y_next         (mc_y_next),
    .mc_c_next         (mc_c_next),
    .mc_avail_next     (mc_avail_next),
    .mc_late_next      (mc_late_next),
    .pix_valid_v       (pix_valid_v),
    .confidence        (confidence),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_eol           (pix_eol),
    .pix_data          (pix_data),
    .fallback          (fallback),
    .missing_colocated (missing_colocated),
    .missing_late      (missing_late)
  );

  // SCAN
  // The chains are stitched after placement, which drives these outputs.
  assign scan_out = 8'd0;

endmodule
