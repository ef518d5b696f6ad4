--- a/tb/mci_tb.sv
+++ b/tb/mci_tb.sv
@@ -350,6 +350,7 @@
   logic [15:0] expected [FRAME_WIDTH];
   int          expected_fallback;
   int          expected_colocated;
+  int          sensitive_pixels = 0;      // pixels whose output FORCE_BLEND changes
   int          expected_reads;
   bit          line_pending = 1'b0;
   longint      line_edge = NEVER;
@@ -461,6 +462,8 @@
     int cmc;
     int yout;
     int cout;
+    int yfree;
+    int cfree;
     int ox;
     int first;
     int last;
@@ -558,8 +561,16 @@
         end
         if (fires) weight = 0;
       end
-      yout = (weight * ymc + (16 - weight) * yb + 8) >>> 4;
-      cout = (weight * cmc + (16 - weight) * cb + 8) >>> 4;
+      yfree = (weight * ymc + (16 - weight) * yb + 8) >>> 4;
+      cfree = (weight * cmc + (16 - weight) * cb + 8) >>> 4;
+      if (yfree != yb || cfree != cb) sensitive_pixels++;
+      if (active_cfg.force_blend) begin
+        yout = yb;
+        cout = cb;
+      end else begin
+        yout = yfree;
+        cout = cfree;
+      end
       expected[x] = {cout[7:0], yout[7:0]};
     end
 
@@ -925,7 +936,7 @@
     case (address[11:2])
       10'h001: return {25'd0, shadow_cfg.phase};
       10'h002: return {22'd0, shadow_cfg.frame_lines};
-      10'h003: return {25'd0, shadow_cfg.spread_shift, 1'b0, shadow_cfg.error_shift};
+      10'h003: return {23'd0, shadow_cfg.force_blend, 1'b0, shadow_cfg.spread_shift, 1'b0, shadow_cfg.error_shift};
       10'h004: return {4'd0, shadow_cfg.pattern_activity, 10'd0, shadow_cfg.pattern_ratio, 3'd0, shadow_cfg.pattern_enable};
       10'h005: return {16'd0, shadow_cfg.fill_c, shadow_cfg.fill_y};
       default: return 32'd0;
@@ -965,6 +976,7 @@
       10'h003: begin
         shadow_cfg.error_shift = data[2:0];
         shadow_cfg.spread_shift = data[6:4];
+        shadow_cfg.force_blend = data[8];
       end
       10'h004: begin
         shadow_cfg.pattern_enable = data[0];
@@ -992,7 +1004,7 @@
   task automatic write_config(config_t cfg);
     reg_write(12'h004, {25'd0, cfg.phase});
     reg_write(12'h008, {22'd0, cfg.frame_lines});
-    reg_write(12'h00C, {25'd0, cfg.spread_shift, 1'b0, cfg.error_shift});
+    reg_write(12'h00C, {23'd0, cfg.force_blend, 1'b0, cfg.spread_shift, 1'b0, cfg.error_shift});
     reg_write(12'h010, {4'd0, cfg.pattern_activity, 10'd0, cfg.pattern_ratio, 3'd0, cfg.pattern_enable});
     reg_write(12'h014, {16'd0, cfg.fill_c, cfg.fill_y});
   endtask
@@ -1133,6 +1145,7 @@
     cfg.frame_lines = case_words[8][9:0];
     cfg.error_shift = case_words[9][2:0];
     cfg.spread_shift = case_words[9][6:4];
+    cfg.force_blend = case_words[9][8];
     cfg.pattern_enable = case_words[10][0];
     cfg.pattern_ratio = case_words[10][5:4];
     cfg.pattern_activity = case_words[10][27:16];
@@ -1208,6 +1221,7 @@
     cfg.pattern_activity = 12'(pick(salt + 5, 100, 600));
     cfg.fill_y = 8'(pick(salt + 6, 0, 255));
     cfg.fill_c = 8'(pick(salt + 7, 0, 255));
+    cfg.force_blend = 1'b0;
     return cfg;
   endfunction
 
@@ -1568,7 +1582,7 @@
     reg_write(12'h005, 32'hFFFFFFC0);
     reg_read(12'h006, value);
     reg_write(12'h008, 32'hFFFFFC08);
-    reg_write(12'h00C, 32'hFFFFFFFF);
+    reg_write(12'h00C, 32'hFFFFFEFF);
     reg_write(12'h010, 32'hFFFFFFFF);
     reg_write(12'h014, 32'hFFFFFFFF);
     for (int a = 0; a <= 5; a++) reg_read(12'(4 * a), value);
@@ -1617,6 +1631,335 @@
     print_figures(1'b0);
   endtask
 
+  // FORCE_BLEND
+  // Each part of these tests runs in a process of its own. Verilator inlines every task call, and one process
+  // holding all the parts became a C++ function that took the compiler over ten minutes.
+
+  int      force_part = 0;
+  int      force_last = 0;
+  config_t force_cfg;
+  int      mark;
+
+  task automatic run_parts(int first, int last);
+    force_last = last;
+    force_part = first;
+    wait (force_part == 0);
+  endtask
+
+  function automatic void part_done();
+    force_part = force_part == force_last ? 0 : force_part + 1;
+  endfunction
+
+  // Fails unless some pixel since the mark depends on the force
+  function automatic void expect_sensitive(string what);
+    if (sensitive_pixels == mark) fail($sformatf("%s: no pixel that FORCE_BLEND changes", what));
+  endfunction
+
+  function automatic logic [31:0] confidence_word(config_t cfg, bit force_blend);
+    return {23'd0, force_blend, 1'b0, cfg.spread_shift, 1'b0, cfg.error_shift};
+  endfunction
+
+  // Reads COMMIT_FRAME after a frame start and makes `cfg` active if the commit took effect there, or pending if
+  // it can still do so at the next frame start
+  task automatic settle_commit(config_t cfg, bit may_pend, output bit took);
+    logic [31:0] commit_seen;
+    repeat (STATUS_SETTLE_PCLK) @(posedge pclk);
+    reg_read(12'h024, commit_seen);
+    took = commit_seen[15:0] == frame_count[15:0];
+    if (took) begin
+      active_cfg = cfg;
+      configured = 1'b1;
+      commit_frame = frame_count;
+    end else begin
+      if (commit_seen[15:0] != commit_frame[15:0]) begin
+        fail($sformatf("COMMIT_FRAME %0d is neither this frame nor the last commit", commit_seen));
+      end
+      if (may_pend) begin
+        pending_cfg = cfg;
+        pending_valid = 1'b1;
+      end
+    end
+    if (cycle > frame_edge + 1400) fail("status read took longer than the frame lead");
+  endtask
+
+  // Reset value, read-back, the other fields of CONFIDENCE, and writes of bit 8 to the other registers
+  logic [31:0] readback_writes [12] = '{32'hFFFFFFFF, 32'h00000100, 32'hFFFFFEFF, 32'h00000125, 32'h00000020,
+                                        32'h00000010, 32'hFFFFFEFF, 32'h0000FEFF, 32'h00000053, 32'h00000120,
+                                        32'h00000100, 32'h00000020};
+  logic [11:0] readback_addresses [12] = '{12'h00C, 12'h00C, 12'h00C, 12'h00C, 12'h004, 12'h008, 12'h010, 12'h014,
+                                           12'h00C, 12'h004, 12'h010, 12'h004};
+
+  initial begin : force_readback
+    logic [31:0] value;
+    wait (force_part == 1);
+    reg_read(12'h00C, value);
+    foreach (readback_writes[i]) begin
+      reg_write(readback_addresses[i], readback_writes[i]);
+      reg_read(12'h00C, value);
+    end
+    for (int a = 0; a <= 12; a++) reg_read(12'(4 * a), value);
+    part_done();
+  end
+
+  // A forced frame, then an unforced one after the next commit
+  initial begin : force_frames
+    config_t forced;
+    wait (force_part == 2);
+    force_cfg = random_config(110);
+    force_cfg.frame_lines = 16;
+    set_scene(SCENE_NATURAL, seed, 5, -3, VECTORS_NATURAL, seed, force_cfg.phase, 16);
+    for (int f = 0; f < 2; f++) begin
+      forced = force_cfg;
+      forced.force_blend = f == 0;
+      write_config(forced);
+      commit();
+      mark = sensitive_pixels;
+      new_frame(cycle + 4);
+      run_lines(frame_edge + 1400, 4, 1500);
+      expect_sensitive(f == 0 ? "forced frame" : "unforced frame after the forced one");
+      check_status();
+    end
+    part_done();
+  end
+
+  // Bit written and committed inside a frame: the frame stays unforced and the next one is forced
+  initial begin : force_inside_frame
+    logic [31:0] value;
+    wait (force_part == 3);
+    new_frame(cycle + 4);
+    inside_frame_go = 1'b1;
+    run_lines(frame_edge + 1400, 6, 1500);
+    wait (!inside_frame_go);
+    for (int f = 0; f < 2; f++) begin
+      check_status();
+      mark = sensitive_pixels;
+      new_frame(cycle + 4);
+      run_lines(frame_edge + 1400, 4, 1500);
+      if (f == 0) expect_sensitive("frame after a commit inside the previous frame");
+      write_config(force_cfg);
+      commit();
+    end
+    part_done();
+  end
+
+  // The writes inside the frame run beside its lines. A fork here breaks the C++ that Verilator writes for the
+  // process.
+  bit inside_frame_go = 1'b0;
+
+  initial begin : force_inside_frame_writes
+    logic [31:0] value;
+    wait (inside_frame_go);
+    clk_wait_until(frame_edge + 1400 + 1500 + 600);
+    reg_write(12'h00C, confidence_word(force_cfg, 1'b1));
+    reg_read(12'h00C, value);
+    clk_wait_until(frame_edge + 1400 + 3 * 1500 + 200);
+    commit();
+    inside_frame_go = 1'b0;
+  end
+
+  // Commit refused while the transfer waits on a core held in reset. The refused attempt carries the force, and
+  // the frame after the release runs on the accepted commit. The next commit then carries the force.
+  initial begin : force_refused
+    logic [31:0] value;
+    wait (force_part == 4);
+    @(posedge clk);
+    #1;
+    rst_n = 1'b0;
+    reg_write(12'h000, 32'd1);
+    reg_write(12'h00C, confidence_word(force_cfg, 1'b1));
+    reg_write(12'h000, 32'd1);
+    reg_read(12'h020, value);
+    if (value[0] !== 1'b1) fail("STATUS.BUSY low while the commit waits on the core reset");
+    @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    wait_not_busy();
+    pending_cfg = force_cfg;
+    pending_valid = 1'b1;
+    reg_read(12'h00C, value);
+    for (int f = 0; f < 2; f++) begin
+      check_status();
+      mark = sensitive_pixels;
+      new_frame(cycle + 4);
+      run_lines(frame_edge + 1400, 3, 1500);
+      if (f == 0) begin
+        expect_sensitive("frame after the refused commit");
+        commit();
+      end
+    end
+    check_status();
+    part_done();
+  end
+
+  // Forced frame with vectors out of the window and both co-located rows late in lines 0 and 1
+  initial begin : force_fill
+    config_t forced;
+    wait (force_part == 5);
+    forced = CONFIG_RESET;
+    forced.force_blend = 1'b1;
+    forced.phase = 20;
+    forced.frame_lines = 24;
+    forced.fill_y = 8'hA7;
+    forced.fill_c = 8'h3B;
+    set_scene(SCENE_NATURAL, seed, 4, 10, VECTORS_EXTREME, seed + 3, 20, 24);
+    write_config(forced);
+    commit();
+    mark = colocated_count;
+    src_delay[0] = 3000;
+    src_delay[1] = 3000;
+    new_frame(cycle + 4);
+    run_lines(frame_edge + 1400, 5, 1800);
+    src_delay[0] = 0;
+    src_delay[1] = 0;
+    if (colocated_count - mark != 2 * FRAME_WIDTH) fail($sformatf("%0d pixels took FILL, not two lines", colocated_count - mark));
+    check_status();
+    part_done();
+  end
+
+  // Frame start at the set offset after the first clk edge that follows the pclk edge taking the COMMIT write
+  int transfer_offset = -1;
+
+  initial begin : force_transfer_frame_start
+    forever begin
+      wait (transfer_offset >= 0 && psel === 1'b1 && pwrite === 1'b1 && paddr === 12'h000);
+      @(posedge pclk);
+      @(posedge clk);
+      #1;
+      new_frame(cycle + 1 + transfer_offset);
+      transfer_offset = -1;
+    end
+  end
+
+  // Frame starts during the transfer of a commit that changes FORCE_BLEND alone, from the clk edge after the
+  // COMMIT write onwards. Each takes the commit if the core had it by then, and otherwise the next frame start does.
+  initial begin : force_frame_in_transfer
+    config_t next_cfg;
+    bit taken;
+    int took;
+    wait (force_part == 6);
+    force_cfg.frame_lines = 8;
+    force_cfg.force_blend = 1'b0;
+    write_config(force_cfg);
+    commit();
+    set_scene(SCENE_NATURAL, seed, -3, 1, VECTORS_NATURAL, seed, force_cfg.phase, 8);
+    new_frame(cycle + 4);
+    run_lines(frame_edge + 1400, 1, 1400);
+    took = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      next_cfg = active_cfg;
+      next_cfg.force_blend = ~active_cfg.force_blend;
+      write_config(next_cfg);
+      clk_wait_until(last_line_edge + LINE_PERIOD_MIN);
+      transfer_offset = offset;
+      reg_write(12'h000, 32'd1);
+      wait (transfer_offset < 0);
+      wait_not_busy();
+      settle_commit(next_cfg, 1'b1, taken);
+      $display("frame start at commit offset %0d: %s", offset, taken ? string'("new configuration") : string'("next frame"));
+      if (taken) took++;
+      for (int f = 0; f < (taken ? 1 : 2); f++) begin
+        if (f == 1) new_frame(cycle + 4);
+        run_lines(frame_edge + 1400, 2, 1400);
+      end
+      check_status();
+    end
+    $display("the commit took effect at the frame start during its transfer at %0d of 12 offsets", took);
+    if (took == 0 || took == 12) fail("the offsets did not straddle the core's capture of the commit");
+    part_done();
+  end
+
+  // Core reset while the force is in effect. The next frame runs on the reset configuration until software
+  // commits again.
+  initial begin : force_core_reset
+    logic [31:0] value;
+    wait (force_part == 7);
+    force_cfg = random_config(120);
+    force_cfg.frame_lines = 12;
+    force_cfg.force_blend = 1'b1;
+    write_config(force_cfg);
+    commit();
+    for (int f = 0; f < 3; f++) begin
+      set_scene(SCENE_NATURAL, seed, -4, 2, VECTORS_NATURAL, seed, f == 1 ? 32 : force_cfg.phase, f == 1 ? 768 : 12);
+      mark = sensitive_pixels;
+      new_frame(cycle + 4);
+      run_lines(frame_edge + 1400, 3, 1500);
+      expect_sensitive(f == 1 ? "frame after the core reset" : "forced frame");
+      check_status();
+      if (f == 0) begin
+        strobe(1'b0, 1'b1, cycle + 10);
+        clk_wait_until(last_line_edge + 600);
+        core_reset_pulse(2);
+        clk_wait_until(cycle + 20);
+        reg_read(12'h00C, value);
+        check_status();
+      end
+      if (f == 1) commit();
+    end
+    part_done();
+  end
+
+  // presetn sampled first at each pclk edge from the one after the COMMIT write to the end of its transfer. The
+  // transfer carries FORCE_BLEND 1 against an active configuration that differs in every other field but
+  // FRAME_LINES and PATTERN.ENABLE, so the core must take all of it or none.
+  initial begin : force_presetn
+    config_t old_cfg;
+    config_t new_cfg;
+    logic [31:0] value;
+    bit taken;
+    int took;
+    wait (force_part == 8);
+    old_cfg = random_config(130);
+    old_cfg.frame_lines = 12;
+    new_cfg = random_config(140);
+    new_cfg.frame_lines = 12;
+    new_cfg.force_blend = 1'b1;
+    if (new_cfg.phase == old_cfg.phase) new_cfg.phase = old_cfg.phase ^ 7'h01;
+    set_scene(SCENE_NATURAL, seed, -6, 0, VECTORS_NATURAL, seed, old_cfg.phase, 12);
+    took = 0;
+    for (int first_low = 1; first_low <= 10; first_low++) begin
+      if (active_cfg != old_cfg) begin
+        write_config(old_cfg);
+        commit();
+        new_frame(cycle + 4);
+        run_lines(frame_edge + 1400, 1, 1400);
+      end
+      write_config(new_cfg);
+      apb_setup(1'b1, 12'h000, 32'd1);
+      for (int e = 0; e <= first_low + 1; e++) begin
+        @(posedge pclk);
+        #1;
+        if (e == 0) penable = 1'b1;
+        if (e == 1) begin
+          psel = 1'b0;
+          penable = 1'b0;
+        end
+        if (e == first_low - 1) begin
+          presetn = 1'b0;
+          shadow_cfg = CONFIG_RESET;
+          commit_busy = 1'b0;
+        end
+      end
+      presetn = 1'b1;
+      apb_last_cycle = pcycle;
+      apb_wait_allowed = 2;
+      reg_read(12'h00C, value);
+      wait_not_busy();
+      clk_wait_until(last_line_edge + LINE_PERIOD_MIN);
+      new_frame(cycle + 4);
+      settle_commit(new_cfg, 1'b0, taken);
+      $display("presetn first sampled %0d pclk edges after the COMMIT write: %s configuration", first_low,
+               taken ? "new" : "old");
+      if (taken) took++;
+      mark = sensitive_pixels;
+      run_lines(frame_edge + 1400, 1, 1400);
+      expect_sensitive("frame after the cut transfer");
+    end
+    $display("the commit took effect at %0d of 10 edges", took);
+    if (took == 0 || took == 10) fail("the presetn edges did not straddle the core's view of the request");
+    check_status();
+    part_done();
+  end
+
   task automatic run_test(string name);
     void'($value$plusargs("seed=%d", seed));
     case (name)
@@ -1630,6 +1973,14 @@
       "lead": test_lead();
       "framing": test_framing();
       "apb": test_apb();
+      "force_blend": begin
+        run_parts(1, 6);
+        print_figures(1'b0);
+      end
+      "force_reset": begin
+        run_parts(7, 8);
+        print_figures(1'b0);
+      end
       default: fail({"unknown test ", name});
     endcase
   endtask
--- a/tb/mci_tb_pkg.sv
+++ b/tb/mci_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam int VECTORS_PAN = 5;
 
   typedef struct packed {
+    logic        force_blend;
     logic [7:0]  fill_c;
     logic [7:0]  fill_y;
     logic [11:0] pattern_activity;
@@ -40,6 +41,7 @@
   } config_t;
 
   localparam config_t CONFIG_RESET = '{
+    force_blend: 1'b0,
     fill_c: 8'h80,
     fill_y: 8'h10,
     pattern_activity: 12'd256,
