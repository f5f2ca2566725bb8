--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -203,7 +203,8 @@
 
     # Carrier 0 is updated in the middle of its second block and keeps its codeword to the end
     case.configure(0, config(0x55AA55, QAM16, 2000, 0, 300, symbol=600, spacing=6, rs_offset=1), "busy")
-    case.block(0, 1024, 14, 2400, 1, first=False, last=True)
+    # E of 2408 puts a comb position between the last 256QAM RE and the first 16QAM RE
+    case.block(0, 1024, 14, 2408, 1, first=False, last=True)
 
     # Carrier 1 is updated once drained, which also restarts its RE position
     case.configure(1, config(0x0F0F0F0, QPSK, 3000, 300, 300, symbol=700, spacing=3, rs_offset=2), "idle")
--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -307,12 +307,14 @@
   // Tag bits [11:10] of a data RE carry the modulation code of its block, and those of a reference RE
   // are 0. The code is worked out from the beats and the CONFIGURE commands, never from the expected
   // words, so the tag check does not rest on the model's tag.
-  localparam int TAG_KINDS = 6;
+  localparam int TAG_KINDS = 7;
   localparam int TAG_REFERENCE = 4;
   localparam int TAG_REFERENCE_QAM = 5;  // reference RE among 16QAM to 256QAM data, where masking shows
+  localparam int TAG_REFERENCE_CHANGE = 6;  // reference RE between data REs of two modulations
   logic [2:0] tag_kind [EXPECT_MAX];     // [2] reference, [1:0] code of the block the RE belongs to
+  bit tag_change [EXPECT_MAX];           // reference RE whose carrier changes modulation across it
   int tag_case_count [TAG_KINDS];
-  string tag_kind_name [TAG_KINDS] = '{"QPSK", "16QAM", "64QAM", "256QAM", "reference", "reference_QAM"};
+  string tag_kind_name [TAG_KINDS] = '{"QPSK", "16QAM", "64QAM", "256QAM", "reference", "reference_QAM", "reference_change"};
 
   // A command changes the modulation of the carrier's blocks from its beat index B on, because none
   // of their beats is sent before the command completes.
@@ -333,6 +335,7 @@
     int beat;
     int left;
     int blocks;
+    int previous;
     logic [47:0] user;
     logic [1:0] modulation;
     for (int k = 0; k < TAG_KINDS; k++)
@@ -341,6 +344,7 @@
       beat = 0;
       left = 0;
       blocks = 0;
+      previous = -1;
       modulation = 2'd0;
       for (int i = int'(case_sizes[68 + c]); i < int'(case_sizes[68 + c] + case_sizes[4 + c]); i++) begin
         if (left == 0) begin
@@ -358,12 +362,16 @@
           beat++;
         end
         tag_kind[i] = {case_expect[i][38], modulation};
+        tag_change[i] = case_expect[i][38] && previous >= 0 && previous != int'(modulation);
         if (case_expect[i][38]) begin
           tag_case_count[TAG_REFERENCE]++;
           if (modulation != 2'd0)
             tag_case_count[TAG_REFERENCE_QAM]++;
+          if (tag_change[i])
+            tag_case_count[TAG_REFERENCE_CHANGE]++;
         end else begin
           tag_case_count[modulation]++;
+          previous = int'(modulation);
           left--;
           if ((left == 0) != case_expect[i][48]) begin
             report_error($sformatf("case %s: carrier %0d RE %0d has tlast %0d, but its %s block %0d has %0d data REs left",
@@ -666,6 +674,7 @@
   int unsigned tag_index = 0;
   logic [5:0] tag_upper = '0;            // m_axis_tdata[47:42], tag bits [15:10]
   logic [2:0] tag_expected = '0;
+  logic tag_at_change = 1'b0;
 
   function automatic int lowest(input logic [WINDOW-1:0] bits);
     for (int k = 0; k < WINDOW; k++)
@@ -792,6 +801,7 @@
         tag_index <= next;
         tag_upper <= m_axis_tdata[47:42];
         tag_expected <= tag_kind[expect_offset[carrier] + next];
+        tag_at_change <= tag_change[expect_offset[carrier] + next];
       end
       if (matched != '0)
         candidates[carrier] = matched;
@@ -940,6 +950,8 @@
   function automatic string tag_text(input int kind);
     if (kind < TAG_REFERENCE)
       return {"a ", tag_kind_name[kind], " data RE"};
+    if (kind == TAG_REFERENCE_CHANGE)
+      return "a reference RE between data REs of two modulations";
     return kind == TAG_REFERENCE ? "a reference RE" : "a reference RE among 16QAM to 256QAM data";
   endfunction
 
@@ -958,6 +970,8 @@
       tag_hits[kind_of(tag_expected)]++;
       if (tag_expected[2] && tag_expected[1:0] != 2'd0)
         tag_hits[TAG_REFERENCE_QAM]++;
+      if (tag_at_change)
+        tag_hits[TAG_REFERENCE_CHANGE]++;
     end
 
   // AHB ERROR takes two cycles
