--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -17,7 +17,7 @@
   localparam real RESET_NS = 16.0;
   localparam real STALL_LIMIT_NS = 40000.0;
   localparam real RUN_LIMIT_NS = 3000000.0;
-  localparam logic [31:0] ID_VALUE = 32'h524D4D20;
+  localparam logic [31:0] ID_VALUE = 32'h524D4D21;
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID = 12'h000;
@@ -566,6 +566,290 @@
     end
   endtask
 
+  // LIVE FRAMING FLAG
+  // STATUS[4] shows the core's sticky framing flag through a two-flop synchronizer on hclk, and reads 0
+  // in every read in which STATUS[0] reads 1. The bench keeps its own copy of the flag from the framing
+  // errors that it sends, the CLEARs that it writes and the core resets that it applies. A change can
+  // show no earlier than the second hclk edge after its cause and must show three hclk cycles after it
+  // is certain. A read sampled between the two is not judged, only counted. Judged reads are counted by
+  // kind, and a run fails where a kind that it should judge never was, as for the assertions below.
+  localparam real NEVER_NS = 1.0e30;
+  localparam real EDGE_NS = 0.0005;      // edges lie on whole picoseconds
+  localparam int CAUSE_RESET = 0;
+  localparam int CAUSE_ERROR = 1;
+  localparam int CAUSE_CLEAR = 2;
+  localparam int LIVE_KINDS = 10;
+  localparam int LIVE_IN_RESET = 0;      // STATUS[0] reads 1
+  localparam int LIVE_RACE = 1;          // and a bare synchronizer would still show the flag
+  localparam int LIVE_ENTRY = 2;         // first hclk edge after rst_core_n fell, flag cleared already
+  localparam int LIVE_AFTER_RESET = 3;
+  localparam int LIVE_KEPT = 4;          // flag set through a reset of another domain
+  localparam int LIVE_ERROR_BEFORE = 5;
+  localparam int LIVE_ERROR = 6;
+  localparam int LIVE_CLEAR_BEFORE = 7;
+  localparam int LIVE_CLEAR = 8;
+  localparam int LIVE_COMPLETION = 9;    // read in the cycle in which a command completes
+  string live_kind_name [LIVE_KINDS] = '{"in_reset", "reset_race", "reset_entry", "after_reset", "kept",
+                                         "error_before", "error", "clear_before", "clear", "completion"};
+  string live_kind_text [LIVE_KINDS] = '{
+    "while STATUS[0] reads 1",
+    "while STATUS[0] reads 1 and a bare synchronizer would still show the flag",
+    "at the first hclk edge after rst_core_n fell",
+    "after a reset",
+    "after a reset of another domain with the flag set",
+    "before a framing error can have reached it",
+    "after a framing error",
+    "before a CLEAR can have reached it",
+    "after a CLEAR",
+    "in the cycle in which a command completes"};
+  int live_hits [LIVE_KINDS] = '{default: 0};
+  int live_unjudged = 0;
+  int live_completions = 0;
+  int live_completions_unjudged = 0;
+
+  // the bench's copy of the flag, which the power-up reset clears
+  bit live_known = 1'b1;
+  bit live_value = 1'b0;                 // the flag once its last change is certain
+  bit live_previous = 1'b0;              // the flag before its last change
+  bit live_previous_known = 1'b0;
+  int live_cause = CAUSE_RESET;
+  real live_old_until = -1.0;            // reads sampled up to here still show live_previous
+  real live_new_from = 16.0;             // reads sampled from here on show live_value
+  int live_error_beats = -1;             // beats still to be taken before a sent framing error is certain
+  bit live_clear_pending = 1'b0;
+  real live_clear_time = 0.0;
+  real live_reset_time = -1.0;
+  real live_reset_first_core = -1.0;     // first clk_core edge after rst_core_n fell
+  real last_core_rise = 0.0;
+
+  // last STATUS read
+  real live_last_time = -100.0;
+  logic [31:0] live_last_value = '0;
+  bit live_last_judged = 1'b0;
+  bit live_last_expected = 1'b0;
+
+  function automatic void live_change(input int cause, input bit value, input real cause_time);
+    live_previous_known = live_known && $realtime >= live_new_from;
+    live_previous = live_value;
+    live_value = value;
+    live_known = 1'b1;
+    live_cause = cause;
+    live_old_until = cause_time + HCLK_PERIOD_NS + EDGE_NS;
+    live_new_from = NEVER_NS;
+  endfunction
+
+  function automatic void live_settle(input real settle_time);
+    live_new_from = settle_time + 3.0 * HCLK_PERIOD_NS;
+  endfunction
+
+  function automatic void live_forget();
+    live_known = 1'b0;
+    live_clear_pending = 1'b0;
+    live_error_beats = -1;
+  endfunction
+
+  // The core reset clears the flag at the next clk_core edge.
+  function automatic void live_core_reset();
+    live_change(CAUSE_RESET, 1'b0, $realtime);
+    live_settle($realtime + core_period);
+    live_error_beats = -1;
+    live_clear_pending = 1'b0;
+    live_reset_time = $realtime;
+    live_reset_first_core = -1.0;
+  endfunction
+
+  // The ingest's skid buffer holds two beats, so a beat has left it before the second beat after it is
+  // taken, and its framing error reaches the flag one clk_core cycle after it leaves, no later than that
+  // handshake. A framing error and a CLEAR in flight together may meet in either order.
+  function automatic void live_beat_taken(input bit bad);
+    if (bad) begin
+      if (live_clear_pending) begin
+        live_forget();
+      end else if (!live_known || !live_value) begin
+        live_change(CAUSE_ERROR, 1'b1, $realtime);
+        live_error_beats = 2;
+      end else if (live_error_beats > 0) begin
+        live_error_beats = 2;
+      end
+    end else if (live_error_beats > 0) begin
+      live_error_beats--;
+      if (live_error_beats == 0) begin
+        live_settle($realtime);
+        live_error_beats = -1;
+      end
+    end
+  endfunction
+
+  // The CLEAR's request rises at the end of its COMMAND write, and the CLEAR has run once a later
+  // STATUS read shows the command no longer busy.
+  function automatic void live_clear();
+    if (live_error_beats > 0) begin
+      live_forget();
+    end else begin
+      live_change(CAUSE_CLEAR, 1'b0, $realtime);
+      live_clear_pending = 1'b1;
+      live_clear_time = $realtime;
+    end
+  endfunction
+
+  function automatic void live_read(input real sampled, input logic [31:0] value);
+    bit judged;
+    bit expected;
+    int kind;
+    judged = 1'b0;
+    expected = 1'b0;
+    kind = -1;
+    if (live_clear_pending && !value[1] && sampled > live_clear_time + EDGE_NS) begin
+      live_settle(sampled);
+      live_clear_pending = 1'b0;
+    end
+
+    if (value[0]) begin
+      judged = 1'b1;
+      kind = LIVE_IN_RESET;
+      if (live_cause == CAUSE_RESET && live_previous_known && live_previous
+          && sampled > live_reset_time + HCLK_PERIOD_NS + EDGE_NS && sampled <= live_reset_time + 2.0 * HCLK_PERIOD_NS + EDGE_NS
+          && live_reset_first_core > sampled - HCLK_PERIOD_NS)
+        kind = LIVE_RACE;
+    end else if (live_known && sampled >= live_new_from) begin
+      judged = 1'b1;
+      expected = live_value;
+      if (live_previous_known && live_previous != live_value)
+        kind = live_cause == CAUSE_ERROR ? LIVE_ERROR : live_cause == CAUSE_CLEAR ? LIVE_CLEAR : -1;
+    end else if (live_known && live_previous_known && sampled <= live_old_until) begin
+      judged = 1'b1;
+      expected = live_previous;
+      if (live_previous != live_value)
+        case (live_cause)
+          CAUSE_ERROR: kind = LIVE_ERROR_BEFORE;
+          CAUSE_CLEAR: kind = LIVE_CLEAR_BEFORE;
+          default: kind = live_reset_first_core >= 0.0 && live_reset_first_core < sampled ? LIVE_ENTRY : -1;
+        endcase
+    end else if (live_known && live_previous_known && live_previous == live_value) begin
+      judged = 1'b1;
+      expected = live_value;
+    end
+
+    if (!judged)
+      live_unjudged++;
+    else if (value[4] !== expected)
+      report_error($sformatf("STATUS (%03h) reads %08h at the hclk edge of %0.3f ns: bit 4 is %0d, expected %0d %s", REG_STATUS,
+                             value, sampled, value[4], expected, kind >= 0 ? live_kind_text[kind]
+                             : live_cause == CAUSE_RESET ? "after a core reset"
+                             : live_cause == CAUSE_ERROR ? "after a framing error" : "after a CLEAR"));
+    if (judged && kind >= 0)
+      live_hits[kind]++;
+
+    // STATUS[3:2] are loaded at the end of the cycle in which a command completes.
+    if (sampled - live_last_time > HCLK_PERIOD_NS - 0.01 && sampled - live_last_time < HCLK_PERIOD_NS + 0.01
+        && value[3:2] != live_last_value[3:2] && !value[0] && !live_last_value[0]) begin
+      live_completions++;
+      if (live_last_judged)
+        live_hits[LIVE_COMPLETION]++;
+      else
+        live_completions_unjudged++;
+    end
+    live_last_time = sampled;
+    live_last_value = value;
+    live_last_judged = judged;
+    live_last_expected = expected;
+  endfunction
+
+  always @(negedge rst_core_n)
+    live_core_reset();
+
+  always @(negedge hresetn)
+    if (live_clear_pending)
+      live_forget();
+
+  always @(posedge clk_core) begin
+    last_core_rise = $realtime;
+    if (live_reset_time >= 0.0 && live_reset_first_core < 0.0)
+      live_reset_first_core = $realtime;
+  end
+
+  // AHB MONITOR
+  // Address phases are taken at rising hclk edges and read data in the middle of the data phase, where
+  // neither the bus nor the registers change.
+  bit monitor_ready = 1'b1;
+  bit monitor_read = 1'b0;
+  bit monitor_write = 1'b0;
+  bit monitor_write_ok = 1'b0;
+  real monitor_time = 0.0;
+
+  always @(posedge hclk) begin
+    if (monitor_write && monitor_write_ok && hresetn && ahb_wdata[3:0] == OP_CLEAR)
+      live_clear();
+    monitor_read = 1'b0;
+    monitor_write = 1'b0;
+    if (hresetn && ahb_sel && ahb_trans[1] && monitor_ready && ahb_size == 3'b010) begin
+      monitor_read = !ahb_write && ahb_addr[11:2] == REG_STATUS[11:2];
+      monitor_write = ahb_write && ahb_addr[11:2] == REG_COMMAND[11:2];
+      monitor_time = $realtime;
+    end
+  end
+
+  always @(negedge hclk) begin
+    if (monitor_read && hresetn && ahb_readyout && !ahb_resp)
+      live_read(monitor_time, ahb_rdata);
+    monitor_write_ok = ahb_readyout && !ahb_resp;
+    monitor_ready = ahb_readyout;
+  end
+
+  // STATUS[4] AFTER EVERY RESET
+  int resets_with_status = 0;
+  int status_read_after = 0;             // resets released before the last counted STATUS read
+
+  task automatic check_status_after_reset(input bit other_domain);
+    logic [31:0] value;
+    int released;
+    int reads;
+    released = resets_released;
+    reads = 0;
+    do begin
+      read_register(REG_STATUS, value);
+      reads++;
+    end while ((!live_last_judged || live_last_value[0]) && reads < 8);
+    if (!live_last_judged || live_last_value[0]) begin
+      report_error($sformatf("STATUS[4] not judged in %0d reads after the reset", reads));
+    end else if (released > status_read_after) begin
+      resets_with_status++;
+      status_read_after = released;
+      live_hits[LIVE_AFTER_RESET]++;
+      if (other_domain && live_last_expected)
+        live_hits[LIVE_KEPT]++;
+    end
+  endtask
+
+  // AHB BURST
+  // STATUS is read in every hclk cycle, after a COMMAND write if one is given. Only transfers that are
+  // never refused are sent this way.
+  task automatic status_burst(input int reads, input bit command, input logic [3:0] opcode);
+    int total;
+    total = reads + int'(command);
+    while (ahb_taken)
+      @(negedge hclk);
+    ahb_taken = 1'b1;
+    @(negedge hclk);
+    for (int i = 0; i < total; i++) begin
+      ahb_sel = 1'b1;
+      ahb_trans = 2'b10;
+      ahb_size = 3'b010;
+      ahb_write = command && i == 0;
+      ahb_addr = command && i == 0 ? REG_COMMAND : REG_STATUS;
+      @(posedge hclk);
+      @(negedge hclk);
+      ahb_wdata = command && i == 0 ? {18'h0, 6'd0, 4'h0, opcode} : 32'h0;
+      if (!ahb_readyout || ahb_resp)
+        report_error($sformatf("transfer %0d of a STATUS burst got ERROR", i));
+    end
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    ahb_write = 1'b0;
+    @(posedge hclk);
+    ahb_taken = 1'b0;
+  endtask
+
   // WEST STREAM
   int beat_index = 0;
   int beats_accepted = 0;
@@ -581,6 +865,8 @@
   int probe_carrier = 0;
   int probe_left = 0;                    // beats of a spare block for probe_carrier still to send
   bit probe_offered = 1'b0;
+  bit probe_framing = 1'b0;              // the probe's first beat carries tlast
+  bit framing_offered = 1'b0;            // the offered beat has its tlast inverted
 
   function automatic logic [99:0] next_beat(input int index);
     logic [99:0] beat;
@@ -620,6 +906,7 @@
         beat_index++;
       beats_accepted++;
       progress_time = $realtime;
+      live_beat_taken(framing_offered);
     end
     if (flush) begin
       flush_done = flush_request;
@@ -630,9 +917,11 @@
       if (driver_on && (probe_left > 0 || !beat_held(beat_index)) && $urandom_range(99) >= gap_percent) begin
         probe_offered = probe_left > 0;
         beat = probe_offered ? probe_beat(3 - probe_left) : next_beat(beat_index);
+        framing_offered = probe_offered ? probe_framing && probe_left == 3
+                          : !driver_spare && beat_index == framing_beat;
         s_axis_tvalid <= 1'b1;
         s_axis_tdata <= beat[47:0];
-        s_axis_tlast <= beat[48] ^ (!driver_spare && !probe_offered && beat_index == framing_beat);
+        s_axis_tlast <= beat[48] ^ framing_offered;
         s_axis_tuser <= beat[96:49];
       end else begin
         s_axis_tvalid <= 1'b0;
@@ -1038,6 +1327,31 @@
       report_error("tag bits [11:10] never checked on a data RE");
   endfunction
 
+  // Every run judges STATUS[4] in reset and after each reset. The runs with a framing error judge it
+  // after the error, and those that also clear the flag or reset another domain judge that too.
+  function automatic bit live_required(input int kind);
+    case (kind)
+      LIVE_IN_RESET, LIVE_AFTER_RESET: return 1'b1;
+      LIVE_ERROR: return test_name inside {"backpressure", "reset_core", "reset_mod", "reset_ahb"};
+      LIVE_CLEAR: return test_name inside {"backpressure", "reset_core"};
+      LIVE_KEPT: return test_name inside {"reset_mod", "reset_ahb"};
+      default: return test_name == "reset_core";
+    endcase
+  endfunction
+
+  function automatic void count_live_kinds();
+    for (int k = 0; k < LIVE_KINDS; k++) begin
+      $display("cover %-17s %0d", {"live_", live_kind_name[k]}, live_hits[k]);
+      if (live_hits[k] == 0 && live_required(k))
+        report_error($sformatf("STATUS[4] never judged %s", live_kind_text[k]));
+    end
+    $display("cover live_unjudged     %0d reads, %0d of %0d completion cycles", live_unjudged,
+             live_completions_unjudged, live_completions);
+    $display("cover %-12s %0d of %0d resets", "live_reset", resets_with_status, resets_released);
+    if (resets_with_status != resets_released || resets_released == 0)
+      report_error($sformatf("STATUS[4] judged after %0d of %0d resets", resets_with_status, resets_released));
+  endfunction
+
   function automatic void end_run();
     ending = 1'b1;
     count_cover("west_hold", west_hold_hits);
@@ -1052,6 +1366,7 @@
     count_cover("error_end", error_end_hits);
     count_cover("tag", tag_checks);
     count_tag_kinds();
+    count_live_kinds();
     $display("cover %-12s %0d of %0d resets", "id_reset", resets_with_id, resets_released);
     if (resets_with_id != resets_released || resets_released == 0)
       report_error($sformatf("ID (%03h) read after %0d of %0d resets", REG_ID, resets_with_id, resets_released));
@@ -1182,6 +1497,7 @@
     #5.1 rst_core_n = 1'b1;
     resets_released++;
     wait_core_running();
+    check_status_after_reset(1'b0);
     check_registers();
   endtask
 
@@ -1315,6 +1631,7 @@
     end
     wait_core_running();
     check_id(1'b0);
+    check_status_after_reset(!core);
   endtask
 
   // STEPS
@@ -1387,6 +1704,111 @@
     #(0.2 + delay_ns);
   endtask
 
+  // LIVE FRAMING FLAG STEPS
+  // Each step raises the flag with a framing error on the spare carrier, runs a STATUS command and a
+  // CLEAR, raises the flag again and asserts the core reset at a random phase against hclk, with STATUS
+  // read in every hclk cycle around each event. In a race step the reset falls after the last clk_core
+  // edge before an hclk edge, so that edge still samples the flag set, and a bare synchronizer would
+  // show STATUS[0] and STATUS[4] together one cycle later. In the other steps the flag is cleared
+  // before that edge, where a single stage would already show it cleared.
+  localparam int LIVE_STEPS = 12;
+  localparam real PHASE_MARGIN_NS = 0.01;
+
+  function automatic void set_framing_beat();
+    framing_beat = 0;
+    while (case_beats[framing_beat][48])
+      framing_beat++;
+  endfunction
+
+  task automatic raise_flag();
+    int waited;
+    while (s_axis_tvalid || probe_left > 0)
+      @(posedge clk_core);
+    probe_carrier = spare_carrier;
+    probe_framing = 1'b1;
+    @(posedge hclk);
+    #0.1;
+    fork
+      status_burst(10, 1'b0, 4'd0);
+      begin
+        @(posedge hclk);
+        #(0.1 + 0.001 * $urandom_range(3800));
+        probe_left = 3;
+      end
+    join
+    waited = 0;
+    while ((probe_left > 0 || s_axis_tvalid || $realtime < live_new_from) && waited < 100) begin
+      @(posedge hclk);
+      waited++;
+    end
+    probe_framing = 1'b0;
+    if (waited == 100)
+      report_error("framing error on the spare carrier not certain after 100 hclk cycles");
+    if (live_last_value[3])
+      report_error("STATUS[3] reads 1 after a framing error with no command completed since the flag was cleared");
+  endtask
+
+  task automatic live_command(input logic [3:0] opcode, input int reads);
+    int completions;
+    while (command_taken)
+      @(negedge hclk);
+    command_taken = 1'b1;
+    completions = live_completions;
+    status_burst(reads, 1'b1, opcode);
+    command_taken = 1'b0;
+    if (live_completions == completions)
+      report_error($sformatf("STATUS[3] did not follow the flag when command %0d completed", opcode));
+    wait_core_running();
+  endtask
+
+  task automatic reset_at_phase(input bit race);
+    real edge_next;
+    real core_last;
+    real start;
+    real span;
+    real phase;
+    real offset;
+    @(posedge hclk);
+    #0.1;
+    fork
+      status_burst(6, 1'b0, 4'd0);
+      begin
+        @(posedge hclk);
+        @(posedge hclk);
+        edge_next = $realtime + HCLK_PERIOD_NS;
+        core_last = last_core_rise;
+        while (core_last + core_period < edge_next - PHASE_MARGIN_NS)
+          core_last += core_period;
+        if (race && edge_next - core_last > 4.0 * PHASE_MARGIN_NS) begin
+          start = core_last + PHASE_MARGIN_NS;
+          span = edge_next - core_last - 2.0 * PHASE_MARGIN_NS;
+        end else begin
+          start = $realtime + PHASE_MARGIN_NS;
+          span = core_last - $realtime - 2.0 * PHASE_MARGIN_NS;
+        end
+        phase = start + span * real'($urandom_range(1000)) / 1000.0;
+
+        // clear of every clk_core edge
+        offset = phase - last_core_rise;
+        offset -= core_period * $floor(offset / core_period);
+        if (offset < PHASE_MARGIN_NS)
+          phase += PHASE_MARGIN_NS;
+        else if (core_period - offset < PHASE_MARGIN_NS)
+          phase -= PHASE_MARGIN_NS;
+        #(phase - $realtime);
+        pulse_resets(1'b1, 1'b0, 1'b0);
+      end
+    join
+  endtask
+
+  task automatic live_step(input bit race);
+    raise_flag();
+    live_command(OP_STATUS, 14);
+    live_command(OP_CLEAR, 16);
+    raise_flag();
+    reset_at_phase(race);
+  endtask
+
   // RUNS
   task automatic run_plain();
     start_traffic(1'b0);
@@ -1453,9 +1875,7 @@
     logic [127:0] results;
     gap_percent = 30;
     ready_percent = 60;
-    framing_beat = 0;
-    while (case_beats[framing_beat][48])
-      framing_beat++;
+    set_framing_beat();
     start_traffic(1'b0);
     stall_when(expect_total / 4);
     finish_traffic();
@@ -1757,14 +2177,18 @@
       open_east(2 * SWEEP_STEP_NS * step);
       pulse_resets(1'b1, 1'b0, 1'b0);
     end
+    for (int step = 0; step < LIVE_STEPS; step++)
+      live_step(step % 2 == 1);
     start_traffic(1'b1);
     finish_traffic();
   endtask
 
   // The core runs on through a modulator reset, so the old traffic must resume after one gap per reset.
   // Each step of the sweep lets the stream run on before the next, so that every carrier can show
-  // where it resumed, and only the total loss is held to the bound.
+  // where it resumed, and only the total loss is held to the bound. A framing error in the case keeps
+  // the flag set through every modulator reset.
   task automatic run_reset_mod();
+    set_framing_beat();
     start_traffic(1'b0);
     stall_when(expect_total / 8);
     mid_traffic(expect_total / 3);
@@ -1790,10 +2214,13 @@
   endtask
 
   // hresetn steps through every hclk cycle of a command crossing to the core and back. Each step's
-  // first transfer after release starts a SNAPSHOT, whose cycle count shows that it ran.
+  // first transfer after release starts a SNAPSHOT, whose cycle count shows that it ran. A framing
+  // error in the case keeps the flag set through every AHB reset, which clears STATUS[3] but not the
+  // flag.
   task automatic run_reset_ahb();
     logic [31:0] cycles;
     logic [31:0] cycles_before;
+    set_framing_beat();
     start_traffic(1'b0);
     stall_when(expect_total / 8);
     mid_traffic(expect_total / 3);
