`timescale 1ns/1ps

module rmm_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real MOD_PERIOD_NS = 1.017253;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  localparam int BEATS_MAX = 4096;
  localparam int COMMANDS_MAX = 64;
  localparam int REPORT_MAX = 10;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_mod = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  initial begin
    #0.17;
    forever #(MOD_PERIOD_NS / 2.0) clk_mod = ~clk_mod;
  end
  initial begin
    #0.31;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_mod_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] s_axis_tdata = '0;
  logic [47:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [47:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  wire [7:0] scan_out;

  rmm dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mod       (clk_mod),
    .rst_mod_n     (rst_mod_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (3'b010),
    .ahb_burst     (3'b000),
    .ahb_prot      (4'b0011),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Checking starts once the power-up reset has been held for its minimum length, and each
  // output is read on the edge of the clock that its receiver samples it with.
  bit armed = 1'b0;
  int unknown_count = 0;
  longint core_checks = 0;
  longint mod_checks = 0;
  longint host_checks = 0;
  int res_seen = 0;
  string phase = "power-up reset";

  localparam int SIGNALS = 7;
  localparam int STATUS_SIGNAL = 6;
  string signal_names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
                                    "ahb_readyout", "ahb_resp", "STATUS"};
  int status_reads = 0;
  int unknown_by_signal [SIGNALS];

  initial
    for (int signal = 0; signal < SIGNALS; signal++)
      unknown_by_signal[signal] = 0;

  task automatic report_unknown(input int signal);
    unknown_count++;
    unknown_by_signal[signal]++;
    if (unknown_by_signal[signal] <= REPORT_MAX)
      $display("UNKNOWN %s at %0.3f ns during %s", signal_names[signal], $realtime, phase);
  endtask

  always @(posedge clk_core) begin
    if (armed) begin
      core_checks++;
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        report_unknown(0);
    end
  end

  always @(posedge clk_mod) begin
    if (armed) begin
      mod_checks++;
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        report_unknown(1);
      if (m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1)
        report_unknown(2);
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx)
        report_unknown(3);
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      res_seen++;
  end

  always @(posedge hclk) begin
    if (armed) begin
      host_checks++;
      if (ahb_readyout !== 1'b0 && ahb_readyout !== 1'b1)
        report_unknown(4);
      if (ahb_resp !== 1'b0 && ahb_resp !== 1'b1)
        report_unknown(5);
    end
  end

  // EAST BACKPRESSURE
  int mod_count = 0;
  always @(negedge clk_mod) begin
    mod_count++;
    m_axis_tready <= (mod_count % 16) > 2;
  end

  // AHB MASTER
  // Address and data are driven on falling hclk edges, and the bus has this one slave.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? data : 32'h0;
    while (ahb_readyout !== 1'b1)
      @(negedge hclk);
    read_data = ahb_rdata;
    error = ahb_resp;
  endtask

  // STATUS[4] comes from a synchronizer without reset, whose flops are unknown at power-up. While
  // rst_core_n is low, the core's running state as hclk sees it (also a synchronizer without reset)
  // takes the low pin within two hclk edges, and its gate then holds STATUS[4] at 0. The core reset
  // clears the framing flag at its first clk_core edge, so both stages of the flag's synchronizer hold
  // 0 two hclk edges later, long before the gate opens two hclk edges after release, since the 16 ns
  // reset spans four hclk edges. hresetn and rst_mod_n leave both synchronizers as they are. Every
  // STATUS read comes after the power-up reset and is checked.
  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_access(1'b0, 12'h004, 32'h0, status, error);
    status_reads++;
    if (^status === 1'bx)
      report_unknown(STATUS_SIGNAL);
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < 50);
    if (status[1:0] !== 2'b00)
      $display("NOTE STATUS reads %08h after the core reset ended", status);
  endtask

  // CASE
  logic [31:0] case_sizes [0:131];
  logic [99:0] case_beats [0:BEATS_MAX-1];
  logic [223:0] case_commands [0:COMMANDS_MAX-1];
  int beat_count;
  int command_count;

  task automatic configure_carriers();
    logic [31:0] unused;
    logic [31:0] status;
    bit error;
    int polls;
    for (int i = 0; i < command_count; i++) begin
      if (case_commands[i][223:160] != '0)
        continue;
      for (int word = 0; word < 4; word++)
        ahb_access(1'b1, 12'h014 + 12'(4 * word), case_commands[i][127 - 32 * word -: 32], unused, error);
      ahb_access(1'b1, 12'h010, {18'h0, case_commands[i][133:128], 4'h0, 4'd1}, unused, error);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] === 1'b1 && polls < 200);
    end
  endtask

  // WEST DRIVER
  // A beat stays offered until it is taken, and a stop request acts only between beats.
  bit beats_go = 1'b0;
  bit beats_stop = 1'b0;
  bit beats_idle = 1'b1;

  initial begin
    forever begin
      wait (beats_go);
      beats_idle = 1'b0;
      for (int index = 0; index < beat_count && !beats_stop; ) begin
        @(negedge clk_core);
        s_axis_tdata = case_beats[index][47:0];
        s_axis_tlast = case_beats[index][48];
        s_axis_tuser = case_beats[index][96:49];
        s_axis_tvalid = 1'b1;
        @(posedge clk_core);
        if (s_axis_tready === 1'b1)
          index++;
      end
      @(negedge clk_core);
      s_axis_tvalid = 1'b0;
      beats_go = 1'b0;
      beats_idle = 1'b1;
    end
  end

  task automatic start_traffic();
    configure_carriers();
    beats_stop = 1'b0;
    beats_go = 1'b1;
  endtask

  task automatic stop_traffic();
    beats_stop = 1'b1;
    fork
      wait (beats_idle);
      #2000.0;
    join_any
    disable fork;
  endtask

  task automatic wait_res(input int count);
    int target;
    target = res_seen + count;
    fork
      wait (res_seen >= target);
      #4000.0;
    join_any
    disable fork;
  endtask

  // RESETS
  // hresetn is driven on a falling hclk edge as the fabric releases it, the others away from edges.
  task automatic pulse_reset(input bit core, input bit modulator, input bit host, input string name);
    logic [31:0] status;
    int res_before;
    phase = name;
    res_before = res_seen;
    if (host)
      @(negedge hclk);
    else
      #0.13;
    if (core) rst_core_n = 1'b0;
    if (modulator) rst_mod_n = 1'b0;
    if (host) hresetn = 1'b0;
    #(RESET_NS);
    if (host)
      @(negedge hclk);
    if (host) hresetn = 1'b1;
    if (modulator) rst_mod_n = 1'b1;
    if (core) rst_core_n = 1'b1;
    phase = {"the time after ", name};
    read_status(status);
    if (core)
      wait_core_running();
    read_status(status);
    $display("STATUS after %s reads %08h", name, status);
    $display("RESET %s after %0d REs", name, res_before);
  endtask

  string case_name;
  int mark;
  logic [31:0] status_after;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "short";
    $readmemh({"tests/cases/", case_name, "_sizes.hex"}, case_sizes);
    $readmemh({"tests/cases/", case_name, "_beats.hex"}, case_beats);
    $readmemh({"tests/cases/", case_name, "_commands.hex"}, case_commands);
    beat_count = case_sizes[0];
    command_count = case_sizes[1];
    if (^case_sizes[0] === 1'bx || beat_count > BEATS_MAX || command_count > COMMANDS_MAX) begin
      $display("CANNOT case %s is missing or larger than the bench holds", case_name);
      $finish;
    end

    // POWER-UP
    phase = "power-up reset";
    #(RESET_NS);
    armed = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #3.3 rst_mod_n = 1'b1;
    #5.1 rst_core_n = 1'b1;
    phase = "traffic";
    wait_core_running();
    read_status(status_after);
    $display("STATUS after power-up reads %08h", status_after);
    start_traffic();
    wait_res(200);
    $display("PHASE power-up %0d REs", res_seen);

    // EACH RESET ALONE IN MID-TRAFFIC
    pulse_reset(1'b0, 1'b0, 1'b1, "hresetn alone");
    wait_res(200);
    pulse_reset(1'b0, 1'b1, 1'b0, "rst_mod_n alone");
    wait_res(200);
    stop_traffic();
    pulse_reset(1'b1, 1'b0, 1'b0, "rst_core_n alone");
    phase = "traffic after the core reset";
    mark = res_seen;
    start_traffic();
    wait_res(200);
    $display("PHASE core-reset %0d REs", res_seen - mark);

    // ALL RESETS TOGETHER
    stop_traffic();
    pulse_reset(1'b1, 1'b1, 1'b1, "all resets");
    phase = "idle after all resets";
    repeat (200) @(posedge clk_mod);

    for (int signal = 0; signal < SIGNALS; signal++)
      if (unknown_by_signal[signal] > 0)
        $display("UNKNOWNS %s %0d samples", signal_names[signal], unknown_by_signal[signal]);
    $display("STATUS reads %0d", status_reads);
    $display("FIGURES checks clk_core %0d clk_mod %0d hclk %0d, REs %0d, unknown %0d", core_checks,
             mod_checks, host_checks, res_seen, unknown_count);
    $display("END");
    $finish;
  end

endmodule
