STATUS[4] takes the framing flag through one hclk flop instead of two.
Expect: live

--- a/rtl/rmm_ahb_regs.sv
+++ b/rtl/rmm_ahb_regs.sv
@@ -188,14 +188,8 @@
   logic framing_flag_hclk;
   logic framing_live;
 
-  rmm_sync #(
-    .WIDTH (1)
-  ) u_framing_sync (
-    .clk   (hclk),
-    .rst_n (1'b1),
-    .d     (framing_flag),
-    .q     (framing_flag_hclk)
-  );
+  always_ff @(posedge hclk)
+    framing_flag_hclk <= framing_flag;
 
   assign framing_live = framing_flag_hclk & ~core_reset_hclk;
 
