--- a/rtl/rmm.sv
+++ b/rtl/rmm.sv
@@ -227,6 +227,7 @@
   logic        loading_valid;
   logic [5:0]  loading_carrier;
   logic        framing_error;
+  logic        framing_flag;
 
   rmm_ingest u_ingest (
     .clk               (clk_core),
@@ -503,7 +504,8 @@
     .loading_carrier      (loading_carrier),
     .perf_cycles          (perf_cycles),
     .perf_data_res        (perf_data_res),
-    .framing_error        (framing_error)
+    .framing_error        (framing_error),
+    .framing_flag         (framing_flag)
   );
 
   // GRID WRITER
@@ -609,6 +611,7 @@
     .ahb_rdata       (ahb_rdata),
     .ahb_resp        (ahb_resp),
     .core_reset_hclk (~core_run_hclk),
+    .framing_flag    (framing_flag),
     .cmd_req         (cmd_req),
     .cmd_opcode      (cmd_opcode),
     .cmd_carrier     (cmd_carrier),
--- a/rtl/rmm_ahb_regs.sv
+++ b/rtl/rmm_ahb_regs.sv
@@ -19,6 +19,7 @@
 
   // COMMAND HANDSHAKE
   input  logic         core_reset_hclk,  // core reset as seen on hclk
+  input  logic         framing_flag,     // the core's sticky framing flag, on clk_core
   output logic         cmd_req,
   output logic [3:0]   cmd_opcode,
   output logic [5:0]   cmd_carrier,
@@ -179,11 +180,30 @@
     end
   end
 
+  // LIVE FRAMING FLAG
+  // STATUS[4] shows the core's sticky framing flag as it stands, through a two-flop synchronizer
+  // without a reset of its own, like the core-running synchronizer. The core reset clears the flag
+  // only at the next clk_core edge, so the synchronizer's output is shown only while the core runs
+  // as hclk sees it.
+  logic framing_flag_hclk;
+  logic framing_live;
+
+  rmm_sync #(
+    .WIDTH (1)
+  ) u_framing_sync (
+    .clk   (hclk),
+    .rst_n (1'b1),
+    .d     (framing_flag),
+    .q     (framing_flag_hclk)
+  );
+
+  assign framing_live = framing_flag_hclk & ~core_reset_hclk;
+
   // READ DATA
   always_comb begin
     case (index_q)
       INDEX_ID:      ahb_rdata = {24'h524D4D, revision};
-      INDEX_STATUS:  ahb_rdata = {28'd0, framing_error_q, refused_q, busy, core_reset_hclk};
+      INDEX_STATUS:  ahb_rdata = {27'd0, framing_live, framing_error_q, refused_q, busy, core_reset_hclk};
       INDEX_SCRATCH: ahb_rdata = scratch_q;
       INDEX_COMMAND: ahb_rdata = {18'd0, command_q[9:4], 4'd0, command_q[3:0]};
       INDEX_DATA0:   ahb_rdata = data_q[0];
--- a/rtl/rmm_carrier_table.sv
+++ b/rtl/rmm_carrier_table.sv
@@ -41,7 +41,8 @@
   // COUNTERS AND ERRORS
   input  logic [31:0]  perf_cycles,
   input  logic [31:0]  perf_data_res,
-  input  logic         framing_error
+  input  logic         framing_error,
+  output logic         framing_flag       // the sticky framing flag as it stands
 );
 
   localparam logic [3:0] OPCODE_CONFIGURE = 4'd1;
@@ -220,6 +221,8 @@
     end
   end
 
+  assign framing_flag = framing_seen;
+
   // RESULTS
   // RESULT3 bit 31 carries the framing flag and bit 30 the refusal for every opcode.
   logic [127:0] result_next;
--- a/rtl/rmm_revision.sv
+++ b/rtl/rmm_revision.sv
@@ -4,7 +4,7 @@
 );
 
   localparam logic [3:0] BASE_LAYERS = 4'd2;
-  localparam logic [3:0] METAL       = 4'd0;
+  localparam logic [3:0] METAL       = 4'd1;
 
   assign revision = {BASE_LAYERS, METAL};
 
