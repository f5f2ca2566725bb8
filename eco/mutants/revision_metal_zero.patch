The metal revision bit 0 is left at 0, so ID reads 0x524D4D20.
Expect: id

--- a/rtl/rmm_revision.sv
+++ b/rtl/rmm_revision.sv
@@ -4,7 +4,7 @@
 );
 
   localparam logic [3:0] BASE_LAYERS = 4'd2;
-  localparam logic [3:0] METAL       = 4'd1;
+  localparam logic [3:0] METAL       = 4'd0;
 
   assign revision = {BASE_LAYERS, METAL};
 
