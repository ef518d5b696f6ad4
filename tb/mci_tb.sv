`timescale 1ns / 1ps

module mci_tb;
  import mci_tb_pkg::*;

  localparam int REFILL_READY_EARLIEST = 1372;
  localparam int VECTOR_READY_EARLIEST = 1300;
  localparam int REFILL_READY_LATEST = 1380;
  localparam int STATUS_SETTLE_PCLK = 60;
  localparam longint NEVER = -1;

  // CLOCKS

  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start pclk 3.33 ns late so that no pclk edge, and no APB input change 1 ns after one, falls on a clk edge,
  // which lie on multiples of 50 ps. Verilator loses the edge triggers of a clock when a process resumed by a
  // delay starts waiting on that clock in the time step in which the clock changes.
  initial begin
    #3.33;
    forever #10.0 pclk = ~pclk;
  end

  // DEVICE UNDER TEST

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        row_valid [2];
  logic        row_sof [2];
  logic        row_sol [2];
  logic [63:0] row_data [2];
  logic        row0_ready;
  logic        row1_ready;
  logic        vec_valid = 1'b0;
  logic        vec_sof = 1'b0;
  logic        vec_sol = 1'b0;
  logic [31:0] vec_data = '0;
  logic        vec_ready;
  logic        tc_frame_start = 1'b0;
  logic        tc_line_start = 1'b0;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic        pix_eol;
  logic [15:0] pix_data;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  initial begin
    for (int f = 0; f < 2; f++) begin
      row_valid[f] = 1'b0;
      row_sof[f] = 1'b0;
      row_sol[f] = 1'b0;
      row_data[f] = '0;
    end
  end

  mci dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .row0_valid     (row_valid[0]),
    .row0_sof       (row_sof[0]),
    .row0_sol       (row_sol[0]),
    .row0_data      (row_data[0]),
    .row0_ready     (row0_ready),
    .row1_valid     (row_valid[1]),
    .row1_sof       (row_sof[1]),
    .row1_sol       (row_sol[1]),
    .row1_data      (row_data[1]),
    .row1_ready     (row1_ready),
    .vec_valid      (vec_valid),
    .vec_sof        (vec_sof),
    .vec_sol        (vec_sol),
    .vec_data       (vec_data),
    .vec_ready      (vec_ready),
    .tc_frame_start (tc_frame_start),
    .tc_line_start  (tc_line_start),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_data       (pix_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ERRORS

  int errors = 0;
  int error_limit = 5;
  initial void'($value$plusargs("errors=%d", error_limit));
  string test_name;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Mismatches are printed with $display because the simulator stops at the first $error
  function automatic void fail(string message);
    if (errors >= error_limit) return;
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CORE MODEL STATE

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // The block samples its reset pins: a reset takes effect at the first edge that samples the pin low
  logic rst_sampled = 1'b0;
  logic presetn_sampled = 1'b0;
  always @(posedge clk) rst_sampled <= rst_n;
  always @(posedge pclk) presetn_sampled <= presetn;

  config_t shadow_cfg = CONFIG_RESET;
  config_t pending_cfg = CONFIG_RESET;
  config_t active_cfg = CONFIG_RESET;
  bit      pending_valid = 1'b0;
  bit      configured = 1'b0;
  bit      delivered = 1'b0;
  bit      dropped = 1'b0;
  int      frame_count = 0;
  int      commit_frame = 0;
  int      sync_errors [4] = '{0, 0, 0, 0};
  int      fallback_count = 0;
  int      colocated_count = 0;

  longint live_edge = NEVER;
  bit      rst_seen = 1'b1;
  bit      framed = 1'b0;
  int      lines_started = 0;
  longint  last_line_edge = NEVER;
  longint  frame_edge = NEVER;
  longint  line_edges [MAX_LINES];

  // STREAMS

  localparam int STREAMS = 3;
  localparam int RX_WAIT = 0;
  localparam int RX_HUNT = 1;
  localparam int RX_RECEIVE = 2;

  int      rx_state [STREAMS];
  int      rx_row [STREAMS];
  int      rx_word [STREAMS];
  int      rx_rows [STREAMS];
  longint  rx_error_edge [STREAMS];
  longint  rx_hunt_edge [STREAMS];

  logic [63:0] row_store [2][MAX_LINES][ROW_WORDS];
  logic [31:0] vec_store [MAX_BLOCK_ROWS][BLOCK_COLUMNS];
  longint      row_done [2][MAX_LINES];
  longint      block_done [MAX_BLOCK_ROWS];

  // Source of each stream, set by the test
  int      scene_kind = SCENE_NATURAL;
  int      scene_seed = 1;
  int      scene_mvx = 0;
  int      scene_mvy = 0;
  int      vector_kind = VECTORS_NATURAL;
  int      vector_seed = 1;
  int      vector_phase = 32;
  int      source_lines = 768;
  bit      src_enable [STREAMS] = '{1'b1, 1'b1, 1'b1};
  bit      src_active [STREAMS] = '{1'b0, 1'b0, 1'b0};
  longint  src_start [STREAMS];
  int      src_row [STREAMS];
  int      src_word [STREAMS];
  int      src_junk [STREAMS] = '{0, 0, 0};
  int      src_junk_left [STREAMS];
  int      src_drop_row [STREAMS] = '{-1, -1, -1};
  int      src_drop_word [STREAMS] = '{-1, -1, -1};
  longint  stall_from [STREAMS] = '{NEVER, NEVER, NEVER};
  longint  stall_to [STREAMS] = '{NEVER, NEVER, NEVER};
  int      stall_rate [STREAMS] = '{0, 0, 0};
  longint  src_delay [STREAMS] = '{0, 0, 0};
  logic [63:0] src_row_cache [2][ROW_WORDS];
  int          src_row_cached [2] = '{-1, -1};

  function automatic int stream_rows(int s, config_t cfg);
    return s == 2 ? (int'(cfg.frame_lines) + 7) / 8 : int'(cfg.frame_lines);
  endfunction

  function automatic int stream_words(int s);
    return s == 2 ? BLOCK_COLUMNS : ROW_WORDS;
  endfunction

  function automatic logic [63:0] source_word(int s, int row, int word);
    logic [63:0] value;
    if (s == 2) begin
      return {32'd0, scene_vector(vector_kind, vector_seed, word, row, vector_phase, scene_mvx, scene_mvy)};
    end
    if (src_row_cached[s] != row) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        value = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * w + lane < FRAME_WIDTH) begin
            value[16 * lane +: 16] = scene_pixel(scene_kind, scene_seed, s, 4 * w + lane, row, scene_mvx, scene_mvy);
          end
        end
        src_row_cache[s][w] = value;
      end
      src_row_cached[s] = row;
    end
    return src_row_cache[s][word];
  endfunction

  function automatic void stream_frame_start(int s, longint at);
    rx_state[s] = RX_HUNT;
    rx_row[s] = 0;
    rx_word[s] = 0;
    rx_rows[s] = stream_rows(s, active_cfg);
    rx_hunt_edge[s] = at;
    if (s == 2) begin
      for (int b = 0; b < MAX_BLOCK_ROWS; b++) block_done[b] = NEVER;
    end else begin
      for (int r = 0; r < MAX_LINES; r++) row_done[s][r] = NEVER;
    end
    src_active[s] = src_enable[s];
    src_start[s] = at + 2 + src_delay[s];
    src_row[s] = 0;
    src_word[s] = 0;
    src_junk_left[s] = src_junk[s];
    src_row_cached[0] = -1;
    src_row_cached[1] = -1;
  endfunction

  function automatic void receive(int s, longint at, logic [63:0] data, logic sof, logic sol);
    int words;
    words = stream_words(s);
    if (at < live_edge || live_edge == NEVER) begin
      fail($sformatf("stream %0d word taken at edge %0d, before the core reset ended", s, at));
      return;
    end
    case (rx_state[s])
      RX_WAIT: begin
        if (at > rx_error_edge[s] + 2) fail($sformatf("stream %0d word taken in Wait at edge %0d", s, at));
        return;
      end
      RX_HUNT: begin
        if (!sof) return;
        rx_state[s] = RX_RECEIVE;
        rx_row[s] = 0;
        rx_word[s] = 0;
      end
      default: begin
        if (rx_row[s] >= rx_rows[s]) begin
          fail($sformatf("stream %0d word taken after the last row at edge %0d", s, at));
          return;
        end
        if (sof || sol != (rx_word[s] == 0)) begin
          rx_state[s] = RX_WAIT;
          rx_error_edge[s] = at;
          sync_errors[s] = (sync_errors[s] + 1) & 8'hFF;
          return;
        end
      end
    endcase
    if (s == 2) begin
      vec_store[rx_row[s]][rx_word[s]] = data[31:0];
    end else begin
      row_store[s][rx_row[s]][rx_word[s]] = data;
    end
    rx_word[s]++;
    if (rx_word[s] == words) begin
      if (s == 2) block_done[rx_row[s]] = at;
      else row_done[s][rx_row[s]] = at;
      rx_row[s]++;
      rx_word[s] = 0;
    end
  endfunction

  function automatic void check_ready(int s, logic ready, longint c);
    int preload;
    int line;
    int earliest;
    string name;
    name = s == 2 ? "vec_ready" : $sformatf("row%0d_ready", s);
    // The ready registers drop at the first edge that samples the pin low, in test mode too
    if (rst_sampled === 1'b1 && rst_n !== 1'b1) return;
    if (rst_sampled !== 1'b1 || live_edge == NEVER || c < live_edge) begin
      if (ready !== 1'b0) fail($sformatf("%s high during or right after the core reset (edge %0d)", name, c));
      return;
    end
    case (rx_state[s])
      RX_WAIT: begin
        if (ready !== 1'b0 && c > rx_error_edge[s] + 1) fail($sformatf("%s high in Wait (edge %0d)", name, c));
      end
      RX_HUNT: begin
        if (ready !== 1'b1 && c > rx_hunt_edge[s]) fail($sformatf("%s low in Hunt (edge %0d)", name, c));
      end
      default: begin
        preload = s == 2 ? 3 : 4;
        earliest = s == 2 ? VECTOR_READY_EARLIEST : REFILL_READY_EARLIEST;
        line = s == 2 ? 8 * rx_row[s] - 17 : rx_row[s] - 4;
        if (rx_row[s] >= rx_rows[s]) begin
          if (ready !== 1'b0) fail($sformatf("%s high after the last row (edge %0d)", name, c));
        end else if (rx_word[s] != 0 || rx_row[s] < preload) begin
          if (ready !== 1'b1) fail($sformatf("%s low inside row %0d word %0d (edge %0d)", name, rx_row[s], rx_word[s], c));
        end else if (line >= lines_started) begin
          if (ready !== 1'b0) fail($sformatf("%s high for row %0d before line %0d started (edge %0d)", name, rx_row[s], line, c));
        end else if (c < line_edges[line] + earliest) begin
          if (ready !== 1'b0) fail($sformatf("%s high for row %0d at line %0d + %0d", name, rx_row[s], line, c - line_edges[line]));
        end else if (c >= line_edges[line] + REFILL_READY_LATEST) begin
          if (ready !== 1'b1) fail($sformatf("%s still low for row %0d at line %0d + %0d", name, rx_row[s], line, c - line_edges[line]));
        end
      end
    endcase
  endfunction

  // REFERENCE LINE

  logic [15:0] expected [FRAME_WIDTH];
  int          expected_fallback;
  int          expected_colocated;
  int          sensitive_pixels = 0;      // pixels whose output FORCE_BLEND changes
  int          expected_reads;
  bit          line_pending = 1'b0;
  longint      line_edge = NEVER;
  int          line_y;
  logic [31:0] line_crc;
  int          line_pixels_seen;

  bit          comp_ok [2][FRAME_WIDTH];
  int          comp_y [2][FRAME_WIDTH];
  int          comp_c [2][FRAME_WIDTH];
  int          luma_col [FRAME_WIDTH];
  int          window_sum [PERIOD_COUNT + 2][FRAME_WIDTH];
  int          prefix [FRAME_WIDTH + 1];

  function automatic bit row_readable(int f, int r, int y, longint t);
    if (r < 0 || r > int'(active_cfg.frame_lines) - 1 || r < y - 2 || r > y + 3) return 1'b0;
    return row_done[f][r] != NEVER && row_done[f][r] <= t - READABLE_LEAD;
  endfunction

  function automatic bit block_readable(int b, longint t);
    if (b < 0 || b > (int'(active_cfg.frame_lines) + 7) / 8 - 1) return 1'b0;
    return block_done[b] != NEVER && block_done[b] <= t - READABLE_LEAD;
  endfunction

  function automatic logic [15:0] stored_pixel(int f, int r, int x);
    return row_store[f][r][x >> 2][16 * (x & 3) +: 16];
  endfunction

  function automatic int mix(int a, int b, int p);
    return ((64 - p) * a + p * b + 32) >>> 6;
  endfunction

  function automatic void compensate(int f, int x, int y, longint t, int dx, int dy);
    int xi;
    int yi;
    int fx;
    int fy;
    int c0;
    int gx;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;
    logic [15:0] e;
    logic [15:0] g;
    xi = x + (dx >>> 2);
    fx = dx & 3;
    yi = y + (dy >>> 2);
    fy = dy & 3;
    comp_ok[f][x] = 1'b0;
    if (xi - 1 < 0 || xi + 2 > FRAME_WIDTH - 1) return;
    if (!row_readable(f, yi, y, t) || !row_readable(f, yi + 1, y, t)) return;
    comp_ok[f][x] = 1'b1;
    a = stored_pixel(f, yi, xi);
    b = stored_pixel(f, yi, xi + 1);
    c = stored_pixel(f, yi + 1, xi);
    d = stored_pixel(f, yi + 1, xi + 1);
    comp_y[f][x] = ((4 - fx) * (4 - fy) * int'(a[7:0]) + fx * (4 - fy) * int'(b[7:0])
                    + (4 - fx) * fy * int'(c[7:0]) + fx * fy * int'(d[7:0]) + 8) >>> 4;
    if ((xi & 1) == (x & 1)) begin
      c0 = xi;
      gx = fx;
    end else begin
      c0 = xi - 1;
      gx = fx + 4;
    end
    a = stored_pixel(f, yi, c0);
    b = stored_pixel(f, yi, c0 + 2);
    e = stored_pixel(f, yi + 1, c0);
    g = stored_pixel(f, yi + 1, c0 + 2);
    comp_c[f][x] = ((8 - gx) * (4 - fy) * int'(a[15:8]) + gx * (4 - fy) * int'(b[15:8])
                    + (8 - gx) * fy * int'(e[15:8]) + gx * fy * int'(g[15:8]) + 16) >>> 5;
  endfunction

  function automatic int vx_of(logic [31:0] v);
    return int'({{21{v[10]}}, v[10:0]});
  endfunction

  function automatic int vy_of(logic [31:0] v);
    return int'({{25{v[17]}}, v[17:11]});
  endfunction

  function automatic int abs_of(int v);
    return v < 0 ? -v : v;
  endfunction

  function automatic void compute_line(int y, longint t);
    int p;
    int by;
    int block_count;
    bit vector_ok;
    bit present [2];
    logic [15:0] fill;
    logic [15:0] col0;
    logic [15:0] col1;
    int spread [BLOCK_COLUMNS];
    int match [FRAME_WIDTH];
    int vx;
    int vy;
    int sx;
    int sy;
    int m;
    int a;
    int cost;
    int weight;
    int yb;
    int cb;
    int ymc;
    int cmc;
    int yout;
    int cout;
    int yfree;
    int cfree;
    int ox;
    int first;
    int last;
    int top;
    bit fires;
    logic [31:0] v;

    p = int'(active_cfg.phase);
    by = y >> 3;
    block_count = (int'(active_cfg.frame_lines) + 7) / 8;
    vector_ok = block_readable(by, t);

    // Vectors, spread and compensated pixels
    for (int bx = 0; bx < BLOCK_COLUMNS; bx++) begin
      spread[bx] = 0;
      if (!vector_ok) continue;
      v = vec_store[by][bx];
      for (int j = -1; j <= 1; j++) begin
        for (int i = -1; i <= 1; i++) begin
          if (i == 0 && j == 0) continue;
          if (bx + i < 0 || bx + i >= BLOCK_COLUMNS || !block_readable(by + j, t)) continue;
          m = abs_of(vx_of(vec_store[by + j][bx + i]) - vx_of(v)) + abs_of(vy_of(vec_store[by + j][bx + i]) - vy_of(v));
          if (m > spread[bx]) spread[bx] = m;
        end
      end
    end
    for (int x = 0; x < FRAME_WIDTH; x++) begin
      comp_ok[0][x] = 1'b0;
      comp_ok[1][x] = 1'b0;
      if (!vector_ok) continue;
      v = vec_store[by][x >> 3];
      vx = vx_of(v);
      vy = vy_of(v);
      sx = (p * vx + 32) >>> 6;
      sy = (p * vy + 32) >>> 6;
      compensate(0, x, y, t, -sx, -sy);
      compensate(1, x, y, t, vx - sx, vy - sy);
    end

    // Match error
    for (int u = 0; u < FRAME_WIDTH; u++) begin
      match[u] = comp_ok[0][u] && comp_ok[1][u] ? abs_of(comp_y[0][u] - comp_y[1][u]) : 255;
    end

    // Co-located pixels and detector
    present[0] = row_readable(0, y, y, t);
    present[1] = row_readable(1, y, y, t);
    fill = {active_cfg.fill_c, active_cfg.fill_y};
    for (int x = 0; x < FRAME_WIDTH; x++) begin
      col0 = present[0] ? stored_pixel(0, y, x) : (present[1] ? stored_pixel(1, y, x) : fill);
      luma_col[x] = int'(col0[7:0]);
    end
    for (int period = 1; period <= PERIOD_COUNT + 1; period++) begin
      prefix[0] = 0;
      for (int u = 0; u < FRAME_WIDTH; u++) begin
        prefix[u + 1] = prefix[u] + (u >= period ? abs_of(luma_col[u] - luma_col[u - period]) : 0);
      end
      for (int x = 0; x < FRAME_WIDTH; x++) begin
        first = x - 7 < 0 ? 0 : x - 7;
        last = x + 8 > FRAME_WIDTH - 1 ? FRAME_WIDTH - 1 : x + 8;
        window_sum[period][x] = prefix[last + 1] - prefix[first];
      end
    end

    // Confidence and cross-fade
    expected_fallback = 0;
    expected_colocated = present[0] || present[1] ? 0 : FRAME_WIDTH;
    for (int x = 0; x < FRAME_WIDTH; x++) begin
      col0 = present[0] ? stored_pixel(0, y, x) : (present[1] ? stored_pixel(1, y, x) : fill);
      col1 = present[1] ? stored_pixel(1, y, x) : (present[0] ? stored_pixel(0, y, x) : fill);
      yb = mix(int'(col0[7:0]), int'(col1[7:0]), p);
      cb = mix(int'(col0[15:8]), int'(col1[15:8]), p);
      weight = 0;
      ymc = 0;
      cmc = 0;
      if (!(comp_ok[0][x] && comp_ok[1][x])) begin
        expected_fallback++;
      end else begin
        ymc = mix(comp_y[0][x], comp_y[1][x], p);
        cmc = mix(comp_c[0][x], comp_c[1][x], p);
        m = 0;
        for (int u = x - 2; u <= x + 2; u++) begin
          if (u >= 0 && u < FRAME_WIDTH) m += match[u];
        end
        cost = m + int'(vec_store[by][x >> 3][31:22]);
        weight = 16 - ((cost >> active_cfg.error_shift) > 16 ? 16 : (cost >> active_cfg.error_shift));
        weight = weight - ((spread[x >> 3] >> active_cfg.spread_shift) > 16 ? 16 : (spread[x >> 3] >> active_cfg.spread_shift));
        if (weight < 0) weight = 0;
        fires = 1'b0;
        a = window_sum[1][x];
        if (active_cfg.pattern_enable && a >= int'(active_cfg.pattern_activity)) begin
          for (int period = 2; period <= PERIOD_COUNT + 1; period++) begin
            if ((window_sum[period][x] << active_cfg.pattern_ratio) < a) fires = 1'b1;
          end
        end
        if (fires) weight = 0;
      end
      yfree = (weight * ymc + (16 - weight) * yb + 8) >>> 4;
      cfree = (weight * cmc + (16 - weight) * cb + 8) >>> 4;
      if (yfree != yb || cfree != cb) sensitive_pixels++;
      if (active_cfg.force_blend) begin
        yout = yb;
        cout = cb;
      end else begin
        yout = yfree;
        cout = cfree;
      end
      expected[x] = {cout[7:0], yout[7:0]};
    end

    // Row macro reads of the fetch rules
    expected_reads = 0;
    for (int f = 0; f < 2; f++) begin
      if (present[f]) expected_reads += ROW_WORDS;
      if (!vector_ok) continue;
      for (int k = 0; k < BLOCK_COLUMNS; k++) begin
        v = vec_store[by][k];
        vx = vx_of(v);
        vy = vy_of(v);
        sx = (p * vx + 32) >>> 6;
        sy = (p * vy + 32) >>> 6;
        ox = f == 0 ? (-sx) >>> 2 : (vx - sx) >>> 2;
        top = y + (f == 0 ? (-sy) >>> 2 : (vy - sy) >>> 2);
        first = (8 * k + ox - 1) >>> 2;
        last = (8 * k + ox + 9) >>> 2;
        if (first < 0) first = 0;
        if (last > ROW_WORDS - 1) last = ROW_WORDS - 1;
        if (last < first) continue;
        if (row_readable(f, top, y, t)) expected_reads += last - first + 1;
        if (row_readable(f, top + 1, y, t)) expected_reads += last - first + 1;
      end
    end
  endfunction

  // FIGURES

  int     figure_lines = 0;
  int     latency_max = 0;
  int     latency_min = 1 << 30;
  int     pixels_per_kcycle_min = 1 << 30;
  longint reads_total = 0;
  longint reads_lines = 0;
  longint rise_edge = NEVER;
  logic   pix_valid_last = 1'b0;
  bit     line_cut = 1'b0;
  logic [31:0] line_crcs [$];

  // Power window
  // The active pixels of the line with the most row macro reads and stream words under its pixels, the last of
  // equals. In the virus run that is line 8. Away from the frame edges every footprint row of it reads four
  // words and shares its macro with the co-located row, and the refills of row 11 and block row 3 run under its
  // first pixels.
  int     line_words;
  realtime line_first_ns;
  int     window_line = -1;
  int     window_activity = -1;
  int     window_reads;
  int     window_words;
  realtime window_start_ns;
  realtime window_end_ns;

  // CORE MONITOR AND STREAM SOURCES

  bit     verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");

  longint c;
  logic   ready_seen [STREAMS];
  logic   valid_now;
  logic   sof_now;
  logic   sol_now;
  logic [63:0] data_now;
  bit     frame_taken;
  bit     line_taken;
  logic   rst_last = 1'b0;

  function automatic void core_reset();
    active_cfg = CONFIG_RESET;
    pending_valid = 1'b0;
    configured = 1'b0;
    if (delivered) dropped = 1'b1;
    frame_count = 0;
    commit_frame = 0;
    sync_errors = '{0, 0, 0, 0};
    fallback_count = 0;
    colocated_count = 0;
    framed = 1'b0;
    lines_started = 0;
    last_line_edge = NEVER;
    live_edge = NEVER;
    for (int s = 0; s < STREAMS; s++) begin
      rx_state[s] = RX_WAIT;
      rx_error_edge[s] = NEVER - 10;
      src_active[s] = 1'b0;
    end
    if (line_pending) line_cut = 1'b1;
    line_pending = 1'b0;
  endfunction

  function automatic void check_pixel(longint at);
    int x;
    if (line_pending && at >= line_edge + LINE_LATENCY && at <= line_edge + LINE_LATENCY + FRAME_WIDTH - 1) begin
      x = int'(at - line_edge - LINE_LATENCY);
      if (pix_valid !== 1'b1 || pix_data !== expected[x] || pix_sol !== (x == 0) || pix_eol !== (x == FRAME_WIDTH - 1)
          || pix_sof !== (x == 0 && line_y == 0)) begin
        fail($sformatf("line %0d pixel %0d: valid %b sof %b sol %b eol %b data %h, expected data %h", line_y, x,
                       pix_valid, pix_sof, pix_sol, pix_eol, pix_data, expected[x]));
      end
      line_crc = crc32_byte(crc32_byte(line_crc, pix_data[7:0]), pix_data[15:8]);
      if (x == 0) line_first_ns = $realtime - period_ns / 2.0;
      if (x == FRAME_WIDTH - 1) begin
        if (expected_reads + line_words >= window_activity) begin
          window_activity = expected_reads + line_words;
          window_line = line_y;
          window_reads = expected_reads;
          window_words = line_words;
          window_start_ns = line_first_ns;
          window_end_ns = $realtime + period_ns / 2.0;
        end
        line_crcs.push_back(~line_crc);
        fallback_count = (fallback_count + expected_fallback) & 16'hFFFF;
        colocated_count = (colocated_count + expected_colocated) & 16'hFFFF;
        reads_total += expected_reads;
        reads_lines++;
        line_pending = 1'b0;
      end
    end else if (pix_valid !== 1'b0 || pix_data !== 16'd0 || pix_sof !== 1'b0 || pix_sol !== 1'b0 || pix_eol !== 1'b0) begin
      fail($sformatf("output active outside a line at edge %0d: valid %b data %h", at, pix_valid, pix_data));
    end
  endfunction

  function automatic void measure_pixel(longint at);
    int latency;
    int length;
    if (pix_valid === 1'b1 && pix_valid_last !== 1'b1) begin
      rise_edge = at;
    end
    if (pix_valid !== 1'b1 && pix_valid_last === 1'b1 && rise_edge != NEVER && !line_cut) begin
      latency = int'(rise_edge - last_line_edge);
      length = int'(at - rise_edge);
      if (length != FRAME_WIDTH) fail($sformatf("pix_valid ran for %0d cycles", length));
      figure_lines++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (1000 * FRAME_WIDTH / length < pixels_per_kcycle_min) pixels_per_kcycle_min = 1000 * FRAME_WIDTH / length;
    end
    if (pix_valid !== 1'b1) line_cut = 1'b0;
    pix_valid_last = pix_valid;
  endfunction

  function automatic void take_strobes(longint at);
    bit busy;
    frame_taken = 1'b0;
    line_taken = 1'b0;
    if (rst_n !== 1'b1 || live_edge == NEVER || at < live_edge) return;
    busy = last_line_edge != NEVER && at - last_line_edge < LINE_PERIOD_MIN;
    if (tc_frame_start === 1'b1) begin
      if (busy) begin
        sync_errors[3] = (sync_errors[3] + 1) & 8'hFF;
      end else begin
        frame_taken = 1'b1;
        framed = 1'b1;
        lines_started = 0;
        frame_count = (frame_count + 1) & 16'hFFFF;
        if (pending_valid) begin
          active_cfg = pending_cfg;
          pending_valid = 1'b0;
          configured = 1'b1;
          commit_frame = frame_count;
        end
        frame_edge = at;
        for (int s = 0; s < STREAMS; s++) stream_frame_start(s, at);
        if (verbose) $display("edge %0d: frame start %0d, phase %0d, %0d lines", at, frame_count, active_cfg.phase,
                              active_cfg.frame_lines);
      end
    end
    if (tc_line_start === 1'b1) begin
      if (frame_taken || !framed || lines_started >= int'(active_cfg.frame_lines) || busy) begin
        sync_errors[3] = (sync_errors[3] + 1) & 8'hFF;
      end else begin
        line_taken = 1'b1;
        line_edges[lines_started] = at;
        line_y = lines_started;
        lines_started++;
        last_line_edge = at;
        if (verbose) $display("edge %0d: line %0d", at, line_y);
      end
    end
  endfunction

  function automatic bit stalled(int s, longint at);
    if (at >= stall_from[s] && at < stall_to[s]) return 1'b1;
    return stall_rate[s] > 0 && int'(hash3(s + 77, int'(at), 5) % 100) < stall_rate[s];
  endfunction

  function automatic void drive_stream(int s, longint at, logic ready);
    bit drop;
    valid_now = 1'b0;
    sof_now = 1'b0;
    sol_now = 1'b0;
    data_now = '0;
    if (src_active[s] && at >= src_start[s] && src_row[s] < (s == 2 ? (source_lines + 7) / 8 : source_lines)) begin
      drop = src_row[s] == src_drop_row[s] && src_word[s] == src_drop_word[s];
      if (drop) begin
        src_drop_row[s] = -1;
        src_word[s]++;
        if (src_word[s] == stream_words(s)) begin
          src_word[s] = 0;
          src_row[s]++;
        end
      end
      if (src_junk_left[s] > 0) begin
        valid_now = !stalled(s, at);
        data_now = {2{hash32(int'(at))}};
        sol_now = 1'b1;
      end else if (src_row[s] < (s == 2 ? (source_lines + 7) / 8 : source_lines)) begin
        valid_now = !stalled(s, at);
        sof_now = src_row[s] == 0 && src_word[s] == 0;
        sol_now = src_word[s] == 0;
        data_now = source_word(s, src_row[s], src_word[s]);
      end
    end
    if (s == 2) begin
      vec_valid = valid_now;
      vec_sof = sof_now;
      vec_sol = sol_now;
      vec_data = data_now[31:0];
    end else begin
      row_valid[s] = valid_now;
      row_sof[s] = sof_now;
      row_sol[s] = sol_now;
      row_data[s] = data_now;
    end
    if (valid_now && ready === 1'b1) begin
      receive(s, at, data_now, sof_now, sol_now);
      if (line_pending && at >= line_edge + LINE_LATENCY && at < line_edge + LINE_LATENCY + FRAME_WIDTH) line_words++;
      if (src_junk_left[s] > 0) begin
        src_junk_left[s]--;
      end else begin
        src_word[s]++;
        if (src_word[s] == stream_words(s)) begin
          src_word[s] = 0;
          src_row[s]++;
        end
      end
    end
  endfunction

  longint monitor_cycle = 0;

  always @(negedge clk) begin
    c = cycle;

    // Every later check would be a cycle out after a lost clock edge
    if (c != monitor_cycle + 1) fail($sformatf("monitor ran at edge %0d after edge %0d", c, monitor_cycle));
    monitor_cycle = c;

    ready_seen[0] = row0_ready;
    ready_seen[1] = row1_ready;
    ready_seen[2] = vec_ready;

    // Reset, in effect from the edge that samples the pin low, or at once in test mode, where the pin drives the
    // reset of every flop
    if (rst_sampled !== 1'b1 || (test_mode === 1'b1 && rst_n !== 1'b1)) begin
      core_reset();
    end
    if (rst_n === 1'b1 && rst_last !== 1'b1) begin
      live_edge = c + (test_mode ? 1 : 3);
    end
    rst_last = rst_n;

    // Outputs loaded at at c
    for (int s = 0; s < STREAMS; s++) check_ready(s, ready_seen[s], c);
    measure_pixel(c);
    check_pixel(c);

    // Strobes and stream words sampled at at c + 1
    take_strobes(c + 1);
    for (int s = 0; s < STREAMS; s++) drive_stream(s, c + 1, ready_seen[s]);
    if (line_taken) begin
      compute_line(line_y, c + 1);
      line_pending = 1'b1;
      line_edge = c + 1;
      line_crc = 32'hFFFFFFFF;
      line_words = 0;
    end
  end

  // WATCHDOG

  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    finish_run();
  end

  // APB MASTER

  longint pcycle = 0;
  always @(posedge pclk) pcycle <= pcycle + 1;

  longint apb_last_cycle = -1;
  int     apb_wait_allowed = 0;
  logic   presetn_last = 1'b0;
  longint presetn_live = NEVER;

  // The APB reset clears DROPPED and forgets the last commit
  always @(negedge presetn) begin
    delivered = 1'b0;
    dropped = 1'b0;
  end

  // The response registers are clear from the first edge that samples presetn low up to R + 1
  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_live = NEVER;
    end else if (presetn_last !== 1'b1) begin
      presetn_live = pcycle + 3;
    end
    presetn_last = presetn;
    if ((presetn_sampled !== 1'b1 || pcycle < presetn_live) && {pready, pslverr, prdata} !== 34'd0) begin
      fail($sformatf("APB response during presetn or its release (pclk edge %0d): pready %b pslverr %b prdata %h",
                     pcycle, pready, pslverr, prdata));
    end
  end

  // Drives a setup phase for the next edge, so call it right after a pclk edge
  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    if (pcycle != apb_last_cycle) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      waits++;
      if (waits > 4) begin
        fail($sformatf("APB access to %h got no pready", address));
        break;
      end
      @(posedge pclk);
      #1;
    end
    if (waits > apb_wait_allowed) fail($sformatf("APB access to %h took %0d wait cycles", address, waits));
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    if (pready !== 1'b0) fail("pready held high for two cycles");
    psel = 1'b0;
    penable = 1'b0;
    apb_wait_allowed = 0;
    apb_last_cycle = pcycle;
  endtask

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address[11:2])
      10'h001: return {25'd0, shadow_cfg.phase};
      10'h002: return {22'd0, shadow_cfg.frame_lines};
      10'h003: return {23'd0, shadow_cfg.force_blend, 1'b0, shadow_cfg.spread_shift, 1'b0, shadow_cfg.error_shift};
      10'h004: return {4'd0, shadow_cfg.pattern_activity, 10'd0, shadow_cfg.pattern_ratio, 3'd0, shadow_cfg.pattern_enable};
      10'h005: return {16'd0, shadow_cfg.fill_c, shadow_cfg.fill_y};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit status_register(logic [11:0] address);
    return address[11:2] inside {10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C};
  endfunction

  function automatic bit known_register(logic [11:0] address);
    return address[11:2] inside {10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005} || status_register(address);
  endfunction

  bit commit_busy = 1'b0;

  // Write with the expected pslverr and shadow update
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    logic expected_error;
    expected_error = 1'b0;
    case (address[11:2])
      10'h000: expected_error = data[0] && commit_busy;
      10'h001: expected_error = data[6:0] > 64;
      10'h002: expected_error = data[9:0] < 8 || data[9:0] > 768;
      10'h003, 10'h004, 10'h005: expected_error = 1'b0;
      default: expected_error = 1'b1;
    endcase
    apb_access(1'b1, address, data, unused, error);
    if (error !== expected_error) fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expected_error));
    if (expected_error) return;
    case (address[11:2])
      10'h000: if (data[0]) begin
        commit_busy = 1'b1;
        delivered = 1'b0;
        dropped = 1'b0;
      end
      10'h001: shadow_cfg.phase = data[6:0];
      10'h002: shadow_cfg.frame_lines = data[9:0];
      10'h003: begin
        shadow_cfg.error_shift = data[2:0];
        shadow_cfg.spread_shift = data[6:4];
        shadow_cfg.force_blend = data[8];
      end
      10'h004: begin
        shadow_cfg.pattern_enable = data[0];
        shadow_cfg.pattern_ratio = data[5:4];
        shadow_cfg.pattern_activity = data[27:16];
      end
      10'h005: begin
        shadow_cfg.fill_y = data[7:0];
        shadow_cfg.fill_c = data[15:8];
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== !known_register(address)) fail($sformatf("read of %h: pslverr %b", address, error));
    if (!known_register(address) && data !== 32'd0) fail($sformatf("read of unlisted %h returned %h", address, data));
    if (known_register(address) && !status_register(address) && data !== register_value(address)) begin
      fail($sformatf("read of %h returned %h, expected %h", address, data, register_value(address)));
    end
  endtask

  task automatic write_config(config_t cfg);
    reg_write(12'h004, {25'd0, cfg.phase});
    reg_write(12'h008, {22'd0, cfg.frame_lines});
    reg_write(12'h00C, {23'd0, cfg.force_blend, 1'b0, cfg.spread_shift, 1'b0, cfg.error_shift});
    reg_write(12'h010, {4'd0, cfg.pattern_activity, 10'd0, cfg.pattern_ratio, 3'd0, cfg.pattern_enable});
    reg_write(12'h014, {16'd0, cfg.fill_c, cfg.fill_y});
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(12'h020, status);
      if (!status[0]) begin
        if (commit_busy) delivered = 1'b1;
        commit_busy = 1'b0;
        return;
      end
    end
    fail("STATUS.BUSY stuck at 1");
  endtask

  task automatic commit();
    config_t committed;
    committed = shadow_cfg;
    reg_write(12'h000, 32'd1);
    wait_not_busy();
    pending_cfg = committed;
    pending_valid = 1'b1;
  endtask

  task automatic check_status();
    logic [31:0] value;
    repeat (STATUS_SETTLE_PCLK) @(posedge pclk);
    reg_read(12'h020, value);
    if (value !== {frame_count[15:0], 13'd0, dropped, configured, 1'b0}) begin
      fail($sformatf("STATUS %h, expected FRAME %0d DROPPED %0d CONFIGURED %0d", value, frame_count, dropped,
                     configured));
    end
    reg_read(12'h024, value);
    if (value !== {16'd0, commit_frame[15:0]}) fail($sformatf("COMMIT_FRAME %h, expected %h", value, commit_frame));
    reg_read(12'h028, value);
    if (value !== {sync_errors[3][7:0], sync_errors[2][7:0], sync_errors[1][7:0], sync_errors[0][7:0]}) begin
      fail($sformatf("SYNC_ERRORS %h, expected %h", value,
                     {sync_errors[3][7:0], sync_errors[2][7:0], sync_errors[1][7:0], sync_errors[0][7:0]}));
    end
    reg_read(12'h02C, value);
    if (value !== {16'd0, fallback_count[15:0]}) fail($sformatf("FALLBACK %0d, expected %0d", value, fallback_count));
    reg_read(12'h030, value);
    if (value !== {16'd0, colocated_count[15:0]}) begin
      fail($sformatf("MISSING %h, expected LATE 0 and COLOCATED %0d", value, colocated_count));
    end
  endtask

  // SEQUENCES

  task automatic clk_wait_until(longint at);
    while (cycle < at) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Asserts presetn at once, so call it right after a pclk edge
  task automatic apb_reset_pulse(int cycles);
    presetn = 1'b0;
    shadow_cfg = CONFIG_RESET;
    commit_busy = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_last_cycle = pcycle;
  endtask

  // Drives a strobe so that at `at` samples it
  task automatic strobe(bit frame, bit line, longint at);
    clk_wait_until(at - 1);
    if (cycle != at - 1) fail($sformatf("strobe for edge %0d issued late", at));
    tc_frame_start = frame;
    tc_line_start = line;
    @(posedge clk);
    #1;
    tc_frame_start = 1'b0;
    tc_line_start = 1'b0;
  endtask

  task automatic run_lines(longint first, int count, int period);
    for (int k = 0; k < count; k++) strobe(1'b0, 1'b1, first + longint'(k) * period);
    clk_wait_until(first + longint'(count - 1) * period + LINE_LATENCY + FRAME_WIDTH + 4);
  endtask

  task automatic set_scene(int kind, int seed, int mvx, int mvy, int vectors, int vseed, int phase, int lines);
    scene_kind = kind;
    scene_seed = seed;
    scene_mvx = mvx;
    scene_mvy = mvy;
    vector_kind = vectors;
    vector_seed = vseed;
    vector_phase = phase;
    source_lines = lines;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
  endtask


  // Frame from a case file written by the model
  logic [31:0] case_words [0:1023];

  task automatic run_case(string name, output int lines, output int period);
    config_t cfg;
    longint frame_at;
    int fallback_before;
    int colocated_before;
    longint reads_before;
    int crc_base;
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 1024; i++) case_words[i] = 32'hDEADBEEF;
    $readmemh(path, case_words);
    if (case_words[0] !== 32'h4D430001) begin
      fail($sformatf("case file %s missing or malformed", path));
      return;
    end
    if (case_words[15] != PERIOD_COUNT) fail($sformatf("case %s was made for PERIOD_COUNT %0d", name, case_words[15]));
    cfg.phase = case_words[7][6:0];
    cfg.frame_lines = case_words[8][9:0];
    cfg.error_shift = case_words[9][2:0];
    cfg.spread_shift = case_words[9][6:4];
    cfg.force_blend = case_words[9][8];
    cfg.pattern_enable = case_words[10][0];
    cfg.pattern_ratio = case_words[10][5:4];
    cfg.pattern_activity = case_words[10][27:16];
    cfg.fill_y = case_words[11][7:0];
    cfg.fill_c = case_words[11][15:8];
    lines = int'(case_words[14]);
    period = int'(case_words[13]);
    set_scene(int'(case_words[1]), int'(case_words[2]), int'(case_words[3]), int'(case_words[4]),
              int'(case_words[5]), int'(case_words[6]), int'(cfg.phase), int'(cfg.frame_lines));
    write_config(cfg);
    commit();
    check_status();
    fallback_before = fallback_count;
    colocated_before = colocated_count;
    reads_before = reads_total;
    crc_base = line_crcs.size();
    frame_at = cycle + 4;
    strobe(1'b1, 1'b0, frame_at);
    run_lines(frame_at + longint'(case_words[12]), lines, period);
    check_status();
    if (line_crcs.size() != crc_base + lines) begin
      fail($sformatf("case %s: %0d lines seen, %0d expected", name, line_crcs.size() - crc_base, lines));
    end else begin
      for (int y = 0; y < lines; y++) begin
        if (line_crcs[crc_base + y] !== case_words[32 + y]) begin
          fail($sformatf("case %s line %0d: CRC %h, the model's %h", name, y, line_crcs[crc_base + y], case_words[32 + y]));
        end
      end
    end
    if (((fallback_count - fallback_before) & 16'hFFFF) != case_words[16]
        || ((colocated_count - colocated_before) & 16'hFFFF) != case_words[17]
        || reads_total - reads_before != case_words[18]) begin
      fail($sformatf("case %s: FALLBACK +%0d MISSING.COLOCATED +%0d reads %0d, the model's %0d %0d %0d", name,
                     (fallback_count - fallback_before) & 16'hFFFF, (colocated_count - colocated_before) & 16'hFFFF,
                     reads_total - reads_before, case_words[16], case_words[17], case_words[18]));
    end
  endtask

  longint reads_cycles = 1;

  task automatic print_figures(bit power);
    if (figure_lines == 0) begin
      fail("no complete line in the run");
      return;
    end
    $display("FIGURE pixels_per_kcycle %0d", pixels_per_kcycle_min);
    $display("FIGURE first_pixel_cycles %0d", latency_max);
    $display("FIGURE first_pixel_spread_cycles %0d", latency_max - latency_min);
    if (!power) return;
    $display("FIGURE sram_reads_per_kcycle %0d", reads_total * 1000 / reads_cycles);
    $display("power window: line %0d with %0d row macro reads and %0d stream words", window_line, window_reads,
             window_words);
    $display("FIGURE active_start_ns %0.2f", window_start_ns);
    $display("FIGURE active_end_ns %0.2f", window_end_ns);
  endtask

  // TESTS

  int seed = 1;

  function automatic int pick(int salt, int low, int high);
    return low + int'(hash3(seed + 1000, salt, 0) % (high - low + 1));
  endfunction

  function automatic config_t random_config(int salt);
    config_t cfg;
    cfg.phase = 7'(pick(salt, 1, 63));
    cfg.frame_lines = 10'(pick(salt + 1, 8, 24));
    cfg.error_shift = 3'(pick(salt + 2, 2, 6));
    cfg.spread_shift = 3'(pick(salt + 3, 2, 6));
    cfg.pattern_enable = 1'b1;
    cfg.pattern_ratio = 2'(pick(salt + 4, 1, 3));
    cfg.pattern_activity = 12'(pick(salt + 5, 100, 600));
    cfg.fill_y = 8'(pick(salt + 6, 0, 255));
    cfg.fill_c = 8'(pick(salt + 7, 0, 255));
    cfg.force_blend = 1'b0;
    return cfg;
  endfunction

  task automatic new_frame(longint at);
    strobe(1'b1, 1'b0, at);
    if (frame_edge != at) fail($sformatf("frame start at edge %0d was not taken", at));
  endtask

  task automatic test_cases(string names [], bit power);
    int lines;
    int period;
    foreach (names[i]) begin
      run_case(names[i], lines, period);
      reads_cycles = longint'(lines) * period;
    end
    print_figures(power);
  endtask

  task automatic test_reset();
    config_t cfg;
    logic [31:0] value;
    longint release_edge;
    int period;

    // Traffic with a committed configuration
    cfg = random_config(10);
    cfg.frame_lines = 16;
    set_scene(SCENE_NATURAL, seed, 5, 2, VECTORS_JUMPS, seed, cfg.phase, 16);
    write_config(cfg);
    commit();
    period = 1800;
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 2, period);

    // Reset in mid-refill of row 5, at the minimum length
    clk_wait_until(line_edges[1] + 1380 + pick(20, 20, 300));
    core_reset_pulse(2);
    release_edge = cycle + 1;

    // Strobe in the first cycle after the release is not taken
    strobe(1'b1, 1'b0, release_edge + 1);
    if (frame_count != 0) fail("frame start taken before the core reset ended");
    check_status();
    for (int a = 1; a <= 5; a++) reg_read(12'(4 * a), value);

    // Software commits again
    commit();
    check_status();
    new_frame(cycle + 4);
    run_lines(frame_edge + 1373, 3, period);
    check_status();

    // A line start before any frame is counted from R + 2 on
    clk_wait_until(cycle + 1500);
    core_reset_pulse(3);
    release_edge = cycle + 1;
    strobe(1'b0, 1'b1, release_edge + 2);
    strobe(1'b1, 1'b0, release_edge + 3);
    if (frame_count != 1) fail("frame start at the release edge + 3 was not taken");
    run_lines(frame_edge + 1400, 2, period);
    check_status();

    // Reset during the output of a line
    strobe(1'b0, 1'b1, cycle + 1500);
    clk_wait_until(last_line_edge + 500);
    core_reset_pulse(2);
    clk_wait_until(cycle + 20);
    commit();
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 2, period);
    check_status();

    // Test mode bypasses the reset synchronizers, so the release edge already takes a strobe. Test mode ends
    // only once the synchronizers have released too, since it would otherwise assert their reset again.
    test_mode = 1'b1;
    core_reset_pulse(2);
    release_edge = cycle + 1;
    strobe(1'b1, 1'b0, release_edge);
    if (frame_edge != release_edge) fail("frame start at the release edge in test mode was not taken");
    clk_wait_until(release_edge + 4);
    test_mode = 1'b0;
    run_lines(frame_edge + 1400, 1, period);
    check_status();
    print_figures(1'b0);
  endtask

  task automatic test_presetn();
    config_t old_cfg;
    config_t new_cfg;
    config_t other;
    logic [31:0] value;
    logic error;
    logic [31:0] commit_seen;
    int took;

    old_cfg = random_config(30);
    old_cfg.frame_lines = 12;
    other = random_config(40);
    other.frame_lines = 12;
    if (other.phase == old_cfg.phase) other.phase = old_cfg.phase ^ 7'h01;
    set_scene(SCENE_NATURAL, seed, -6, 3, VECTORS_NATURAL, seed, old_cfg.phase, 12);
    write_config(old_cfg);
    commit();
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 1, 1400);
    took = 0;

    for (int offset = 0; offset < 10; offset++) begin
      new_cfg = active_cfg == other ? old_cfg : other;
      write_config(new_cfg);

      // Commit, then presetn at the offset
      reg_write(12'h000, 32'd1);
      repeat (offset) begin
        @(posedge pclk);
        #1;
      end
      apb_reset_pulse(2);

      // Access in the first cycle after the release is answered late
      apb_wait_allowed = 2;
      apb_access(1'b0, 12'h004, 32'd0, value, error);
      if (error !== 1'b0 || value !== 32'd32) fail($sformatf("PHASE read after presetn: %h error %b", value, error));
      wait_not_busy();

      // Frame start, then find out which configuration the core took
      new_frame(cycle + 4);
      repeat (STATUS_SETTLE_PCLK) @(posedge pclk);
      reg_read(12'h024, commit_seen);
      if (commit_seen[15:0] == frame_count[15:0]) begin
        active_cfg = new_cfg;
        configured = 1'b1;
        commit_frame = frame_count;
        took++;
      end else if (commit_seen[15:0] != commit_frame[15:0]) begin
        fail($sformatf("COMMIT_FRAME %0d is neither this frame nor the last commit", commit_seen));
      end
      $display("presetn at commit offset %0d: %s configuration", offset, active_cfg == new_cfg ? "new" : "old");
      if (cycle > frame_edge + 1400) fail("status read took longer than the frame lead");
      run_lines(frame_edge + 1400, 1, 1400);
    end
    $display("the commit took effect at %0d of 10 offsets", took);

    // COMMIT answered at the edge before the first edge that samples presetn low. The request register rises at
    // that first edge and is cleared right after it, so the core sees no request and the commit is dropped.
    new_cfg = active_cfg == other ? old_cfg : other;
    write_config(new_cfg);
    apb_setup(1'b1, 12'h000, 32'd1);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    shadow_cfg = CONFIG_RESET;
    penable = 1'b1;
    if (pready !== 1'b1 || pslverr !== 1'b0) fail("COMMIT before presetn was not answered");
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_last_cycle = pcycle;
    apb_wait_allowed = 2;
    wait_not_busy();
    new_frame(cycle + 4);
    repeat (STATUS_SETTLE_PCLK) @(posedge pclk);
    reg_read(12'h024, commit_seen);
    if (commit_seen[15:0] != commit_frame[15:0]) begin
      fail($sformatf("COMMIT_FRAME %0d: the commit cut by presetn at its first edge took effect", commit_seen));
    end
    run_lines(frame_edge + 1400, 1, 1400);

    // Accesses at the edges of presetn. A read is sampled with the pin at the first edge, then a write and a refused
    // write at the two edges after it. None is answered, and the write is lost with the reset.
    reg_write(12'h004, 32'd45);
    apb_setup(1'b0, 12'h004, 32'd0);
    presetn = 1'b0;
    shadow_cfg = CONFIG_RESET;
    @(posedge pclk);
    #1;
    apb_setup(1'b1, 12'h004, 32'd9);
    @(posedge pclk);
    #1;
    apb_setup(1'b1, 12'h020, 32'd1);
    @(posedge pclk);
    #1;
    psel = 1'b0;
    presetn = 1'b1;
    apb_last_cycle = pcycle;
    apb_wait_allowed = 2;
    reg_read(12'h004, value);
    wait_not_busy();

    check_status();
    print_figures(1'b0);
  endtask

  task automatic test_both_resets();
    config_t cfg;
    logic [31:0] value;

    cfg = random_config(50);
    cfg.frame_lines = 10;
    set_scene(SCENE_NOISE, seed, 0, 0, VECTORS_RANDOM, seed, cfg.phase, 10);
    write_config(cfg);
    commit();
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 1, 1400);
    clk_wait_until(cycle + 300 + pick(51, 0, 500));

    // Both resets at the minimum length
    fork
      core_reset_pulse(2);
      begin
        @(posedge pclk);
        #1;
        apb_reset_pulse(2);
      end
    join
    apb_wait_allowed = 2;
    for (int a = 0; a <= 5; a++) reg_read(12'(4 * a), value);
    check_status();

    // Frame with the reset configuration, then a commit
    set_scene(SCENE_NOISE, seed, 0, 0, VECTORS_RANDOM, seed, 32, 768);
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 2, 1400);
    check_status();
    write_config(cfg);
    commit();
    set_scene(SCENE_NOISE, seed, 0, 0, VECTORS_RANDOM, seed, cfg.phase, 10);
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 2, 1400);
    check_status();
    print_figures(1'b0);
  endtask

  task automatic test_lead();
    config_t cfg;
    int fallback_short;
    int fallback_long;

    // Vectors put the next frame's footprint on rows 2 and 3 of line 0
    cfg = CONFIG_RESET;
    cfg.phase = 3;
    cfg.frame_lines = 24;
    cfg.fill_y = 8'hA7;
    cfg.fill_c = 8'h3B;
    set_scene(SCENE_NATURAL, seed, 4, 10, VECTORS_NATURAL, seed + 3, 3, 24);
    write_config(cfg);
    commit();

    // Minimum lead: row 3 readable in line 0
    new_frame(cycle + 4);
    strobe(1'b0, 1'b1, frame_edge + 1373);
    if (row_done[0][3] != frame_edge + 1369 || row_done[1][3] != frame_edge + 1369 || block_done[2] != frame_edge + 514) begin
      fail($sformatf("preload ended at %0d and %0d, expected frame start + 1369 and + 514",
                     row_done[0][3] - frame_edge, block_done[2] - frame_edge));
    end
    fallback_long = expected_fallback;
    run_lines(frame_edge + 1373 + 1800, 3, 1800);

    // One cycle under it: row 3 not readable
    clk_wait_until(cycle + 100);
    new_frame(cycle + 4);
    strobe(1'b0, 1'b1, frame_edge + 1372);
    fallback_short = expected_fallback;
    run_lines(frame_edge + 1372 + 1800, 3, 1800);
    $display("line 0 fallback pixels: %0d at the minimum lead, %0d one cycle under it", fallback_long, fallback_short);
    if (fallback_short <= fallback_long) fail("the lead one cycle under the minimum made no difference");

    // Next-frame rows late for several lines, then recovery
    clk_wait_until(cycle + 100);
    src_delay[1] = 2500;
    new_frame(cycle + 4);
    stall_from[1] = frame_edge + 4000;
    stall_to[1] = frame_edge + 9000;
    run_lines(frame_edge + 1400, 8, 1800);
    src_delay[1] = 0;
    stall_from[1] = NEVER;
    stall_to[1] = NEVER;
    check_status();

    // Both frames late: lines 0 and 1 have neither co-located row and take FILL
    src_delay[0] = 3000;
    src_delay[1] = 3000;
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 4, 1800);
    src_delay[0] = 0;
    src_delay[1] = 0;
    if (colocated_count != 2 * FRAME_WIDTH) fail($sformatf("%0d pixels took FILL, not two lines", colocated_count));
    check_status();

    // Random stalls on every stream at the minimum line period
    for (int s = 0; s < STREAMS; s++) stall_rate[s] = 25;
    new_frame(cycle + 4);
    run_lines(frame_edge + 1600, 8, 1400);
    for (int s = 0; s < STREAMS; s++) stall_rate[s] = 0;
    check_status();
    print_figures(1'b0);
  endtask

  task automatic test_framing();
    config_t cfg;
    int period;

    cfg = random_config(70);
    cfg.frame_lines = 12;
    period = 1800;
    set_scene(SCENE_NATURAL, seed, 7, -5, VECTORS_NATURAL, seed, cfg.phase, 12);
    write_config(cfg);
    commit();

    // Dropped word, lost _sol word, words before _sof
    src_drop_row[0] = 5;
    src_drop_word[0] = 100;
    src_drop_row[2] = 1;
    src_drop_word[2] = 0;
    src_junk[1] = 5;
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 12, period);
    src_junk[1] = 0;
    check_status();
    if (sync_errors[0] != 1 || sync_errors[1] != 0 || sync_errors[2] != 1) fail("framing errors not counted as planted");

    // Recovery at the next frame start
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 6, period);

    // Ignored strobes: inside a line, both in one cycle, line past the frame
    strobe(1'b0, 1'b1, cycle + 10);
    strobe(1'b0, 1'b1, last_line_edge + 700);
    strobe(1'b1, 1'b0, last_line_edge + 1399);
    strobe(1'b1, 1'b1, last_line_edge + 1400);
    run_lines(frame_edge + 1400, 12, 1400);
    strobe(1'b0, 1'b1, last_line_edge + 1400);
    check_status();

    // Frame start during a partial refill
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 5, period);
    new_frame(last_line_edge + 1380 + 150);
    run_lines(frame_edge + 1373, 6, period);
    check_status();
    print_figures(1'b0);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] unused;
    logic error;
    config_t first;
    config_t second;
    logic [11:0] unlisted [5] = '{12'h018, 12'h01C, 12'h034, 12'h400, 12'hFFC};

    // Back-to-back reads and writes
    for (int a = 0; a <= 12; a++) reg_read(12'(4 * a), value);
    reg_write(12'h005, 32'hFFFFFFC0);
    reg_read(12'h006, value);
    reg_write(12'h008, 32'hFFFFFC08);
    reg_write(12'h00C, 32'hFFFFFEFF);
    reg_write(12'h010, 32'hFFFFFFFF);
    reg_write(12'h014, 32'hFFFFFFFF);
    for (int a = 0; a <= 5; a++) reg_read(12'(4 * a), value);

    // Every pslverr case
    reg_write(12'h004, 32'd65);
    reg_write(12'h004, 32'd127);
    reg_write(12'h008, 32'd7);
    reg_write(12'h008, 32'd769);
    reg_write(12'h008, 32'd0);
    reg_write(12'h008, 32'd1023);
    for (int a = 8; a <= 12; a++) reg_write(12'(4 * a), 32'hFFFFFFFF);
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value);
      reg_write(unlisted[i], 32'h12345678);
    end
    reg_write(12'h000, 32'd0);
    for (int a = 0; a <= 12; a++) reg_read(12'(4 * a), value);

    // Commit while busy is refused, and the commit in transfer keeps its values
    first = random_config(90);
    first.frame_lines = 8;
    second = random_config(91);
    second.frame_lines = 10;
    write_config(first);
    reg_write(12'h000, 32'd1);
    reg_write(12'h000, 32'd1);
    reg_write(12'h004, {25'd0, second.phase});
    wait_not_busy();
    pending_cfg = first;
    pending_valid = 1'b1;
    set_scene(SCENE_STRIPES, seed, 8, 0, VECTORS_PAN, seed, first.phase, 8);
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 8, 1400);
    check_status();

    // Two commits before one frame start: the later one wins
    write_config(first);
    commit();
    write_config(second);
    commit();
    set_scene(SCENE_NATURAL, seed, 3, 1, VECTORS_JUMPS, seed, second.phase, 10);
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 10, 1400);
    check_status();
    print_figures(1'b0);
  endtask

  // FORCE_BLEND
  // Each part of these tests runs in a process of its own. Verilator inlines every task call, and one process
  // holding all the parts became a C++ function that took the compiler over ten minutes.

  int      force_part = 0;
  int      force_last = 0;
  config_t force_cfg;
  int      mark;

  task automatic run_parts(int first, int last);
    force_last = last;
    force_part = first;
    wait (force_part == 0);
  endtask

  function automatic void part_done();
    force_part = force_part == force_last ? 0 : force_part + 1;
  endfunction

  // Fails unless some pixel since the mark depends on the force
  function automatic void expect_sensitive(string what);
    if (sensitive_pixels == mark) fail($sformatf("%s: no pixel that FORCE_BLEND changes", what));
  endfunction

  function automatic logic [31:0] confidence_word(config_t cfg, bit force_blend);
    return {23'd0, force_blend, 1'b0, cfg.spread_shift, 1'b0, cfg.error_shift};
  endfunction

  // Reads COMMIT_FRAME after a frame start and makes `cfg` active if the commit took effect there, or pending if
  // it can still do so at the next frame start
  task automatic settle_commit(config_t cfg, bit may_pend, output bit took);
    logic [31:0] commit_seen;
    repeat (STATUS_SETTLE_PCLK) @(posedge pclk);
    reg_read(12'h024, commit_seen);
    took = commit_seen[15:0] == frame_count[15:0];
    if (took) begin
      active_cfg = cfg;
      configured = 1'b1;
      commit_frame = frame_count;
    end else begin
      if (commit_seen[15:0] != commit_frame[15:0]) begin
        fail($sformatf("COMMIT_FRAME %0d is neither this frame nor the last commit", commit_seen));
      end
      if (may_pend) begin
        pending_cfg = cfg;
        pending_valid = 1'b1;
      end
    end
    if (cycle > frame_edge + 1400) fail("status read took longer than the frame lead");
  endtask

  // Reset value, read-back, the other fields of CONFIDENCE, and writes of bit 8 to the other registers
  logic [31:0] readback_writes [12] = '{32'hFFFFFFFF, 32'h00000100, 32'hFFFFFEFF, 32'h00000125, 32'h00000020,
                                        32'h00000010, 32'hFFFFFEFF, 32'h0000FEFF, 32'h00000053, 32'h00000120,
                                        32'h00000100, 32'h00000020};
  logic [11:0] readback_addresses [12] = '{12'h00C, 12'h00C, 12'h00C, 12'h00C, 12'h004, 12'h008, 12'h010, 12'h014,
                                           12'h00C, 12'h004, 12'h010, 12'h004};

  initial begin : force_readback
    logic [31:0] value;
    wait (force_part == 1);
    reg_read(12'h00C, value);
    foreach (readback_writes[i]) begin
      reg_write(readback_addresses[i], readback_writes[i]);
      reg_read(12'h00C, value);
    end
    for (int a = 0; a <= 12; a++) reg_read(12'(4 * a), value);
    part_done();
  end

  // A forced frame, then an unforced one after the next commit
  initial begin : force_frames
    config_t forced;
    wait (force_part == 2);
    force_cfg = random_config(110);
    force_cfg.frame_lines = 16;
    set_scene(SCENE_NATURAL, seed, 5, -3, VECTORS_NATURAL, seed, force_cfg.phase, 16);
    for (int f = 0; f < 2; f++) begin
      forced = force_cfg;
      forced.force_blend = f == 0;
      write_config(forced);
      commit();
      mark = sensitive_pixels;
      new_frame(cycle + 4);
      run_lines(frame_edge + 1400, 4, 1500);
      expect_sensitive(f == 0 ? "forced frame" : "unforced frame after the forced one");
      check_status();
    end
    part_done();
  end

  // Bit written and committed inside a frame: the frame stays unforced and the next one is forced
  initial begin : force_inside_frame
    logic [31:0] value;
    wait (force_part == 3);
    new_frame(cycle + 4);
    inside_frame_go = 1'b1;
    run_lines(frame_edge + 1400, 6, 1500);
    wait (!inside_frame_go);
    for (int f = 0; f < 2; f++) begin
      check_status();
      mark = sensitive_pixels;
      new_frame(cycle + 4);
      run_lines(frame_edge + 1400, 4, 1500);
      if (f == 0) expect_sensitive("frame after a commit inside the previous frame");
      write_config(force_cfg);
      commit();
    end
    part_done();
  end

  // The writes inside the frame run beside its lines. A fork here breaks the C++ that Verilator writes for the
  // process.
  bit inside_frame_go = 1'b0;

  initial begin : force_inside_frame_writes
    logic [31:0] value;
    wait (inside_frame_go);
    clk_wait_until(frame_edge + 1400 + 1500 + 600);
    reg_write(12'h00C, confidence_word(force_cfg, 1'b1));
    reg_read(12'h00C, value);
    clk_wait_until(frame_edge + 1400 + 3 * 1500 + 200);
    commit();
    inside_frame_go = 1'b0;
  end

  // Commit refused while the transfer waits on a core held in reset. The refused attempt carries the force, and
  // the frame after the release runs on the accepted commit. The next commit then carries the force.
  initial begin : force_refused
    logic [31:0] value;
    wait (force_part == 4);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    reg_write(12'h000, 32'd1);
    reg_write(12'h00C, confidence_word(force_cfg, 1'b1));
    reg_write(12'h000, 32'd1);
    reg_read(12'h020, value);
    if (value[0] !== 1'b1) fail("STATUS.BUSY low while the commit waits on the core reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_not_busy();
    pending_cfg = force_cfg;
    pending_valid = 1'b1;
    reg_read(12'h00C, value);
    for (int f = 0; f < 2; f++) begin
      check_status();
      mark = sensitive_pixels;
      new_frame(cycle + 4);
      run_lines(frame_edge + 1400, 3, 1500);
      if (f == 0) begin
        expect_sensitive("frame after the refused commit");
        commit();
      end
    end
    check_status();
    part_done();
  end

  // Forced frame with vectors out of the window and both co-located rows late in lines 0 and 1
  initial begin : force_fill
    config_t forced;
    wait (force_part == 5);
    forced = CONFIG_RESET;
    forced.force_blend = 1'b1;
    forced.phase = 20;
    forced.frame_lines = 24;
    forced.fill_y = 8'hA7;
    forced.fill_c = 8'h3B;
    set_scene(SCENE_NATURAL, seed, 4, 10, VECTORS_EXTREME, seed + 3, 20, 24);
    write_config(forced);
    commit();
    mark = colocated_count;
    src_delay[0] = 3000;
    src_delay[1] = 3000;
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 5, 1800);
    src_delay[0] = 0;
    src_delay[1] = 0;
    if (colocated_count - mark != 2 * FRAME_WIDTH) fail($sformatf("%0d pixels took FILL, not two lines", colocated_count - mark));
    check_status();
    part_done();
  end

  // Frame start at the set offset after the first clk edge that follows the pclk edge taking the COMMIT write
  int transfer_offset = -1;

  initial begin : force_transfer_frame_start
    forever begin
      wait (transfer_offset >= 0 && psel === 1'b1 && pwrite === 1'b1 && paddr === 12'h000);
      @(posedge pclk);
      @(posedge clk);
      #1;
      new_frame(cycle + 1 + transfer_offset);
      transfer_offset = -1;
    end
  end

  // Frame starts during the transfer of a commit that changes FORCE_BLEND alone, from the clk edge after the
  // COMMIT write onwards. Each takes the commit if the core had it by then, and otherwise the next frame start does.
  initial begin : force_frame_in_transfer
    config_t next_cfg;
    bit taken;
    int took;
    wait (force_part == 6);
    force_cfg.frame_lines = 8;
    force_cfg.force_blend = 1'b0;
    write_config(force_cfg);
    commit();
    set_scene(SCENE_NATURAL, seed, -3, 1, VECTORS_NATURAL, seed, force_cfg.phase, 8);
    new_frame(cycle + 4);
    run_lines(frame_edge + 1400, 1, 1400);
    took = 0;
    for (int offset = 0; offset < 12; offset++) begin
      next_cfg = active_cfg;
      next_cfg.force_blend = ~active_cfg.force_blend;
      write_config(next_cfg);
      clk_wait_until(last_line_edge + LINE_PERIOD_MIN);
      transfer_offset = offset;
      reg_write(12'h000, 32'd1);
      wait (transfer_offset < 0);
      wait_not_busy();
      settle_commit(next_cfg, 1'b1, taken);
      $display("frame start at commit offset %0d: %s", offset, taken ? string'("new configuration") : string'("next frame"));
      if (taken) took++;
      for (int f = 0; f < (taken ? 1 : 2); f++) begin
        if (f == 1) new_frame(cycle + 4);
        run_lines(frame_edge + 1400, 2, 1400);
      end
      check_status();
    end
    $display("the commit took effect at the frame start during its transfer at %0d of 12 offsets", took);
    if (took == 0 || took == 12) fail("the offsets did not straddle the core's capture of the commit");
    part_done();
  end

  // Core reset while the force is in effect. The next frame runs on the reset configuration until software
  // commits again.
  initial begin : force_core_reset
    logic [31:0] value;
    wait (force_part == 7);
    force_cfg = random_config(120);
    force_cfg.frame_lines = 12;
    force_cfg.force_blend = 1'b1;
    write_config(force_cfg);
    commit();
    for (int f = 0; f < 3; f++) begin
      set_scene(SCENE_NATURAL, seed, -4, 2, VECTORS_NATURAL, seed, f == 1 ? 32 : force_cfg.phase, f == 1 ? 768 : 12);
      mark = sensitive_pixels;
      new_frame(cycle + 4);
      run_lines(frame_edge + 1400, 3, 1500);
      expect_sensitive(f == 1 ? "frame after the core reset" : "forced frame");
      check_status();
      if (f == 0) begin
        strobe(1'b0, 1'b1, cycle + 10);
        clk_wait_until(last_line_edge + 600);
        core_reset_pulse(2);
        clk_wait_until(cycle + 20);
        reg_read(12'h00C, value);
        check_status();
      end
      if (f == 1) commit();
    end
    part_done();
  end

  // presetn sampled first at each pclk edge from the one after the COMMIT write to the end of its transfer. The
  // transfer carries FORCE_BLEND 1 against an active configuration that differs in every other field but
  // FRAME_LINES and PATTERN.ENABLE, so the core must take all of it or none.
  initial begin : force_presetn
    config_t old_cfg;
    config_t new_cfg;
    logic [31:0] value;
    bit taken;
    int took;
    wait (force_part == 8);
    old_cfg = random_config(130);
    old_cfg.frame_lines = 12;
    new_cfg = random_config(140);
    new_cfg.frame_lines = 12;
    new_cfg.force_blend = 1'b1;
    if (new_cfg.phase == old_cfg.phase) new_cfg.phase = old_cfg.phase ^ 7'h01;
    set_scene(SCENE_NATURAL, seed, -6, 0, VECTORS_NATURAL, seed, old_cfg.phase, 12);
    took = 0;
    for (int first_low = 1; first_low <= 10; first_low++) begin
      if (active_cfg != old_cfg) begin
        write_config(old_cfg);
        commit();
        new_frame(cycle + 4);
        run_lines(frame_edge + 1400, 1, 1400);
      end
      write_config(new_cfg);
      apb_setup(1'b1, 12'h000, 32'd1);
      for (int e = 0; e <= first_low + 1; e++) begin
        @(posedge pclk);
        #1;
        if (e == 0) penable = 1'b1;
        if (e == 1) begin
          psel = 1'b0;
          penable = 1'b0;
        end
        if (e == first_low - 1) begin
          presetn = 1'b0;
          shadow_cfg = CONFIG_RESET;
          commit_busy = 1'b0;
        end
      end
      presetn = 1'b1;
      apb_last_cycle = pcycle;
      apb_wait_allowed = 2;
      reg_read(12'h00C, value);
      wait_not_busy();
      clk_wait_until(last_line_edge + LINE_PERIOD_MIN);
      new_frame(cycle + 4);
      settle_commit(new_cfg, 1'b0, taken);
      $display("presetn first sampled %0d pclk edges after the COMMIT write: %s configuration", first_low,
               taken ? "new" : "old");
      if (taken) took++;
      mark = sensitive_pixels;
      run_lines(frame_edge + 1400, 1, 1400);
      expect_sensitive("frame after the cut transfer");
    end
    $display("the commit took effect at %0d of 10 edges", took);
    if (took == 0 || took == 10) fail("the presetn edges did not straddle the core's view of the request");
    check_status();
    part_done();
  end

  task automatic run_test(string name);
    void'($value$plusargs("seed=%d", seed));
    case (name)
      "workload": test_cases('{"workload"}, 1'b1);
      "virus": test_cases('{"virus"}, 1'b1);
      "motion": test_cases('{"jumps", "pan", "spread"}, 1'b0);
      "edges": test_cases('{"extreme", "random", "stripes"}, 1'b0);
      "reset": test_reset();
      "presetn": test_presetn();
      "both_resets": test_both_resets();
      "lead": test_lead();
      "framing": test_framing();
      "apb": test_apb();
      "force_blend": begin
        run_parts(1, 6);
        print_figures(1'b0);
      end
      "force_reset": begin
        run_parts(7, 8);
        print_figures(1'b0);
      end
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_up();
    run_test(test_name);
    finish_run();
  end

endmodule
