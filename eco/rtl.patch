diff --git a/rtl/mci_apb_regs.sv b/rtl/mci_apb_regs.sv
index 2baace5..55a8ac8 100644
--- a/rtl/mci_apb_regs.sv
+++ b/rtl/mci_apb_regs.sv
@@ -115,6 +115,7 @@ module mci_apb_regs
       if (confidence_selected) begin
         shadow.error_shift <= pwdata[2:0];
         shadow.spread_shift <= pwdata[6:4];
+        shadow.force_blend <= pwdata[8];
       end
       if (pattern_selected) begin
         shadow.pattern_enable <= pwdata[0];
@@ -166,6 +167,7 @@ module mci_apb_regs
       CONFIDENCE_ADDRESS: begin
         read_value[2:0] = shadow.error_shift;
         read_value[6:4] = shadow.spread_shift;
+        read_value[8] = shadow.force_blend;
       end
       PATTERN_ADDRESS: begin
         read_value[0] = shadow.pattern_enable;
diff --git a/rtl/mci_confidence.sv b/rtl/mci_confidence.sv
index 14f03de..71b9583 100644
--- a/rtl/mci_confidence.sv
+++ b/rtl/mci_confidence.sv
@@ -48,7 +48,7 @@ module mci_confidence
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       confidence <= '0;
-    end else if (pattern_fire || unavailable_hold || penalty >= 6'd16) begin
+    end else if (pattern_fire || cfg.force_blend || unavailable_hold || penalty >= 6'd16) begin
       confidence <= '0;
     end else begin
       confidence <= 5'(6'd16 - penalty);
diff --git a/rtl/mci_pkg.sv b/rtl/mci_pkg.sv
index c23f59f..2f926e5 100644
--- a/rtl/mci_pkg.sv
+++ b/rtl/mci_pkg.sv
@@ -11,7 +11,9 @@ package mci_pkg;
   localparam int PERIOD_COUNT = 12;           // candidate periods of the pattern detector
 
   // Configuration, as committed over APB
+  // force_blend stands at the top of the word, so that no earlier field changes its bit positions.
   typedef struct packed {
+    logic        force_blend;
     logic [7:0]  fill_c;
     logic [7:0]  fill_y;
     logic [11:0] pattern_activity;
@@ -24,6 +26,7 @@ package mci_pkg;
   } mci_config_t;
 
   localparam mci_config_t CONFIG_RESET = '{
+    force_blend: 1'b0,
     fill_c: 8'h80,
     fill_y: 8'h10,
     pattern_activity: 12'd256,
