--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -199,7 +199,11 @@
   task automatic load_case(input string name);
     string prefix;
     bit used [CARRIERS];
+`ifdef CASE_FOLDER
+    prefix = {`CASE_FOLDER, name, "_"};
+`else
     prefix = {"tests/cases/", name, "_"};
+`endif
     for (int i = 0; i < 132; i++)
       case_sizes[i] = 32'hFFFF_FFFF;
     $readmemh({prefix, "sizes.hex"}, case_sizes);
@@ -249,6 +253,7 @@
     $display("case %s: %0d beats, %0d commands, %0d REs (%0d data)", name, beat_count, command_count, expect_total, expect_data);
     $display("case %s: blocks with a partly filled last grid word before another block of their carrier: %0d", name,
              partial_boundaries);
+    mark_tag_kinds();
   endtask
 
   // A block whose label count is not a multiple of 8 leaves its last grid word partly filled.
@@ -298,6 +303,84 @@
     end
   endfunction
 
+  // TAG KINDS
+  // Tag bits [11:10] of a data RE carry the modulation code of its block, and those of a reference RE
+  // are 0. The code is worked out from the beats and the CONFIGURE commands, never from the expected
+  // words, so the tag check does not rest on the model's tag.
+  localparam int TAG_KINDS = 6;
+  localparam int TAG_REFERENCE = 4;
+  localparam int TAG_REFERENCE_QAM = 5;  // reference RE among 16QAM to 256QAM data, where masking shows
+  logic [2:0] tag_kind [EXPECT_MAX];     // [2] reference, [1:0] code of the block the RE belongs to
+  int tag_case_count [TAG_KINDS];
+  string tag_kind_name [TAG_KINDS] = '{"QPSK", "16QAM", "64QAM", "256QAM", "reference", "reference_QAM"};
+
+  // A command changes the modulation of the carrier's blocks from its beat index B on, because none
+  // of their beats is sent before the command completes.
+  function automatic logic [1:0] configured_modulation(input int carrier, input int beat);
+    logic [1:0] modulation;
+    modulation = 2'd0;
+    for (int i = 0; i < command_count; i++)
+      if (int'(case_commands[i][133:128]) == carrier && case_commands[i][223:192] <= 32'(beat))
+        modulation = case_commands[i][65:64];
+    return modulation;
+  endfunction
+
+  // Each carrier's REs are walked beside its blocks in beat order. A block holds E / Qm data REs, and
+  // a reference RE belongs to the block of the data RE behind it. A carrier's first block in the case
+  // starts a codeword whatever its first flag, since no state is saved for it. Every block must end
+  // where the expected stream has tlast, which also catches a modulation worked out wrongly.
+  function automatic void mark_tag_kinds();
+    int beat;
+    int left;
+    int blocks;
+    logic [47:0] user;
+    logic [1:0] modulation;
+    for (int k = 0; k < TAG_KINDS; k++)
+      tag_case_count[k] = 0;
+    for (int c = 0; c < CARRIERS; c++) begin
+      beat = 0;
+      left = 0;
+      blocks = 0;
+      modulation = 2'd0;
+      for (int i = int'(case_sizes[68 + c]); i < int'(case_sizes[68 + c] + case_sizes[4 + c]); i++) begin
+        if (left == 0) begin
+          while (beat < beat_count && (int'(case_beats[beat][54:49]) != c || (beat > 0 && !case_beats[beat - 1][48])))
+            beat++;
+          if (beat >= beat_count) begin
+            report_error($sformatf("case %s: carrier %0d has more data REs than its blocks hold", case_name, c));
+            break;
+          end
+          user = case_beats[beat][96:49];
+          if (user[44] || blocks == 0)
+            modulation = configured_modulation(c, beat);
+          left = int'(user[41:25]) / (2 * int'(modulation) + 2);
+          blocks++;
+          beat++;
+        end
+        tag_kind[i] = {case_expect[i][38], modulation};
+        if (case_expect[i][38]) begin
+          tag_case_count[TAG_REFERENCE]++;
+          if (modulation != 2'd0)
+            tag_case_count[TAG_REFERENCE_QAM]++;
+        end else begin
+          tag_case_count[modulation]++;
+          left--;
+          if ((left == 0) != case_expect[i][48]) begin
+            report_error($sformatf("case %s: carrier %0d RE %0d has tlast %0d, but its %s block %0d has %0d data REs left",
+                                   case_name, c, i - int'(case_sizes[68 + c]), case_expect[i][48], tag_kind_name[modulation],
+                                   blocks - 1, left));
+            left = 0;
+            break;
+          end
+        end
+      end
+      if (left != 0)
+        report_error($sformatf("case %s: carrier %0d ends %0d data REs into a block", case_name, c, left));
+    end
+    $display("case %s: data REs by modulation %0d, %0d, %0d, %0d, reference REs %0d", case_name, tag_case_count[0],
+             tag_case_count[1], tag_case_count[2], tag_case_count[3], tag_case_count[TAG_REFERENCE]);
+  endfunction
+
   // AHB MASTER
   // One process moves every transfer and another runs every command, and the tasks below only post
   // to them. The simulator inlines a task at every call, so this keeps the other processes small.
@@ -578,6 +661,11 @@
   logic compare_filler = 1'b0;
   logic compare_wrap = 1'b0;
   logic compare_partial = 1'b0;
+  logic tag_valid = 1'b0;
+  int tag_carrier = 0;
+  int unsigned tag_index = 0;
+  logic [5:0] tag_upper = '0;            // m_axis_tdata[47:42], tag bits [15:10]
+  logic [2:0] tag_expected = '0;
 
   function automatic int lowest(input logic [WINDOW-1:0] bits);
     for (int k = 0; k < WINDOW; k++)
@@ -606,6 +694,7 @@
     int missing;
 
     compare_valid <= 1'b0;
+    tag_valid <= 1'b0;
 
     if (restart_done != restart_request) begin
       if (frozen && late_beats > 0)
@@ -697,6 +786,13 @@
       compare_filler <= entry[49];
       compare_wrap <= entry[50];
       compare_partial <= next < expect_count[carrier] && partial_mark[expect_offset[carrier] + next];
+      if (next < expect_count[carrier]) begin
+        tag_valid <= 1'b1;
+        tag_carrier <= carrier;
+        tag_index <= next;
+        tag_upper <= m_axis_tdata[47:42];
+        tag_expected <= tag_kind[expect_offset[carrier] + next];
+      end
       if (matched != '0)
         candidates[carrier] = matched;
       if (next < expect_count[carrier])
@@ -830,6 +926,40 @@
     if (compare_valid && compare_partial)
       partial_hits++;
 
+  // tag bits [11:10] and [15:12]
+  // Every RE is checked on these bits alone, whether or not its whole word matched. The covers by
+  // kind below stand for the boundary values of the check, as in Q&A: Vacuity & Correctness, "Why pair
+  // cover properties with assert properties?".
+  int tag_checks = 0;
+  int tag_hits [TAG_KINDS] = '{default: 0};
+
+  function automatic int kind_of(input logic [2:0] expected);
+    return expected[2] ? TAG_REFERENCE : int'(expected[1:0]);
+  endfunction
+
+  function automatic string tag_text(input int kind);
+    if (kind < TAG_REFERENCE)
+      return {"a ", tag_kind_name[kind], " data RE"};
+    return kind == TAG_REFERENCE ? "a reference RE" : "a reference RE among 16QAM to 256QAM data";
+  endfunction
+
+  tag_modulation_check: assert property (@(posedge clk_mod)
+      tag_valid |-> tag_upper[1:0] == (tag_expected[2] ? 2'd0 : tag_expected[1:0]))
+    else report_error($sformatf("carrier %0d RE %0d: tag bits [11:10] are %0d, expected %0d for %s", $sampled(tag_carrier),
+                                $sampled(tag_index), $sampled(tag_upper[1:0]), $sampled(tag_expected[2]) ? 2'd0
+                                : $sampled(tag_expected[1:0]), tag_text(kind_of($sampled(tag_expected)))));
+  tag_reserved_check: assert property (@(posedge clk_mod) tag_valid |-> tag_upper[5:2] == 4'd0)
+    else report_error($sformatf("carrier %0d RE %0d: tag bits [15:12] are %04b, expected 0000 for %s", $sampled(tag_carrier),
+                                $sampled(tag_index), $sampled(tag_upper[5:2]), tag_text(kind_of($sampled(tag_expected)))));
+  tag_cover: cover property (@(posedge clk_mod) tag_valid);
+  always @(posedge clk_mod)
+    if (tag_valid) begin
+      tag_checks++;
+      tag_hits[kind_of(tag_expected)]++;
+      if (tag_expected[2] && tag_expected[1:0] != 2'd0)
+        tag_hits[TAG_REFERENCE_QAM]++;
+    end
+
   // AHB ERROR takes two cycles
   error_start_check: assert property (@(posedge hclk) disable iff (!hresetn)
       ahb_resp && !ahb_readyout |=> ahb_resp && ahb_readyout)
@@ -854,6 +984,17 @@
       report_error($sformatf("antecedent %s never fired, so its assertion checked nothing", name));
   endfunction
 
+  // A kind of RE that the case holds must have been checked, and so must some data RE in every run.
+  function automatic void count_tag_kinds();
+    for (int k = 0; k < TAG_KINDS; k++) begin
+      $display("cover %-17s %0d, %0d in the case", {"tag_", tag_kind_name[k].tolower()}, tag_hits[k], tag_case_count[k]);
+      if (tag_hits[k] == 0 && tag_case_count[k] > 0)
+        report_error($sformatf("tag bits [11:10] never checked on %s, which the case holds", tag_text(k)));
+    end
+    if (tag_hits[0] + tag_hits[1] + tag_hits[2] + tag_hits[3] == 0)
+      report_error("tag bits [11:10] never checked on a data RE");
+  endfunction
+
   function automatic void end_run();
     ending = 1'b1;
     count_cover("west_hold", west_hold_hits);
@@ -866,6 +1007,8 @@
     count_cover("partial", partial_hits);
     count_cover("error_start", error_start_hits);
     count_cover("error_end", error_end_hits);
+    count_cover("tag", tag_checks);
+    count_tag_kinds();
     $display("run %s: %0d beats in, %0d REs out, %0d core cycles, %0.1f ns", test_name, beats_accepted, outputs_total,
              core_cycles, $realtime);
     $display("FIGURE cycles %0d", core_cycles);
