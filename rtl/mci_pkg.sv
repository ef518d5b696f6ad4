// Shared sizes, configuration and status records of the interpolator.
package mci_pkg;

  localparam int FRAME_WIDTH = 1366;
  localparam int ROW_WORDS = 342;
  localparam int BLOCK_COLUMNS = 171;
  localparam int ROW_MACROS = 6;
  localparam int VECTOR_MACROS = 4;
  localparam int LINE_LATENCY = 27;
  localparam int LINE_PERIOD_MIN = 1400;
  localparam int PERIOD_COUNT = 12;           // candidate periods of the pattern detector

  // Configuration, as committed over APB
  // force_blend stands at the top of the word, so that no earlier field changes its bit positions.
  typedef struct packed {
    logic        force_blend;
    logic [7:0]  fill_c;
    logic [7:0]  fill_y;
    logic [11:0] pattern_activity;
    logic [1:0]  pattern_ratio;
    logic        pattern_enable;
    logic [2:0]  spread_shift;
    logic [2:0]  error_shift;
    logic [9:0]  frame_lines;
    logic [6:0]  phase;
  } mci_config_t;

  localparam mci_config_t CONFIG_RESET = '{
    force_blend: 1'b0,
    fill_c: 8'h80,
    fill_y: 8'h10,
    pattern_activity: 12'd256,
    pattern_ratio: 2'd2,
    pattern_enable: 1'b1,
    spread_shift: 3'd4,
    error_shift: 3'd4,
    frame_lines: 10'd768,
    phase: 7'd32
  };

  // Status, counted in the core
  typedef struct packed {
    logic [15:0] missing_late;
    logic [15:0] missing_colocated;
    logic [15:0] fallback;
    logic [7:0]  sync_strobe;
    logic [7:0]  sync_vec;
    logic [7:0]  sync_row1;
    logic [7:0]  sync_row0;
    logic [15:0] commit_frame;
    logic [15:0] frame;
    logic        configured;
  } mci_status_t;

endpackage
