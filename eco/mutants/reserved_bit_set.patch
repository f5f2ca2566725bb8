--- a/rtl/rmm_readout.sv
+++ b/rtl/rmm_readout.sv
@@ -555,7 +555,7 @@
       level_scale      <= re_scale;
       level_negative_i <= !re_reference && aligned[7];
       level_negative_q <= !re_reference && aligned[6];
-      level_tag        <= {4'd0, re_reference ? 2'd0 : re_label[9:8], !re_reference && re_label[11], !re_reference && re_label[12], re_symbol_start, re_reference, re_carrier};
+      level_tag        <= {3'd0, re_reference, re_reference ? 2'd0 : re_label[9:8], !re_reference && re_label[11], !re_reference && re_label[12], re_symbol_start, re_reference, re_carrier};
       level_last       <= !re_reference && re_label[10];
     end
   end
