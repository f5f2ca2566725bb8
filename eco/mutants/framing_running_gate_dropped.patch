STATUS[4] is the synchronizer's output without the gate with the core's running state.
Expect: live

--- a/rtl/rmm_ahb_regs.sv
+++ b/rtl/rmm_ahb_regs.sv
@@ -197,7 +197,7 @@
     .q     (framing_flag_hclk)
   );
 
-  assign framing_live = framing_flag_hclk & ~core_reset_hclk;
+  assign framing_live = framing_flag_hclk;
 
   // READ DATA
   always_comb begin
