diff --git a/rtl/hdr_level_memory.sv b/rtl/hdr_level_memory.sv
index c27dca6..d718986 100644
--- a/rtl/hdr_level_memory.sv
+++ b/rtl/hdr_level_memory.sv
@@ -205,8 +205,8 @@ module hdr_level_memory (
   end
 
   always_ff @(posedge ghost_clk[8]) begin
-    ghost_r9[0] <= (window_sum_r8[0] > ghost_threshold);
-    ghost_r9[1] <= (window_sum_r8[1] > ghost_threshold);
+    ghost_r9[0] <= (window_sum_r8[0] >= ghost_threshold);
+    ghost_r9[1] <= (window_sum_r8[1] >= ghost_threshold);
   end
 
   always_ff @(posedge ghost_clk[9]) begin
diff --git a/rtl/hdr_regbank.sv b/rtl/hdr_regbank.sv
index 847e15c..97cfe20 100644
--- a/rtl/hdr_regbank.sv
+++ b/rtl/hdr_regbank.sv
@@ -302,7 +302,7 @@ module hdr_regbank #(
   end
 
   always_ff @(posedge group_clk[4]) begin
-    ghost_threshold <= srst_n ? axil_wdata[4:0] : 5'd8;
+    ghost_threshold <= srst_n ? axil_wdata[4:0] : 5'd9;
   end
 
   for (genvar ch = 0; ch < 4; ch++) begin : g_black_level
