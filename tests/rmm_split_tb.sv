`timescale 1ns/1ps

module rmm_split_tb;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real MOD_PERIOD_NS = 1.017253;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  localparam real TRIAL_LIMIT_NS = 2000.0;
  localparam int CARRIERS = 64;
  localparam int ERRORS_MAX = 20;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_DATA0 = 12'h014;
  localparam logic [3:0] OP_CONFIGURE = 4'd1;
  localparam int FOLLOW_NONE = 0;        // no transfer in the address phase that hresetn hits
  localparam int FOLLOW_READ = 1;
  localparam int FOLLOW_WRITE = 2;
  localparam logic [31:0] SPLIT_MARK = 32'hC3A5_5A3C;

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

  wire s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;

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
    .s_axis_tdata  (48'h0),
    .s_axis_tuser  (48'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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

  // ERRORS
  int error_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // AHB MASTER
  // Address and data are driven on falling hclk edges, one transfer at a time.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? data : 32'h0;
    while (ahb_readyout !== 1'b1)
      @(negedge hclk);
    read_data = ahb_rdata;
    if (ahb_resp)
      report_error($sformatf("AHB %s of %03h got ERROR", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < 50);
    if (status[1:0] !== 2'b00)
      report_error($sformatf("STATUS stays at %08h", status));
  endtask

  // CARRIER CONFIGURATION
  // {rs offset, rs spacing, symbol length, segment length, segment offset, scale, modulation, c_init}
  function automatic logic [85:0] carrier_config(input int carrier);
    return {dut.u_carrier_table.rs_offset[carrier], dut.u_carrier_table.rs_spacing[carrier],
            dut.u_carrier_table.symbol_length[carrier], dut.u_carrier_table.seg_length[carrier],
            dut.u_carrier_table.seg_offset[carrier], dut.u_carrier_table.scale[carrier],
            dut.u_carrier_table.modulation[carrier], dut.u_carrier_table.c_init[carrier]};
  endfunction

  function automatic logic [85:0] configured_fields(input logic [127:0] operands);
    logic [31:0] data [4];
    for (int i = 0; i < 4; i++)
      data[i] = operands[127 - 32 * i -: 32];
    return {data[3][19:16], data[3][15:12], data[3][11:0], data[2][26:16], data[2][9:0], data[1][27:16], data[1][1:0],
            data[0][30:0]};
  endfunction

  // Legal CONFIGURE operands in their fields, random bits elsewhere. c_init always changes, so a
  // command that ran shows in the table.
  function automatic logic [127:0] split_operands(input logic [30:0] old_c_init);
    logic [31:0] data [4];
    int offset;
    int spacing;
    for (int i = 0; i < 4; i++)
      data[i] = $urandom;
    while (data[0][30:0] == old_c_init)
      data[0] = $urandom;
    offset = $urandom_range(1013);
    spacing = $urandom_range(1) ? 0 : $urandom_range(15, 2);
    data[2][9:0] = 10'(offset);
    data[2][26:16] = $urandom_range(3) == 0 ? 11'd0 : 11'($urandom_range(1024 - offset, 10));
    data[3][11:0] = 12'($urandom_range(4095, 1));
    data[3][15:12] = 4'(spacing);
    data[3][19:16] = spacing == 0 ? 4'd0 : 4'($urandom_range(spacing - 1));
    return {data[0], data[1], data[2], data[3]};
  endfunction

  // SPLIT TRIAL
  // hresetn falls just ahead of the hclk edge that ends a COMMAND write's data phase, inside the
  // setup and hold window of every flop that captures there. Each of them may then resolve on its
  // own, which a two-state simulator never shows, so right after the edge every bit of cmd_req,
  // COMMAND, DATA0 to DATA3 and the data-phase flag is given at random either the value that the RTL
  // took with hresetn low or the one that it loads with hresetn high. A flop that hresetn does not
  // reach took its loaded value, so it keeps it either way.
  int split_ran = 0;
  int split_not_run = 0;
  int split_wrong = 0;
  int split_data_in_reset = 0;           // DATA0 written in a data phase that ended in reset

  task automatic split_trial(input int carrier);
    logic [85:0] previous [CARRIERS];
    logic [85:0] current;
    logic [85:0] written;
    logic [127:0] operands;
    logic [31:0] command_word;
    logic [31:0] value;
    logic [31:0] data_loaded [4];
    logic [31:0] data_taken [4];
    logic [31:0] data_mask;
    logic [9:0] command_taken;
    logic [9:0] command_mask;
    logic request_taken;
    logic active_taken;
    int follow;
    int changed;
    real fall_time;
    real length_ns;

    wait_idle();
    for (int c = 0; c < CARRIERS; c++)
      previous[c] = carrier_config(c);
    operands = split_operands(previous[carrier][30:0]);
    written = configured_fields(operands);
    command_word = {18'h0, 6'(carrier), 4'h0, OP_CONFIGURE};
    follow = $urandom_range(FOLLOW_WRITE);
    for (int i = 0; i < 4; i++)
      write_register(REG_DATA0 + 12'(4 * i), operands[127 - 32 * i -: 32]);

    // address phase at edge n, data phase up to edge n+1
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = REG_COMMAND;
    @(negedge hclk);
    ahb_wdata = command_word;
    ahb_sel = follow != FOLLOW_NONE;
    ahb_trans = follow != FOLLOW_NONE ? 2'b10 : 2'b00;
    ahb_write = follow == FOLLOW_WRITE;
    ahb_addr = follow == FOLLOW_WRITE ? REG_DATA0 : REG_STATUS;
    if (ahb_readyout !== 1'b1)
      report_error($sformatf("COMMAND %08h refused ahead of the split", command_word));
    for (int i = 0; i < 4; i++)
      data_loaded[i] = dut.u_ahb.data_q[i];

    // hresetn falls 1 to 40 ps ahead of edge n+1
    #(HCLK_PERIOD_NS / 2.0 - 0.001 * $urandom_range(40, 1));
    fall_time = $realtime;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.001;

    // each captured bit keeps the RTL's value or takes the loaded one
    request_taken = $urandom_range(1) ? 1'b1 : dut.u_ahb.cmd_req;
    active_taken = $urandom_range(1) ? follow != FOLLOW_NONE : dut.u_ahb.active_q;
    command_mask = 10'($urandom);
    command_taken = ({command_word[13:8], command_word[3:0]} & command_mask) | (dut.u_ahb.command_q & ~command_mask);
    for (int i = 0; i < 4; i++) begin
      data_mask = $urandom;
      data_taken[i] = (data_loaded[i] & data_mask) | (dut.u_ahb.data_q[i] & ~data_mask);
    end
    dut.u_ahb.cmd_req = request_taken;
    dut.u_ahb.active_q = active_taken;
    dut.u_ahb.command_q = command_taken;
    for (int i = 0; i < 4; i++)
      dut.u_ahb.data_q[i] = data_taken[i];

    // release on a falling hclk edge, at least RESET_NS and up to four cycles more after the fall
    @(negedge hclk);
    ahb_wdata = follow == FOLLOW_WRITE ? SPLIT_MARK : 32'h0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    length_ns = RESET_NS + HCLK_PERIOD_NS * $urandom_range(4);
    while ($realtime < fall_time + length_ns)
      @(negedge hclk);
    hresetn = 1'b1;

    wait_idle();
    if (follow == FOLLOW_WRITE) begin
      read_register(REG_DATA0, value);
      if (value === SPLIT_MARK)
        split_data_in_reset++;
    end

    // the written command on its carrier, or no change at all
    changed = 0;
    for (int c = 0; c < CARRIERS; c++)
      if (carrier_config(c) !== previous[c])
        changed++;
    current = carrier_config(carrier);
    if (changed == 0) begin
      split_not_run++;
    end else if (changed == 1 && current === written) begin
      split_ran++;
    end else begin
      split_wrong++;
      for (int c = 0; c < CARRIERS; c++)
        if (carrier_config(c) !== previous[c] && (c != carrier || carrier_config(c) !== written))
          report_error($sformatf("COMMAND %08h split by hresetn: carrier %0d configuration %022h, expected %022h",
                                 command_word, c, carrier_config(c), c == carrier ? written : previous[c]));
    end
  endtask

  // MAIN
  // One trial in four goes to carrier 5 as COMMAND 0x0501, the others to random carriers.
  int trials;
  int trial;

  initial begin
    if (!$value$plusargs("trials=%d", trials))
      trials = 160;
    #(RESET_NS);
    @(negedge hclk);
    hresetn = 1'b1;
    #3.3 rst_mod_n = 1'b1;
    #5.1 rst_core_n = 1'b1;

    for (trial = 0; trial < trials && error_count < ERRORS_MAX; trial++)
      split_trial(trial % 4 == 0 ? 5 : $urandom_range(CARRIERS - 1));
    if (error_count >= ERRORS_MAX)
      $display("too many errors, trials stopped");
    else if (split_ran == 0 || split_not_run == 0)
      report_error($sformatf("COMMAND split: the command ran in %0d and did not run in %0d trials, so one outcome was never judged",
                             split_ran, split_not_run));

    $display("SPLIT trials %0d ran %0d not_run %0d wrong %0d data_in_reset %0d", trial, split_ran, split_not_run, split_wrong,
             split_data_in_reset);
    $display("END");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (trials > 0);
    #(RESET_NS + TRIAL_LIMIT_NS * trials);
    report_error($sformatf("trials stopped at %0d of %0d by the watchdog", trial, trials));
    $finish;
  end

endmodule
