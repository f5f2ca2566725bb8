STATUS[4] is taken from framing_error_q, the register of STATUS[3].
Expect: live

--- a/rtl/rmm_ahb_regs.sv
+++ b/rtl/rmm_ahb_regs.sv
@@ -197,7 +197,7 @@
     .q     (framing_flag_hclk)
   );
 
-  assign framing_live = framing_flag_hclk & ~core_reset_hclk;
+  assign framing_live = framing_error_q & ~core_reset_hclk;
 
   // READ DATA
   always_comb begin
