The metal revision reads 2, so ID reads 0x524D4D22.
Expect: id

--- a/rtl/rmm_revision.sv
+++ b/rtl/rmm_revision.sv
@@ -4,7 +4,7 @@
 );
 
   localparam logic [3:0] BASE_LAYERS = 4'd2;
-  localparam logic [3:0] METAL       = 4'd1;
+  localparam logic [3:0] METAL       = 4'd2;
 
   assign revision = {BASE_LAYERS, METAL};
 
