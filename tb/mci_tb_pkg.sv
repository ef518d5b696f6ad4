`timescale 1ns / 1ps

package mci_tb_pkg;

  localparam int FRAME_WIDTH = 1366;
  localparam int ROW_WORDS = 342;
  localparam int BLOCK_COLUMNS = 171;
  localparam int MAX_LINES = 768;
  localparam int MAX_BLOCK_ROWS = 96;
  localparam int LINE_LATENCY = 27;
  localparam int LINE_PERIOD_MIN = 1400;
  localparam int READABLE_LEAD = 4;

  // The detector's candidate count is fixed after the first synthesis and must match the RTL's
  localparam int PERIOD_COUNT = 12;

  localparam int SCENE_NATURAL = 0;
  localparam int SCENE_VIRUS = 1;
  localparam int SCENE_STRIPES = 2;
  localparam int SCENE_RAMP = 3;
  localparam int SCENE_NOISE = 4;

  localparam int VECTORS_NATURAL = 0;
  localparam int VECTORS_RANDOM = 1;
  localparam int VECTORS_EXTREME = 2;
  localparam int VECTORS_VIRUS = 3;
  localparam int VECTORS_JUMPS = 4;
  localparam int VECTORS_PAN = 5;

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
  } config_t;

  localparam config_t CONFIG_RESET = '{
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

  // STIMULUS GENERATORS

  function automatic int unsigned hash32(int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int unsigned hash3(int seed, int a, int b);
    return hash32(hash32(hash32(seed) ^ a) ^ b);
  endfunction

  function automatic int lattice(int seed, int i, int j);
    return int'(((hash3(seed, i, j) & 32'hFF) * 220) >> 8) + 16;
  endfunction

  function automatic int noise(int seed, int x, int y, int shift);
    int size;
    int i;
    int j;
    int fx;
    int fy;
    size = 1 << shift;
    i = x >>> shift;
    j = y >>> shift;
    fx = x & (size - 1);
    fy = y & (size - 1);
    return ((size - fx) * (size - fy) * lattice(seed, i, j) + fx * (size - fy) * lattice(seed, i + 1, j)
            + (size - fx) * fy * lattice(seed, i, j + 1) + fx * fy * lattice(seed, i + 1, j + 1)) >>> (2 * shift);
  endfunction

  function automatic int clamp(int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  function automatic logic [15:0] scene_pixel(int scene, int seed, int frame, int x, int y, int mvx, int mvy);
    int luma;
    int chroma;
    int qx;
    int qy;
    int region;
    int period;
    int unsigned h;
    case (scene)
      SCENE_NATURAL: begin
        qx = 4 * x - frame * mvx;
        qy = 4 * y - frame * mvy;
        luma = (3 * noise(seed, qx, qy, 7) + noise(seed + 1, qx, qy, 4)) >>> 2;
        luma = clamp(luma + int'(hash3(seed + 2 + frame, x, y) & 3) - 1);
        chroma = (noise(seed + 4 + (x & 1), qx, qy, 8) >>> 1) + 64;
      end
      SCENE_VIRUS: begin
        h = hash3(seed + frame, x >> 4, y);
        luma = ((x ^ (x >> 2) ^ y ^ h) & 1) != 0 ? 255 : 0;
        chroma = ((x ^ (x >> 3) ^ y ^ (h >> 1)) & 1) != 0 ? 255 : 0;
      end
      SCENE_STRIPES: begin
        qx = x + 1024 - frame * (mvx >>> 2);
        region = x / 160;
        period = 2 + region;
        if (region < 6) begin
          luma = ((qx + y) % period) < (period >> 1) ? 200 : 40;
        end else if (region == 6) begin
          luma = (4 * qx) & 255;
        end else if (region == 7) begin
          luma = 120;
        end else begin
          luma = ((qx >> 1) % 9) < 4 ? 200 : 40;
        end
        chroma = 128 + ((x & 1) * 16) - 8;
      end
      SCENE_RAMP: begin
        luma = 16 + ((((x + 1024 - frame * (mvx >>> 2)) & 1023) * 220) >> 10);
        chroma = 96 + (y & 63);
      end
      default: begin
        h = hash3(seed + frame, x, y);
        luma = int'(h & 255);
        chroma = int'((h >> 8) & 255);
      end
    endcase
    return {chroma[7:0], luma[7:0]};
  endfunction

  function automatic int sext(int unsigned value, int bits);
    int unsigned field;
    field = value & ((32'd1 << bits) - 1);
    return field >> (bits - 1) != 0 ? int'(field) - (1 << bits) : int'(field);
  endfunction

  function automatic logic [31:0] pack_vector(int vx, int vy, int unsigned error);
    return {error[13:0], vy[6:0], vx[10:0]};
  endfunction

  function automatic bit offsets_aligned(int phase, int vx);
    int sx;
    sx = (phase * vx + 32) >>> 6;
    return (((-sx) >>> 2) & 3) == 0 && (((vx - sx) >>> 2) & 3) == 0;
  endfunction

  function automatic bit rows_shared(int phase, int vy);
    int sy;
    int top0;
    int top1;
    sy = (phase * vy + 32) >>> 6;
    top0 = (-sy) >>> 2;
    top1 = (vy - sy) >>> 2;
    return (top0 == 0 || top0 == -1) && (top1 == 0 || top1 == -1);
  endfunction

  function automatic logic [31:0] scene_vector(int kind, int seed, int bx, int by, int phase, int mvx, int mvy);
    int unsigned h;
    int vx;
    int vy;
    int extreme_vx[8] = '{-1024, 1023, -1024, 1023, 0, -1, 1, 4};
    int extreme_vy[8] = '{-64, 63, 0, -1, 1, -64, 63, 3};
    h = hash3(seed + 7, bx, by);
    case (kind)
      VECTORS_NATURAL: return pack_vector(mvx + int'(h % 3) - 1, mvy, (h >> 8) & 32'h3FF);
      VECTORS_RANDOM: return h;
      VECTORS_EXTREME: return pack_vector(extreme_vx[h & 7], extreme_vy[(h >> 3) & 7], (h >> 6) & 32'hFFF);
      VECTORS_VIRUS: begin
        vx = sext(h, 9);
        while (!offsets_aligned(phase, vx) || (((vx + 8) >>> 4) & 1) != (bx & 1)) vx++;
        vy = sext(h >> 9, 4);
        while (!rows_shared(phase, vy)) vy = vy < 8 ? vy + 1 : -8;
        return pack_vector(vx, vy, h >> 18);
      end
      VECTORS_JUMPS: return pack_vector(sext(h, 8) * 4 + int'((h >> 8) & 3), int'((h >> 10) & 7) - 4, (h >> 13) & 32'hFF);
      default: return pack_vector(mvx, 0, (h >> 8) & 32'h3F);
    endcase
  endfunction

  // CHECKSUMS

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

endpackage
