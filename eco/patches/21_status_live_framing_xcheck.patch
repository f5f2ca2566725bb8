--- a/tests/rmm_xcheck_tb.sv
+++ b/tests/rmm_xcheck_tb.sv
@@ -96,9 +96,11 @@
   int res_seen = 0;
   string phase = "power-up reset";
 
-  localparam int SIGNALS = 6;
+  localparam int SIGNALS = 7;
+  localparam int STATUS_SIGNAL = 6;
   string signal_names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
-                                    "ahb_readyout", "ahb_resp"};
+                                    "ahb_readyout", "ahb_resp", "STATUS"};
+  int status_reads = 0;
   int unknown_by_signal [SIGNALS];
 
   initial
@@ -170,9 +172,19 @@
     error = ahb_resp;
   endtask
 
+  // STATUS[4] comes from a synchronizer without reset, whose flops are unknown at power-up. While
+  // rst_core_n is low, the core's running state as hclk sees it (also a synchronizer without reset)
+  // takes the low pin within two hclk edges, and its gate then holds STATUS[4] at 0. The core reset
+  // clears the framing flag at its first clk_core edge, so both stages of the flag's synchronizer hold
+  // 0 two hclk edges later, long before the gate opens two hclk edges after release, since the 16 ns
+  // reset spans four hclk edges. hresetn and rst_mod_n leave both synchronizers as they are. Every
+  // STATUS read comes after the power-up reset and is checked.
   task automatic read_status(output logic [31:0] status);
     bit error;
     ahb_access(1'b0, 12'h004, 32'h0, status, error);
+    status_reads++;
+    if (^status === 1'bx)
+      report_unknown(STATUS_SIGNAL);
   endtask
 
   task automatic wait_core_running();
@@ -289,11 +301,14 @@
     read_status(status);
     if (core)
       wait_core_running();
+    read_status(status);
+    $display("STATUS after %s reads %08h", name, status);
     $display("RESET %s after %0d REs", name, res_before);
   endtask
 
   string case_name;
   int mark;
+  logic [31:0] status_after;
 
   initial begin
     if (!$value$plusargs("case=%s", case_name))
@@ -318,6 +333,8 @@
     #5.1 rst_core_n = 1'b1;
     phase = "traffic";
     wait_core_running();
+    read_status(status_after);
+    $display("STATUS after power-up reads %08h", status_after);
     start_traffic();
     wait_res(200);
     $display("PHASE power-up %0d REs", res_seen);
@@ -344,6 +361,7 @@
     for (int signal = 0; signal < SIGNALS; signal++)
       if (unknown_by_signal[signal] > 0)
         $display("UNKNOWNS %s %0d samples", signal_names[signal], unknown_by_signal[signal]);
+    $display("STATUS reads %0d", status_reads);
     $display("FIGURES checks clk_core %0d clk_mod %0d hclk %0d, REs %0d, unknown %0d", core_checks,
              mod_checks, host_checks, res_seen, unknown_count);
     $display("END");
