`timescale 1ns/1ps

module rmm_tb;

  // SIZES AND TIMES
  localparam int BEATS_MAX = 1 << 16;
  localparam int COMMANDS_MAX = 256;
  localparam int EXPECT_MAX = 1 << 18;
  localparam int CARRIERS = 64;
  localparam int ROUNDS = (CARRIERS + 2) / 3;  // replays of a three-carrier case to reach every carrier
  localparam int WINDOW = 64;             // skip offsets tried after a modulator reset
  localparam int LOSS_MAX = 17;           // 16 FIFO entries and the output register
  localparam int IDLE_TAIL_MAX = 22;      // and the readout's 5 output stages
  localparam int SWEEP_STEPS = 24;
  localparam real SWEEP_STEP_NS = 0.33;
  localparam real MOD_PERIOD_NS = 1.017253;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  localparam real STALL_LIMIT_NS = 40000.0;
  localparam real RUN_LIMIT_NS = 3000000.0;
  localparam logic [31:0] ID_VALUE = 32'h524D4D30;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_DATA0 = 12'h014;
  localparam logic [11:0] REG_RESULT0 = 12'h024;
  localparam logic [3:0] OP_CONFIGURE = 4'd1;
  localparam logic [3:0] OP_STATUS = 4'd2;
  localparam logic [3:0] OP_SNAPSHOT = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;

  // CLOCKS
  real core_period = 0.888889;
  logic clk_core = 1'b0;
  logic clk_mod = 1'b0;
  logic hclk = 1'b0;
  longint core_cycles = 0;
  longint mod_cycles = 0;

  // Edges are placed from a running sum, so rounding to the time precision never accumulates.
  initial begin
    real edge_time;
    edge_time = 0.0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime) clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.17;
    forever begin
      edge_time += MOD_PERIOD_NS / 2.0;
      #(edge_time - $realtime) clk_mod = ~clk_mod;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.31;
    forever begin
      edge_time += HCLK_PERIOD_NS / 2.0;
      #(edge_time - $realtime) hclk = ~hclk;
    end
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;
  always @(posedge clk_mod) mod_cycles <= mod_cycles + 1;

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_mod_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] s_axis_tdata = '0;
  logic [47:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  logic [47:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [2:0] ahb_burst = 3'b000;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  wire ahb_ready = ahb_readyout;         // single slave on the bus

  logic [7:0] scan_out;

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
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ERRORS AND PROGRESS
  int error_count = 0;
  real progress_time = 0.0;

  bit ending = 1'b0;

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == 20 && !ending) begin
      $display("too many errors, run stopped");
      end_run();
    end
  endfunction

  // CASE DATA
  string test_name;
  string case_name;
  logic [31:0] case_sizes [0:131];
  logic [99:0] case_beats [0:BEATS_MAX-1];
  logic [223:0] case_commands [0:COMMANDS_MAX-1];
  logic [63:0] case_expect [0:EXPECT_MAX-1];
  int beat_count = 0;
  int command_count = 0;
  int expect_total = 0;
  int expect_data = 0;
  int setup_commands = 0;                // leading commands with no beat or RE to wait for
  int spare_carrier = -1;                // never carries case traffic, segment length 0

  // CARRIER MAP
  // A case can be replayed on other carriers. Its beats, commands and expected tags are moved
  // to the mapped carrier, and the scoreboard keeps counting by case carrier.
  int case_to_port [CARRIERS];
  int port_to_case [CARRIERS];
  bit configure_backwards = 1'b0;
  bit opening_first_clear = 1'b0;        // send each carrier's first block with first = 0
  bit opening_block [BEATS_MAX];         // beat belongs to its carrier's first block
  bit partial_mark [EXPECT_MAX];         // RE of a partly filled last word or of the next block's first word
  int partial_boundaries = 0;

  function automatic void map_identity();
    for (int c = 0; c < CARRIERS; c++) begin
      case_to_port[c] = c;
      port_to_case[c] = c;
    end
  endfunction

  // Case carrier k goes to port first_port + (k + turn) mod used. Carriers outside the map are scored
  // as the spare, which has no REs, so any RE there is an error.
  function automatic void map_carriers(input int first_port, input int used, input int turn);
    int port;
    for (int c = 0; c < CARRIERS; c++)
      port_to_case[c] = spare_carrier;
    for (int k = 0; k < used; k++) begin
      port = (first_port + (k + turn) % used) % CARRIERS;
      case_to_port[k] = port;
      port_to_case[port] = k;
    end
  endfunction

  task automatic load_case(input string name);
    string prefix;
    bit used [CARRIERS];
`ifdef CASE_FOLDER
    prefix = {`CASE_FOLDER, name, "_"};
`else
    prefix = {"tests/cases/", name, "_"};
`endif
    for (int i = 0; i < 132; i++)
      case_sizes[i] = 32'hFFFF_FFFF;
    $readmemh({prefix, "sizes.hex"}, case_sizes);
    $readmemh({prefix, "beats.hex"}, case_beats);
    $readmemh({prefix, "commands.hex"}, case_commands);
    $readmemh({prefix, "expect.hex"}, case_expect);
    beat_count = case_sizes[0];
    command_count = case_sizes[1];
    expect_total = case_sizes[2];
    expect_data = case_sizes[3];
    if (beat_count == 0 || beat_count > BEATS_MAX || command_count == 0 || command_count > COMMANDS_MAX
        || expect_total == 0 || expect_total > EXPECT_MAX || case_sizes[131] == 32'hFFFF_FFFF) begin
      report_error($sformatf("case %s is missing or larger than the bench holds", name));
      end_run();
    end

    setup_commands = 0;
    while (setup_commands < command_count && case_commands[setup_commands][223:160] == '0)
      setup_commands++;
    for (int i = 1; i < command_count; i++)
      if (case_commands[i][223:192] < case_commands[i-1][223:192])
        report_error($sformatf("case %s: command %0d waits for an earlier beat than the one before it", name, i));

    for (int c = 0; c < CARRIERS; c++)
      used[c] = case_sizes[4 + c] != 0;
    for (int i = 0; i < command_count; i++)
      used[case_commands[i][133:128]] = 1'b1;
    for (int i = 0; i < beat_count; i++)
      used[case_beats[i][54:49]] = 1'b1;
    for (int c = CARRIERS - 1; c >= 0; c--)
      if (!used[c])
        spare_carrier = c;
    if (spare_carrier < 0)
      report_error("no carrier is free for the spare block");

    // blocks end at tlast, and a carrier's first block is the one before any seen for it
    for (int c = 0; c < CARRIERS; c++)
      used[c] = 1'b0;
    for (int i = 0, start = 0; i < beat_count; i++) begin
      opening_block[i] = !used[case_beats[start][54:49]];
      if (case_beats[i][48]) begin
        used[case_beats[start][54:49]] = 1'b1;
        start = i + 1;
      end
    end
    mark_partial_words();
    $display("case %s: %0d beats, %0d commands, %0d REs (%0d data)", name, beat_count, command_count, expect_total, expect_data);
    $display("case %s: blocks with a partly filled last grid word before another block of their carrier: %0d", name,
             partial_boundaries);
    mark_tag_kinds();
  endtask

  // A block whose label count is not a multiple of 8 leaves its last grid word partly filled.
  // Its REs from that word on, and the REs of the next block's first word, are marked.
  function automatic void mark_partial_words();
    int first;
    int labels;
    int word_start;
    int open_from;
    int next_labels;
    logic [63:0] entry;
    partial_boundaries = 0;
    for (int i = 0; i < expect_total; i++)
      partial_mark[i] = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      first = int'(case_sizes[68 + c]);
      labels = 0;
      word_start = first;
      open_from = -1;
      next_labels = -1;
      for (int i = first; i < first + int'(case_sizes[4 + c]); i++) begin
        entry = case_expect[i];
        if (entry[38])
          continue;
        if (entry[40] && open_from >= 0) begin
          for (int j = open_from; j < i; j++)
            partial_mark[j] = 1'b1;
          partial_boundaries++;
          open_from = -1;
          next_labels = 0;
        end
        if (labels % 8 == 0)
          word_start = i;
        labels++;
        if (next_labels >= 0 && next_labels < 8) begin
          partial_mark[i] = 1'b1;
          next_labels++;
          if (entry[48])
            next_labels = 8;
        end
        if (entry[48]) begin
          if (labels % 8 != 0)
            open_from = word_start;
          labels = 0;
        end
      end
    end
  endfunction

  // TAG KINDS
  // Tag bits [11:10] of a data RE carry the modulation code of its block, and those of a reference RE
  // are 0. The code is worked out from the beats and the CONFIGURE commands, never from the expected
  // words, so the tag check does not rest on the model's tag.
  localparam int TAG_KINDS = 7;
  localparam int TAG_REFERENCE = 4;
  localparam int TAG_REFERENCE_QAM = 5;  // reference RE among 16QAM to 256QAM data, where masking shows
  localparam int TAG_REFERENCE_CHANGE = 6;  // reference RE between data REs of two modulations
  logic [2:0] tag_kind [EXPECT_MAX];     // [2] reference, [1:0] code of the block the RE belongs to
  bit tag_change [EXPECT_MAX];           // reference RE whose carrier changes modulation across it
  int tag_case_count [TAG_KINDS];
  string tag_kind_name [TAG_KINDS] = '{"QPSK", "16QAM", "64QAM", "256QAM", "reference", "reference_QAM", "reference_change"};

  // A command changes the modulation of the carrier's blocks from its beat index B on, because none
  // of their beats is sent before the command completes.
  function automatic logic [1:0] configured_modulation(input int carrier, input int beat);
    logic [1:0] modulation;
    modulation = 2'd0;
    for (int i = 0; i < command_count; i++)
      if (int'(case_commands[i][133:128]) == carrier && case_commands[i][223:192] <= 32'(beat))
        modulation = case_commands[i][65:64];
    return modulation;
  endfunction

  // Each carrier's REs are walked beside its blocks in beat order. A block holds E / Qm data REs, and
  // a reference RE belongs to the block of the data RE behind it. A carrier's first block in the case
  // starts a codeword whatever its first flag, since no state is saved for it. Every block must end
  // where the expected stream has tlast, which also catches a modulation worked out wrongly.
  function automatic void mark_tag_kinds();
    int beat;
    int left;
    int blocks;
    int previous;
    logic [47:0] user;
    logic [1:0] modulation;
    for (int k = 0; k < TAG_KINDS; k++)
      tag_case_count[k] = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      beat = 0;
      left = 0;
      blocks = 0;
      previous = -1;
      modulation = 2'd0;
      for (int i = int'(case_sizes[68 + c]); i < int'(case_sizes[68 + c] + case_sizes[4 + c]); i++) begin
        if (left == 0) begin
          while (beat < beat_count && (int'(case_beats[beat][54:49]) != c || (beat > 0 && !case_beats[beat - 1][48])))
            beat++;
          if (beat >= beat_count) begin
            report_error($sformatf("case %s: carrier %0d has more data REs than its blocks hold", case_name, c));
            break;
          end
          user = case_beats[beat][96:49];
          if (user[44] || blocks == 0)
            modulation = configured_modulation(c, beat);
          left = int'(user[41:25]) / (2 * int'(modulation) + 2);
          blocks++;
          beat++;
        end
        tag_kind[i] = {case_expect[i][38], modulation};
        tag_change[i] = case_expect[i][38] && previous >= 0 && previous != int'(modulation);
        if (case_expect[i][38]) begin
          tag_case_count[TAG_REFERENCE]++;
          if (modulation != 2'd0)
            tag_case_count[TAG_REFERENCE_QAM]++;
          if (tag_change[i])
            tag_case_count[TAG_REFERENCE_CHANGE]++;
        end else begin
          tag_case_count[modulation]++;
          previous = int'(modulation);
          left--;
          if ((left == 0) != case_expect[i][48]) begin
            report_error($sformatf("case %s: carrier %0d RE %0d has tlast %0d, but its %s block %0d has %0d data REs left",
                                   case_name, c, i - int'(case_sizes[68 + c]), case_expect[i][48], tag_kind_name[modulation],
                                   blocks - 1, left));
            left = 0;
            break;
          end
        end
      end
      if (left != 0)
        report_error($sformatf("case %s: carrier %0d ends %0d data REs into a block", case_name, c, left));
    end
    $display("case %s: data REs by modulation %0d, %0d, %0d, %0d, reference REs %0d", case_name, tag_case_count[0],
             tag_case_count[1], tag_case_count[2], tag_case_count[3], tag_case_count[TAG_REFERENCE]);
  endfunction

  // AHB MASTER
  // One process moves every transfer and another runs every command, and the tasks below only post
  // to them. The simulator inlines a task at every call, so this keeps the other processes small.
  bit ahb_taken = 1'b0;
  int ahb_request = 0;
  int ahb_done = 0;
  bit ahb_next_write;
  logic [11:0] ahb_next_address;
  logic [31:0] ahb_next_data;
  logic [2:0] ahb_next_size;
  bit ahb_next_at_once;
  logic [31:0] ahb_last_data;
  bit ahb_last_error;

  // The master drives the bus on falling hclk edges, which is the half-cycle input delay that the
  // fabric leaves, and reads it there too. A transfer posted with at_once set, away from any edge,
  // is driven at once, so that the next rising edge samples it.
  initial begin
    forever begin
      wait (ahb_request != ahb_done);
      if (!ahb_next_at_once)
        @(negedge hclk);
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = ahb_next_address;
      ahb_write = ahb_next_write;
      ahb_size = ahb_next_size;
      @(posedge hclk);

      @(negedge hclk);
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_size = 3'b010;
      ahb_wdata = ahb_next_write ? ahb_next_data : 32'h0;
      while (!ahb_readyout)
        @(negedge hclk);
      ahb_last_data = ahb_rdata;
      ahb_last_error = ahb_resp;
      @(posedge hclk);
      ahb_done = ahb_request;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit at_once = 1'b0,
                            input logic [2:0] size = 3'b010);
    while (ahb_taken)
      @(negedge hclk);
    ahb_taken = 1'b1;
    ahb_next_write = write;
    ahb_next_address = address;
    ahb_next_data = data;
    ahb_next_size = size;
    ahb_next_at_once = at_once;
    ahb_request++;
    wait (ahb_done == ahb_request);
    read_data = ahb_last_data;
    error = ahb_last_error;
    ahb_taken = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, unused, error);
    if (error)
      report_error($sformatf("AHB write of %03h got ERROR", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, data, error);
    if (error)
      report_error($sformatf("AHB read of %03h got ERROR", address));
  endtask

  // COMMANDS
  // Operands and results are packed with word 0 at the top, as in the command file.
  bit command_taken = 1'b0;
  int command_request = 0;
  int command_done = 0;
  logic [3:0] command_opcode;
  int command_carrier;
  logic [127:0] command_operands;
  bit command_with_operands;
  logic [127:0] command_results;

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    int polls;
    forever begin
      wait (command_request != command_done);
      for (int i = 0; i < 4 && command_with_operands; i++)
        write_register(REG_DATA0 + 12'(4 * i), command_operands[127 - 32 * i -: 32]);
      ahb_access(1'b1, REG_COMMAND, {18'h0, 6'(command_carrier), 4'h0, command_opcode}, unused, error);
      if (error)
        report_error($sformatf("command %0d for carrier %0d refused with ERROR", command_opcode, command_carrier));

      polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
      end while (status[1] && polls < 200);
      if (status[1])
        report_error($sformatf("command %0d for carrier %0d still busy after %0d polls", command_opcode,
                               command_carrier, polls));
      for (int i = 0; i < 4; i++)
        read_register(REG_RESULT0 + 12'(4 * i), command_results[127 - 32 * i -: 32]);
      progress_time = $realtime;
      command_done = command_request;
    end
  end

  task automatic run_command(input logic [3:0] opcode, input int carrier, input logic [127:0] operands,
                             output logic [127:0] results, input bit with_operands = 1'b1);
    while (command_taken)
      @(negedge hclk);
    command_taken = 1'b1;
    command_opcode = opcode;
    command_carrier = carrier;
    command_operands = operands;
    command_with_operands = with_operands;
    command_request++;
    wait (command_done == command_request);
    results = command_results;
    command_taken = 1'b0;
  endtask

  task automatic configure(input int carrier, input logic [127:0] operands, input bit refused);
    logic [127:0] results;
    run_command(OP_CONFIGURE, carrier, operands, results);
    if (results[96] !== refused)
      report_error($sformatf("CONFIGURE of carrier %0d: refused flag %0d, expected %0d", carrier, results[96], refused));
  endtask

  task automatic snapshot(output longint cycles, output longint data_res);
    logic [127:0] results;
    run_command(OP_SNAPSHOT, 0, '0, results, 1'b0);
    cycles = results[127:96];
    data_res = results[95:64];
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < 50);
    if (status[0] || status[1])
      report_error($sformatf("STATUS stays at %08h after the core reset ended", status));
  endtask

  // ID AFTER EVERY RESET
  // A read counts for the last reset released before it began, and the run fails where a reset
  // passed without one.
  int resets_released = 0;
  int resets_with_id = 0;
  int id_read_after = 0;                 // resets released before the last counted ID read

  task automatic check_id(input bit at_once);
    logic [31:0] value;
    bit error;
    int released;
    released = resets_released;
    ahb_access(1'b0, REG_ID, 32'h0, value, error, at_once);
    if (error || value !== ID_VALUE)
      report_error($sformatf("ID (%03h) reads %08h with response %0d, expected %08h", REG_ID, value, error, ID_VALUE));
    if (released > id_read_after) begin
      resets_with_id++;
      id_read_after = released;
    end
  endtask

  // LIVE FRAMING FLAG
  // STATUS[4] shows the core's sticky framing flag through a two-flop synchronizer on hclk, and reads 0
  // in every read in which STATUS[0] reads 1. The bench keeps its own copy of the flag from the framing
  // errors that it sends, the CLEARs that it writes and the core resets that it applies. A change can
  // show no earlier than the second hclk edge after its cause and must show three hclk cycles after it
  // is certain. A read sampled between the two is not judged, only counted. Judged reads are counted by
  // kind, and a run fails where a kind that it should judge never was, as for the assertions below.
  localparam real NEVER_NS = 1.0e30;
  localparam real EDGE_NS = 0.0005;      // edges lie on whole picoseconds
  localparam int CAUSE_RESET = 0;
  localparam int CAUSE_ERROR = 1;
  localparam int CAUSE_CLEAR = 2;
  localparam int LIVE_KINDS = 10;
  localparam int LIVE_IN_RESET = 0;      // STATUS[0] reads 1
  localparam int LIVE_RACE = 1;          // and a bare synchronizer would still show the flag
  localparam int LIVE_ENTRY = 2;         // first hclk edge after rst_core_n fell, flag cleared already
  localparam int LIVE_AFTER_RESET = 3;
  localparam int LIVE_KEPT = 4;          // flag set through a reset of another domain
  localparam int LIVE_ERROR_BEFORE = 5;
  localparam int LIVE_ERROR = 6;
  localparam int LIVE_CLEAR_BEFORE = 7;
  localparam int LIVE_CLEAR = 8;
  localparam int LIVE_COMPLETION = 9;    // read in the cycle in which a command completes
  string live_kind_name [LIVE_KINDS] = '{"in_reset", "reset_race", "reset_entry", "after_reset", "kept",
                                         "error_before", "error", "clear_before", "clear", "completion"};
  string live_kind_text [LIVE_KINDS] = '{
    "while STATUS[0] reads 1",
    "while STATUS[0] reads 1 and a bare synchronizer would still show the flag",
    "at the first hclk edge after rst_core_n fell",
    "after a reset",
    "after a reset of another domain with the flag set",
    "before a framing error can have reached it",
    "after a framing error",
    "before a CLEAR can have reached it",
    "after a CLEAR",
    "in the cycle in which a command completes"};
  int live_hits [LIVE_KINDS] = '{default: 0};
  int live_unjudged = 0;
  int live_completions = 0;
  int live_completions_unjudged = 0;

  // the bench's copy of the flag, which the power-up reset clears
  bit live_known = 1'b1;
  bit live_value = 1'b0;                 // the flag once its last change is certain
  bit live_previous = 1'b0;              // the flag before its last change
  bit live_previous_known = 1'b0;
  int live_cause = CAUSE_RESET;
  real live_old_until = -1.0;            // reads sampled up to here still show live_previous
  real live_new_from = 16.0;             // reads sampled from here on show live_value
  int live_error_beats = -1;             // beats still to be taken before a sent framing error is certain
  bit live_clear_pending = 1'b0;
  real live_clear_time = 0.0;
  real live_reset_time = -1.0;
  real live_reset_first_core = -1.0;     // first clk_core edge after rst_core_n fell
  real last_core_rise = 0.0;

  // last STATUS read
  real live_last_time = -100.0;
  logic [31:0] live_last_value = '0;
  bit live_last_judged = 1'b0;
  bit live_last_expected = 1'b0;

  function automatic void live_change(input int cause, input bit value, input real cause_time);
    live_previous_known = live_known && $realtime >= live_new_from;
    live_previous = live_value;
    live_value = value;
    live_known = 1'b1;
    live_cause = cause;
    live_old_until = cause_time + HCLK_PERIOD_NS + EDGE_NS;
    live_new_from = NEVER_NS;
  endfunction

  function automatic void live_settle(input real settle_time);
    live_new_from = settle_time + 3.0 * HCLK_PERIOD_NS;
  endfunction

  function automatic void live_forget();
    live_known = 1'b0;
    live_clear_pending = 1'b0;
    live_error_beats = -1;
  endfunction

  // The core reset clears the flag at the next clk_core edge.
  function automatic void live_core_reset();
    live_change(CAUSE_RESET, 1'b0, $realtime);
    live_settle($realtime + core_period);
    live_error_beats = -1;
    live_clear_pending = 1'b0;
    live_reset_time = $realtime;
    live_reset_first_core = -1.0;
  endfunction

  // The ingest's skid buffer holds two beats, so a beat has left it before the second beat after it is
  // taken, and its framing error reaches the flag one clk_core cycle after it leaves, no later than that
  // handshake. A framing error and a CLEAR in flight together may meet in either order.
  function automatic void live_beat_taken(input bit bad);
    if (bad) begin
      if (live_clear_pending) begin
        live_forget();
      end else if (!live_known || !live_value) begin
        live_change(CAUSE_ERROR, 1'b1, $realtime);
        live_error_beats = 2;
      end else if (live_error_beats > 0) begin
        live_error_beats = 2;
      end
    end else if (live_error_beats > 0) begin
      live_error_beats--;
      if (live_error_beats == 0) begin
        live_settle($realtime);
        live_error_beats = -1;
      end
    end
  endfunction

  // The CLEAR's request rises at the end of its COMMAND write, and the CLEAR has run once a later
  // STATUS read shows the command no longer busy.
  function automatic void live_clear();
    if (live_error_beats > 0) begin
      live_forget();
    end else begin
      live_change(CAUSE_CLEAR, 1'b0, $realtime);
      live_clear_pending = 1'b1;
      live_clear_time = $realtime;
    end
  endfunction

  function automatic void live_read(input real sampled, input logic [31:0] value);
    bit judged;
    bit expected;
    int kind;
    judged = 1'b0;
    expected = 1'b0;
    kind = -1;
    if (live_clear_pending && !value[1] && sampled > live_clear_time + EDGE_NS) begin
      live_settle(sampled);
      live_clear_pending = 1'b0;
    end

    if (value[0]) begin
      judged = 1'b1;
      kind = LIVE_IN_RESET;
      if (live_cause == CAUSE_RESET && live_previous_known && live_previous
          && sampled > live_reset_time + HCLK_PERIOD_NS + EDGE_NS && sampled <= live_reset_time + 2.0 * HCLK_PERIOD_NS + EDGE_NS
          && live_reset_first_core > sampled - HCLK_PERIOD_NS)
        kind = LIVE_RACE;
    end else if (live_known && sampled >= live_new_from) begin
      judged = 1'b1;
      expected = live_value;
      if (live_previous_known && live_previous != live_value)
        kind = live_cause == CAUSE_ERROR ? LIVE_ERROR : live_cause == CAUSE_CLEAR ? LIVE_CLEAR : -1;
    end else if (live_known && live_previous_known && sampled <= live_old_until) begin
      judged = 1'b1;
      expected = live_previous;
      if (live_previous != live_value)
        case (live_cause)
          CAUSE_ERROR: kind = LIVE_ERROR_BEFORE;
          CAUSE_CLEAR: kind = LIVE_CLEAR_BEFORE;
          default: kind = live_reset_first_core >= 0.0 && live_reset_first_core < sampled ? LIVE_ENTRY : -1;
        endcase
    end else if (live_known && live_previous_known && live_previous == live_value) begin
      judged = 1'b1;
      expected = live_value;
    end

    if (!judged)
      live_unjudged++;
    else if (value[4] !== expected)
      report_error($sformatf("STATUS (%03h) reads %08h at the hclk edge of %0.3f ns: bit 4 is %0d, expected %0d %s", REG_STATUS,
                             value, sampled, value[4], expected, kind >= 0 ? live_kind_text[kind]
                             : live_cause == CAUSE_RESET ? "after a core reset"
                             : live_cause == CAUSE_ERROR ? "after a framing error" : "after a CLEAR"));
    if (judged && kind >= 0)
      live_hits[kind]++;

    // STATUS[3:2] are loaded at the end of the cycle in which a command completes.
    if (sampled - live_last_time > HCLK_PERIOD_NS - 0.01 && sampled - live_last_time < HCLK_PERIOD_NS + 0.01
        && value[3:2] != live_last_value[3:2] && !value[0] && !live_last_value[0]) begin
      live_completions++;
      if (live_last_judged)
        live_hits[LIVE_COMPLETION]++;
      else
        live_completions_unjudged++;
    end
    live_last_time = sampled;
    live_last_value = value;
    live_last_judged = judged;
    live_last_expected = expected;
  endfunction

  always @(negedge rst_core_n)
    live_core_reset();

  always @(negedge hresetn)
    if (live_clear_pending)
      live_forget();

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    if (live_reset_time >= 0.0 && live_reset_first_core < 0.0)
      live_reset_first_core = $realtime;
  end

  // AHB MONITOR
  // Address phases are taken at rising hclk edges and read data in the middle of the data phase, where
  // neither the bus nor the registers change.
  bit monitor_ready = 1'b1;
  bit monitor_read = 1'b0;
  bit monitor_write = 1'b0;
  bit monitor_write_ok = 1'b0;
  real monitor_time = 0.0;

  always @(posedge hclk) begin
    if (monitor_write && monitor_write_ok && hresetn && ahb_wdata[3:0] == OP_CLEAR)
      live_clear();
    monitor_read = 1'b0;
    monitor_write = 1'b0;
    if (hresetn && ahb_sel && ahb_trans[1] && monitor_ready && ahb_size == 3'b010) begin
      monitor_read = !ahb_write && ahb_addr[11:2] == REG_STATUS[11:2];
      monitor_write = ahb_write && ahb_addr[11:2] == REG_COMMAND[11:2];
      monitor_time = $realtime;
    end
  end

  always @(negedge hclk) begin
    if (monitor_read && hresetn && ahb_readyout && !ahb_resp)
      live_read(monitor_time, ahb_rdata);
    monitor_write_ok = ahb_readyout && !ahb_resp;
    monitor_ready = ahb_readyout;
  end

  // STATUS[4] AFTER EVERY RESET
  int resets_with_status = 0;
  int status_read_after = 0;             // resets released before the last counted STATUS read

  task automatic check_status_after_reset(input bit other_domain);
    logic [31:0] value;
    int released;
    int reads;
    released = resets_released;
    reads = 0;
    do begin
      read_register(REG_STATUS, value);
      reads++;
    end while ((!live_last_judged || live_last_value[0]) && reads < 8);
    if (!live_last_judged || live_last_value[0]) begin
      report_error($sformatf("STATUS[4] not judged in %0d reads after the reset", reads));
    end else if (released > status_read_after) begin
      resets_with_status++;
      status_read_after = released;
      live_hits[LIVE_AFTER_RESET]++;
      if (other_domain && live_last_expected)
        live_hits[LIVE_KEPT]++;
    end
  endtask

  // AHB BURST
  // STATUS is read in every hclk cycle, after a COMMAND write if one is given. Only transfers that are
  // never refused are sent this way.
  task automatic status_burst(input int reads, input bit command, input logic [3:0] opcode);
    int total;
    total = reads + int'(command);
    while (ahb_taken)
      @(negedge hclk);
    ahb_taken = 1'b1;
    @(negedge hclk);
    for (int i = 0; i < total; i++) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_size = 3'b010;
      ahb_write = command && i == 0;
      ahb_addr = command && i == 0 ? REG_COMMAND : REG_STATUS;
      @(posedge hclk);
      @(negedge hclk);
      ahb_wdata = command && i == 0 ? {18'h0, 6'd0, 4'h0, opcode} : 32'h0;
      if (!ahb_readyout || ahb_resp)
        report_error($sformatf("transfer %0d of a STATUS burst got ERROR", i));
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    @(posedge hclk);
    ahb_taken = 1'b0;
  endtask

  // WEST STREAM
  int beat_index = 0;
  int beats_accepted = 0;
  bit driver_on = 1'b0;
  bit driver_spare = 1'b0;               // send the spare block instead of the case
  int flush_request = 0;
  int flush_done = 0;
  int gap_percent = 0;
  int commands_completed = 0;
  int framing_beat = -1;                 // case beat sent with tlast inverted
  logic [99:0] spare_beats [0:2];
  int beat_limit = BEATS_MAX;            // case beats from here on wait for the run
  int probe_carrier = 0;
  int probe_left = 0;                    // beats of a spare block for probe_carrier still to send
  bit probe_offered = 1'b0;
  bit probe_framing = 1'b0;              // the probe's first beat carries tlast
  bit framing_offered = 1'b0;            // the offered beat has its tlast inverted

  function automatic logic [99:0] next_beat(input int index);
    logic [99:0] beat;
    if (driver_spare)
      return spare_beats[index];
    beat = case_beats[index];
    beat[54:49] = 6'(case_to_port[beat[54:49]]);
    if (opening_first_clear && opening_block[index])
      beat[93] = 1'b0;
    return beat;
  endfunction

  function automatic logic [99:0] probe_beat(input int index);
    logic [99:0] beat;
    beat = spare_beats[index];
    beat[54:49] = 6'(probe_carrier);
    return beat;
  endfunction

  function automatic bit beat_held(input int index);
    if (driver_spare)
      return index >= 3;
    if (index >= beat_count || index >= beat_limit)
      return 1'b1;
    return commands_completed < command_count && case_commands[commands_completed][223:192] <= 32'(index);
  endfunction

  // A flush drops the offered beat without a handshake, which is only done while the core is in reset.
  always @(posedge clk_core) begin
    bit flush;
    logic [99:0] beat;
    flush = flush_done != flush_request;
    if (s_axis_tvalid && s_axis_tready && !flush) begin
      if (probe_offered)
        probe_left--;
      else
        beat_index++;
      beats_accepted++;
      progress_time = $realtime;
      live_beat_taken(framing_offered);
    end
    if (flush) begin
      flush_done = flush_request;
      beat_index = 0;
    end
    if (!s_axis_tvalid || s_axis_tready || flush) begin
      probe_offered = 1'b0;
      if (driver_on && (probe_left > 0 || !beat_held(beat_index)) && $urandom_range(99) >= gap_percent) begin
        probe_offered = probe_left > 0;
        beat = probe_offered ? probe_beat(3 - probe_left) : next_beat(beat_index);
        framing_offered = probe_offered ? probe_framing && probe_left == 3
                          : !driver_spare && beat_index == framing_beat;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[47:0];
        s_axis_tlast <= beat[48] ^ framing_offered;
        s_axis_tuser <= beat[96:49];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  task automatic flush_driver(input bit on, input bit spare);
    driver_on = on;
    driver_spare = spare;
    flush_request++;
    while (flush_done != flush_request)
      @(posedge clk_core);
  endtask

  function automatic logic [99:0] spare_beat(input int index);
    logic [47:0] user;
    user = {2'b00, 1'b1, 1'b1, 2'd0, 17'd64, 6'd0, 13'd40, 6'(spare_carrier)};
    return {3'b000, user, 1'(index == 2), 16'($urandom), 16'($urandom), 16'($urandom)};
  endfunction

  // EAST READY
  int ready_percent = 100;
  bit ready_low = 1'b0;

  always @(posedge clk_mod)
    m_axis_tready <= !ready_low && $urandom_range(99) < ready_percent;

  task automatic stall_east(input int cycles);
    ready_low = 1'b1;
    repeat (cycles) @(posedge clk_mod);
    ready_low = 1'b0;
  endtask

  // EAST SCOREBOARD
  int unsigned expect_offset [CARRIERS];
  int unsigned expect_count [CARRIERS];
  int unsigned position [CARRIERS];
  logic [WINDOW-1:0] candidates [CARRIERS];
  int unsigned skipped [CARRIERS];       // settled skips of earlier modulator resets
  int unsigned received [CARRIERS];
  int restart_request = 0;
  int restart_done = 0;
  int gap_request = 0;
  int gap_done = 0;
  int freeze_request = 0;
  int freeze_done = 0;
  int late_allowed = 0;
  int late_beats = 0;
  bit frozen = 1'b0;
  int audit_request = 0;
  int audit_done = 0;
  int audit_allowed = 0;
  int expect_left = 0;                   // REs still to come in this epoch
  int outputs_total = 0;
  int outputs_epoch = 0;
  longint last_output_cycle = 0;
  int watch_output = -1;                 // outputs_epoch value whose carrier is noted
  int watch_carrier = -1;

  logic compare_valid = 1'b0;
  logic compare_match = 1'b0;
  logic compare_filler = 1'b0;
  logic compare_wrap = 1'b0;
  logic compare_partial = 1'b0;
  logic tag_valid = 1'b0;
  int tag_carrier = 0;
  int unsigned tag_index = 0;
  logic [5:0] tag_upper = '0;            // m_axis_tdata[47:42], tag bits [15:10]
  logic [2:0] tag_expected = '0;
  logic tag_at_change = 1'b0;

  function automatic int lowest(input logic [WINDOW-1:0] bits);
    for (int k = 0; k < WINDOW; k++)
      if (bits[k])
        return k;
    return WINDOW;
  endfunction

  // Only for the error text: where a wrong RE would have fitted further on.
  function automatic string found_later(input int carrier, input int unsigned next, input logic [48:0] beat);
    for (int unsigned i = next + 1; i < expect_count[carrier] && i < next + 4096; i++)
      if (case_expect[expect_offset[carrier] + i][48:0] == beat)
        return $sformatf(", which is RE %0d", i);
    return "";
  endfunction

  always @(posedge clk_mod) begin
    logic [48:0] beat;
    logic [63:0] entry;
    logic [WINDOW-1:0] matched;
    int carrier;
    int chosen;
    int unsigned next;
    int loss;
    int skips;
    int missing;

    compare_valid <= 1'b0;
    tag_valid <= 1'b0;

    if (restart_done != restart_request) begin
      if (frozen && late_beats > 0)
        $display("%0d east beats after the last reset", late_beats);
      for (int c = 0; c < CARRIERS; c++) begin
        expect_offset[c] = case_sizes[68 + c];
        expect_count[c] = case_sizes[4 + c];
        position[c] = 0;
        candidates[c] = 1;
        skipped[c] = 0;
        received[c] = 0;
      end
      frozen = 1'b0;
      outputs_epoch = 0;
      expect_left = expect_total;
      restart_done = restart_request;
    end
    // A new gap opens from the earliest place the stream can have reached, and what the gap before it
    // skipped is settled there.
    if (gap_done != gap_request) begin
      loss = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        loss += lowest(candidates[c]);
        position[c] += lowest(candidates[c]);
        skipped[c] += lowest(candidates[c]);
        candidates[c] = '1;
      end
      if (loss > LOSS_MAX)
        report_error($sformatf("one modulator reset lost %0d REs, %0d allowed", loss, LOSS_MAX));
      gap_done = gap_request;
    end
    if (audit_done != audit_request) begin
      loss = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (expect_count[c] == 0)
          continue;
        skips = int'(skipped[c]) + lowest(candidates[c]);
        missing = int'(expect_count[c]) - int'(position[c]) - lowest(candidates[c]);
        if (missing < 0)
          missing = 0;
        if (skips + missing > 0)
          $display("carrier %0d: %0d REs skipped, %0d missing at the end", c, skips, missing);
        loss += skips + missing;
      end
      if (loss > audit_allowed)
        report_error($sformatf("%0d expected REs never arrived, %0d allowed", loss, audit_allowed));
      audit_done = audit_request;
    end
    if (freeze_done != freeze_request) begin
      frozen = 1'b1;
      late_beats = 0;
      freeze_done = freeze_request;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      beat = {m_axis_tlast, m_axis_tdata};
      carrier = port_to_case[beat[37:32]];
      beat[37:32] = 6'(carrier);
      outputs_total++;
      outputs_epoch++;
      if (outputs_epoch == watch_output)
        watch_carrier = carrier;
      last_output_cycle = mod_cycles;
      progress_time = $realtime;

      if (frozen) begin
        late_beats++;
        if (late_beats == late_allowed + 1)
          report_error($sformatf("east beats go on after the reset, at most %0d allowed", late_allowed));
      end

      matched = '0;
      for (int k = 0; k < WINDOW; k++)
        if (candidates[carrier][k] && position[carrier] + k < expect_count[carrier]
            && case_expect[expect_offset[carrier] + position[carrier] + k][48:0] == beat)
          matched[k] = 1'b1;
      chosen = lowest(matched != '0 ? matched : candidates[carrier]);
      next = position[carrier] + chosen;
      entry = next < expect_count[carrier] ? case_expect[expect_offset[carrier] + next] : '0;

      if (next >= expect_count[carrier])
        report_error($sformatf("unexpected RE %013h for carrier %0d after its %0d expected", beat, carrier, expect_count[carrier]));
      else if (matched == '0)
        report_error($sformatf("carrier %0d RE %0d: got %013h, expected %013h%s", carrier, next, beat, entry[48:0],
                               found_later(carrier, next, beat)));

      compare_valid <= 1'b1;
      compare_match <= matched != '0;
      compare_filler <= entry[49];
      compare_wrap <= entry[50];
      compare_partial <= next < expect_count[carrier] && partial_mark[expect_offset[carrier] + next];
      if (next < expect_count[carrier]) begin
        tag_valid <= 1'b1;
        tag_carrier <= carrier;
        tag_index <= next;
        tag_upper <= m_axis_tdata[47:42];
        tag_expected <= tag_kind[expect_offset[carrier] + next];
        tag_at_change <= tag_change[expect_offset[carrier] + next];
      end
      if (matched != '0)
        candidates[carrier] = matched;
      if (next < expect_count[carrier])
        expect_left--;
      position[carrier]++;
      received[carrier]++;
    end
  end

  task automatic restart_scoreboard();
    restart_request++;
    while (restart_done != restart_request)
      @(posedge clk_mod);
  endtask

  // Loss is what a stream skipped after a modulator reset plus what never arrived at its end.
  task automatic audit(input int loss_allowed);
    audit_allowed = loss_allowed;
    audit_request++;
    while (audit_done != audit_request)
      @(posedge clk_mod);
  endtask

  task automatic wait_quiet(input int cycles);
    while (mod_cycles - last_output_cycle < longint'(cycles))
      @(posedge clk_mod);
  endtask

  // ASSERTIONS
  // Every check below is an implication, which passes vacuously on a clock where its antecedent is
  // false. Each is paired with a cover of its antecedent under the same disable condition, as in
  // Q&A: Vacuity & Correctness, "Why pair cover properties with assert properties?", and in Vacuous
  // Success in SVA Implication, "Writing the Cover That Proves an Assertion Checked Something" and "An
  // Assertion Under Reset for the Whole Test". The simulator does not count covers, so the bench counts
  // each antecedent itself and fails a run in which a count stays at zero.
  // A reset pin held low from time zero has no falling edge, so the reset synchronizers act only on
  // their first clock edge, and the ports are not judged before it.
  bit core_reset_acted = 1'b0;
  bit mod_reset_acted = 1'b0;
  always @(posedge clk_core)
    if (!rst_core_n)
      core_reset_acted <= 1'b1;
  always @(posedge clk_mod)
    if (!rst_mod_n)
      mod_reset_acted <= 1'b1;

  int west_hold_hits = 0;
  int east_hold_hits = 0;
  int west_reset_hits = 0;
  int east_reset_hits = 0;
  int filler_hits = 0;
  int wrap_hits = 0;
  int partial_hits = 0;
  int error_start_hits = 0;
  int error_end_hits = 0;

  // west handshake
  west_hold_check: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tuser) && $stable(s_axis_tlast))
    else report_error("s_axis beat changed or withdrawn before it was accepted");
  west_hold_cover: cover property (@(posedge clk_core) disable iff (!rst_core_n) s_axis_tvalid && !s_axis_tready);
  always @(posedge clk_core)
    if (rst_core_n && s_axis_tvalid && !s_axis_tready)
      west_hold_hits++;

  // east handshake
  east_hold_check: assert property (@(posedge clk_mod) disable iff (!rst_mod_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast))
    else report_error("m_axis beat changed or withdrawn before it was accepted");
  east_hold_cover: cover property (@(posedge clk_mod) disable iff (!rst_mod_n) m_axis_tvalid && !m_axis_tready);
  always @(posedge clk_mod)
    if (rst_mod_n && m_axis_tvalid && !m_axis_tready)
      east_hold_hits++;

  // no west handshake in core reset
  west_reset_check: assert property (@(posedge clk_core) core_reset_acted && !rst_core_n && s_axis_tvalid |-> !s_axis_tready)
    else report_error("s_axis accepted a beat while rst_core_n was asserted");
  west_reset_cover: cover property (@(posedge clk_core) core_reset_acted && !rst_core_n && s_axis_tvalid);
  always @(posedge clk_core)
    if (core_reset_acted && !rst_core_n && s_axis_tvalid)
      west_reset_hits++;

  // no east handshake in modulator reset
  east_reset_check: assert property (@(posedge clk_mod) mod_reset_acted && !rst_mod_n && m_axis_tready |-> !m_axis_tvalid)
    else report_error("m_axis offered a beat while rst_mod_n was asserted");
  east_reset_cover: cover property (@(posedge clk_mod) mod_reset_acted && !rst_mod_n && m_axis_tready);
  always @(posedge clk_mod)
    if (mod_reset_acted && !rst_mod_n && m_axis_tready)
      east_reset_hits++;

  // west port held through the core reset synchronizer
  // The synchronizer releases on the second clk_core edge after rst_core_n rises, and the tready
  // flop leaves its synchronous reset one edge later, so the port is low at the first three edges.
  int core_release_edges = 3;
  int west_release_hits = 0;
  always @(posedge clk_core)
    if (!rst_core_n)
      core_release_edges <= 0;
    else if (core_release_edges < 3)
      core_release_edges <= core_release_edges + 1;

  west_release_check: assert property (@(posedge clk_core) core_reset_acted && rst_core_n && core_release_edges < 3
      |-> !s_axis_tready)
    else report_error("s_axis_tready high within the two clk_core cycles of the core reset synchronizer");
  west_release_cover: cover property (@(posedge clk_core) core_reset_acted && rst_core_n && core_release_edges < 3);
  always @(posedge clk_core)
    if (core_reset_acted && rst_core_n && core_release_edges < 3)
      west_release_hits++;

  // filler count
  filler_check: assert property (@(posedge clk_mod) compare_valid && compare_filler |-> compare_match)
    else report_error("RE read across skipped NULL positions differs from the model");
  filler_cover: cover property (@(posedge clk_mod) compare_valid && compare_filler);
  always @(posedge clk_mod)
    if (compare_valid && compare_filler)
      filler_hits++;

  // wrap at N_cb
  wrap_check: assert property (@(posedge clk_mod) compare_valid && compare_wrap |-> compare_match)
    else report_error("RE read across the wrap at N_cb differs from the model");
  wrap_cover: cover property (@(posedge clk_mod) compare_valid && compare_wrap);
  always @(posedge clk_mod)
    if (compare_valid && compare_wrap)
      wrap_hits++;

  // partly filled last word and the block after it
  partial_check: assert property (@(posedge clk_mod) compare_valid && compare_partial |-> compare_match)
    else report_error("RE of a partly filled last grid word, or of the next block's first word, differs from the model");
  partial_cover: cover property (@(posedge clk_mod) compare_valid && compare_partial);
  always @(posedge clk_mod)
    if (compare_valid && compare_partial)
      partial_hits++;

  // tag bits [11:10] and [15:12]
  // Every RE is checked on these bits alone, whether or not its whole word matched. The covers by
  // kind below stand for the boundary values of the check, as in Q&A: Vacuity & Correctness, "Why pair
  // cover properties with assert properties?".
  int tag_checks = 0;
  int tag_hits [TAG_KINDS] = '{default: 0};

  function automatic int kind_of(input logic [2:0] expected);
    return expected[2] ? TAG_REFERENCE : int'(expected[1:0]);
  endfunction

  function automatic string tag_text(input int kind);
    if (kind < TAG_REFERENCE)
      return {"a ", tag_kind_name[kind], " data RE"};
    if (kind == TAG_REFERENCE_CHANGE)
      return "a reference RE between data REs of two modulations";
    return kind == TAG_REFERENCE ? "a reference RE" : "a reference RE among 16QAM to 256QAM data";
  endfunction

  tag_modulation_check: assert property (@(posedge clk_mod)
      tag_valid |-> tag_upper[1:0] == (tag_expected[2] ? 2'd0 : tag_expected[1:0]))
    else report_error($sformatf("carrier %0d RE %0d: tag bits [11:10] are %0d, expected %0d for %s", $sampled(tag_carrier),
                                $sampled(tag_index), $sampled(tag_upper[1:0]), $sampled(tag_expected[2]) ? 2'd0
                                : $sampled(tag_expected[1:0]), tag_text(kind_of($sampled(tag_expected)))));
  tag_reserved_check: assert property (@(posedge clk_mod) tag_valid |-> tag_upper[5:2] == 4'd0)
    else report_error($sformatf("carrier %0d RE %0d: tag bits [15:12] are %04b, expected 0000 for %s", $sampled(tag_carrier),
                                $sampled(tag_index), $sampled(tag_upper[5:2]), tag_text(kind_of($sampled(tag_expected)))));
  tag_cover: cover property (@(posedge clk_mod) tag_valid);
  always @(posedge clk_mod)
    if (tag_valid) begin
      tag_checks++;
      tag_hits[kind_of(tag_expected)]++;
      if (tag_expected[2] && tag_expected[1:0] != 2'd0)
        tag_hits[TAG_REFERENCE_QAM]++;
      if (tag_at_change)
        tag_hits[TAG_REFERENCE_CHANGE]++;
    end

  // AHB ERROR takes two cycles
  error_start_check: assert property (@(posedge hclk) disable iff (!hresetn)
      ahb_resp && !ahb_readyout |=> ahb_resp && ahb_readyout)
    else report_error("AHB ERROR did not complete in its second cycle");
  error_start_cover: cover property (@(posedge hclk) disable iff (!hresetn) ahb_resp && !ahb_readyout);
  always @(posedge hclk)
    if (hresetn && ahb_resp && !ahb_readyout)
      error_start_hits++;

  error_end_check: assert property (@(posedge hclk) disable iff (!hresetn)
      ahb_resp && ahb_readyout |-> $past(ahb_resp && !ahb_readyout))
    else report_error("AHB ERROR completed without its first cycle");
  error_end_cover: cover property (@(posedge hclk) disable iff (!hresetn) ahb_resp && ahb_readyout);
  always @(posedge hclk)
    if (hresetn && ahb_resp && ahb_readyout)
      error_end_hits++;

  // END OF RUN
  function automatic void count_cover(input string name, input int hits);
    $display("cover %-12s %0d", name, hits);
    if (hits == 0)
      report_error($sformatf("antecedent %s never fired, so its assertion checked nothing", name));
  endfunction

  // A kind of RE that the case holds must have been checked, and so must some data RE in every run.
  function automatic void count_tag_kinds();
    for (int k = 0; k < TAG_KINDS; k++) begin
      $display("cover %-17s %0d, %0d in the case", {"tag_", tag_kind_name[k].tolower()}, tag_hits[k], tag_case_count[k]);
      if (tag_hits[k] == 0 && tag_case_count[k] > 0)
        report_error($sformatf("tag bits [11:10] never checked on %s, which the case holds", tag_text(k)));
    end
    if (tag_hits[0] + tag_hits[1] + tag_hits[2] + tag_hits[3] == 0)
      report_error("tag bits [11:10] never checked on a data RE");
  endfunction

  // Every run judges STATUS[4] in reset and after each reset. The runs with a framing error judge it
  // after the error, and those that also clear the flag or reset another domain judge that too.
  function automatic bit live_required(input int kind);
    case (kind)
      LIVE_IN_RESET, LIVE_AFTER_RESET: return 1'b1;
      LIVE_ERROR: return test_name inside {"backpressure", "reset_core", "reset_mod", "reset_ahb"};
      LIVE_CLEAR: return test_name inside {"backpressure", "reset_core"};
      LIVE_KEPT: return test_name inside {"reset_mod", "reset_ahb"};
      default: return test_name == "reset_core";
    endcase
  endfunction

  function automatic void count_live_kinds();
    for (int k = 0; k < LIVE_KINDS; k++) begin
      $display("cover %-17s %0d", {"live_", live_kind_name[k]}, live_hits[k]);
      if (live_hits[k] == 0 && live_required(k))
        report_error($sformatf("STATUS[4] never judged %s", live_kind_text[k]));
    end
    $display("cover live_unjudged     %0d reads, %0d of %0d completion cycles", live_unjudged,
             live_completions_unjudged, live_completions);
    $display("cover %-12s %0d of %0d resets", "live_reset", resets_with_status, resets_released);
    if (resets_with_status != resets_released || resets_released == 0)
      report_error($sformatf("STATUS[4] judged after %0d of %0d resets", resets_with_status, resets_released));
  endfunction

  function automatic void end_run();
    ending = 1'b1;
    count_cover("west_hold", west_hold_hits);
    count_cover("east_hold", east_hold_hits);
    count_cover("west_reset", west_reset_hits);
    count_cover("east_reset", east_reset_hits);
    count_cover("west_release", west_release_hits);
    count_cover("filler", filler_hits);
    count_cover("wrap", wrap_hits);
    count_cover("partial", partial_hits);
    count_cover("error_start", error_start_hits);
    count_cover("error_end", error_end_hits);
    count_cover("tag", tag_checks);
    count_tag_kinds();
    count_live_kinds();
    $display("cover %-12s %0d of %0d resets", "id_reset", resets_with_id, resets_released);
    if (resets_with_id != resets_released || resets_released == 0)
      report_error($sformatf("ID (%03h) read after %0d of %0d resets", REG_ID, resets_with_id, resets_released));
    $display("run %s: %0d beats in, %0d REs out, %0d core cycles, %0.1f ns", test_name, beats_accepted, outputs_total,
             core_cycles, $realtime);
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime - progress_time > STALL_LIMIT_NS) begin
        report_error($sformatf("watchdog: no beat moved for %0.0f ns", $realtime - progress_time));
        end_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        report_error("watchdog: run time limit reached");
        end_run();
      end
    end
  end

  // TRAFFIC
  task automatic configure_case(input bit with_spare);
    int index;
    for (int i = 0; i < setup_commands; i++) begin
      index = configure_backwards ? setup_commands - 1 - i : i;
      configure(case_to_port[case_commands[index][133:128]], case_commands[index][127:0], case_commands[index][136]);
    end
    if (with_spare)
      configure(spare_carrier, {32'h1, 32'h0, 32'h0, 32'h1}, 1'b0);
    commands_completed = setup_commands;
  endtask

  // Commands after the setup wait for their carrier's REs, and the driver holds the beats behind them.
  task automatic issue_commands();
    int carrier;
    for (int i = setup_commands; i < command_count; i++) begin
      carrier = int'(case_commands[i][133:128]);
      while (received[carrier] < case_commands[i][191:160])
        @(posedge clk_mod);
      configure(case_to_port[carrier], case_commands[i][127:0], case_commands[i][136]);
      commands_completed = i + 1;
    end
  endtask

  task automatic start_traffic_now(input bit with_spare);
    restart_scoreboard();
    configure_case(with_spare);
    flush_driver(1'b1, 1'b0);
    fork
      issue_commands();
    join_none
  endtask

  task automatic finish_traffic();
    while (expect_left > 0 || beat_index < beat_count)
      @(posedge clk_mod);
    wait_quiet(200);
    audit(0);
  endtask

  task automatic stall_when(input int outputs);
    while (outputs_epoch < outputs)
      @(posedge clk_mod);
    stall_east(40);
  endtask

  // STATUS[3] follows the core only when a command completes, so one is run first.
  task automatic check_framing(input bit expected);
    logic [127:0] results;
    logic [31:0] status;
    run_command(OP_STATUS, 0, '0, results, 1'b0);
    read_register(REG_STATUS, status);
    if (status[3] !== expected || results[31] !== expected)
      report_error($sformatf("framing flag reads %0d in STATUS and %0d in RESULT3, expected %0d", status[3], results[31],
                             expected));
  endtask

  // RESULT0 of a STATUS command: [1] active, [2] data, [3] loading, [4] idle
  task automatic carrier_state(input int carrier, output logic [3:0] state);
    logic [127:0] results;
    run_command(OP_STATUS, carrier, '0, results, 1'b0);
    state = results[100:97];
  endtask

  // Once every beat is in and neither a block nor a load is left upstream, a carrier with more REs
  // to come than its idle tail must have labels in the grid or the readout's word buffer.
  task automatic check_state(input int carrier, input int outstanding);
    logic [3:0] state;
    carrier_state(carrier, state);
    if (state[3] !== !(|state[2:0]))
      report_error($sformatf("STATUS of carrier %0d gave %04b for idle, loading, data, active", carrier, state));
    else if (beat_index >= beat_count && state[2] === 1'b0 && state[0] === 1'b0 && outstanding > IDLE_TAIL_MAX
             && state[1] !== 1'b1)
      report_error($sformatf("carrier %0d has %0d REs to come but STATUS gave %04b for idle, loading, data, active",
                             carrier, outstanding, state));
  endtask

  task automatic check_idle(input int carrier);
    logic [3:0] state;
    carrier_state(carrier, state);
    if (state !== 4'b1000)
      report_error($sformatf("STATUS of drained carrier %0d gave %04b for idle, loading, data, active", carrier, state));
  endtask

  // RESETS
  task automatic initial_reset();
    logic [31:0] value;
    bit error;
    flush_driver(1'b1, 1'b1);
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    read_register(REG_STATUS, value);
    if (!value[0])
      report_error("STATUS does not show the core in reset");
    ahb_access(1'b1, REG_COMMAND, {18'h0, 6'd0, 4'h0, OP_STATUS}, value, error);
    if (!error)
      report_error("COMMAND write while the core is in reset got OKAY");
    flush_driver(1'b0, 1'b0);
    #3.3 rst_mod_n = 1'b1;
    #5.1 rst_core_n = 1'b1;
    resets_released++;
    wait_core_running();
    check_status_after_reset(1'b0);
    check_registers();
  endtask

  task automatic check_registers();
    logic [31:0] value;
    logic [127:0] results;
    bit error;
    check_id(1'b0);
    write_register(REG_SCRATCH, 32'hA5C3_0F96);
    read_register(REG_SCRATCH, value);
    if (value !== 32'hA5C3_0F96)
      report_error($sformatf("SCRATCH read back %08h", value));

    // other sizes, read-only and unmapped words
    ahb_access(1'b1, REG_SCRATCH, 32'h0, value, error, 1'b0, 3'b000);
    if (!error)
      report_error("byte write got OKAY");
    ahb_access(1'b0, REG_ID, 32'h0, value, error, 1'b0, 3'b001);
    if (!error)
      report_error("halfword read got OKAY");
    write_register(REG_ID, 32'h0);
    check_id(1'b0);
    read_register(12'hFFC, value);
    if (value !== 32'h0)
      report_error($sformatf("unmapped word read %08h", value));
    read_register(REG_SCRATCH, value);
    if (value !== 32'hA5C3_0F96)
      report_error($sformatf("SCRATCH changed to %08h by a refused write", value));

    // second command and an operand write while busy
    write_register(REG_DATA0, 32'h1357_9BDF);
    start_command(OP_SNAPSHOT);
    ahb_access(1'b1, REG_DATA0, 32'h2468_ACE0, value, error);
    if (error)
      report_error("DATA0 write while a command is busy got ERROR");
    ahb_access(1'b1, REG_COMMAND, {18'h0, 6'd0, 4'h0, OP_SNAPSHOT}, value, error);
    if (!error)
      report_error("COMMAND write while a command is busy got OKAY");
    wait_core_running();
    read_register(REG_DATA0, value);
    if (value !== 32'h1357_9BDF)
      report_error($sformatf("DATA0 reads %08h after a write while busy, which must be ignored", value));
    read_register(REG_COMMAND, value);
    if (value !== {28'h0, OP_SNAPSHOT})
      report_error($sformatf("COMMAND reads %08h after a refused write", value));

    // opcodes
    run_command(4'd5, 0, '0, results, 1'b0);
    if (!results[96] || !results[30])
      report_error($sformatf("unknown opcode not refused, RESULT0 %08h RESULT3 %08h", results[127:96], results[31:0]));
    read_register(REG_COMMAND, value);
    if (value !== 32'h0000_0005)
      report_error($sformatf("COMMAND reads %08h after opcode 5", value));
    run_command(OP_STATUS, 7, '0, results, 1'b0);
    if (results[100:97] !== 4'b1000)
      report_error($sformatf("STATUS of an unused carrier gave RESULT0 %08h", results[127:96]));
  endtask

  task automatic start_command(input logic [3:0] opcode);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, REG_COMMAND, {18'h0, 6'd0, 4'h0, opcode}, unused, error);
    if (error)
      report_error($sformatf("command %0d got ERROR", opcode));
  endtask

  // Each reset starts at the current time, which the callers keep off every clock edge, except that
  // hresetn alone changes on a falling hclk edge as the fabric drives it. With a core reset the spare
  // block is offered at once, so the first core edge after release already carries a beat, and the
  // first hclk edge after release always samples an AHB address phase. After hresetn alone that first
  // transfer is a SCRATCH write, or a SNAPSHOT written to COMMAND when command_first is set.
  task automatic pulse_resets_now(input bit core, input bit modulator, input bit host, input bit command_first);
    logic [31:0] value;
    bit error;
    if (core) begin
      late_allowed = modulator ? 0 : LOSS_MAX;
      freeze_request++;
    end else if (modulator) begin
      gap_request++;
    end
    if (host) begin
      while (ahb_taken)
        @(negedge hclk);
      ahb_taken = 1'b1;
    end

    if (host && !core && !modulator) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (int'(RESET_NS / HCLK_PERIOD_NS)) @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      hresetn = !host;
      rst_core_n = !core;
      rst_mod_n = !modulator;
      if (core) begin
        driver_spare = 1'b1;
        driver_on = 1'b1;
        flush_request++;
      end
      #(RESET_NS);
      rst_core_n = 1'b1;
      rst_mod_n = 1'b1;
      if (host) begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    end
    resets_released++;

    if (host && command_first) begin
      ahb_taken = 1'b0;
      ahb_access(1'b1, REG_COMMAND, {18'h0, 6'd0, 4'h0, OP_SNAPSHOT}, value, error, 1'b1);
      if (error)
        report_error("COMMAND write in the first cycle after the AHB reset got ERROR");
    end else if (host) begin
      ahb_taken = 1'b0;
      ahb_access(1'b1, REG_SCRATCH, 32'h5A3C_F069, value, error, 1'b1);
      if (error)
        report_error("SCRATCH write in the first cycle after the AHB reset got ERROR");
      read_register(REG_SCRATCH, value);
      if (value !== 32'h5A3C_F069)
        report_error($sformatf("SCRATCH read back %08h after the AHB reset", value));
    end else begin
      check_id(1'b1);
    end

    if (core) begin
      while (beat_index < 3 || s_axis_tvalid)
        @(posedge clk_core);
    end
    wait_core_running();
    check_id(1'b0);
    check_status_after_reset(!core);
  endtask

  // STEPS
  // Traffic starts and reset pulses run in this one process and the runs only post them. The
  // simulator inlines a task at every call, and the runs would otherwise grow too large to compile.
  int step_request = 0;
  int step_done = 0;
  bit step_is_reset;
  logic [3:0] step_flags;
  int step_idle_carrier = -1;            // idle check instead, for carriers 0 to 63
  bit idle_taken = 1'b0;

  initial begin
    forever begin
      wait (step_request != step_done);
      if (step_idle_carrier >= 0)
        check_idle(step_idle_carrier);
      else if (step_is_reset)
        pulse_resets_now(step_flags[0], step_flags[1], step_flags[2], step_flags[3]);
      else
        start_traffic_now(step_flags[0]);
      step_done = step_request;
    end
  end

  task automatic post_step(input bit is_reset, input logic [3:0] flags);
    step_idle_carrier = -1;
    step_is_reset = is_reset;
    step_flags = flags;
    step_request++;
    wait (step_done == step_request);
  endtask

  // Idle checks are posted here too, because several run tasks would otherwise each inline a whole
  // command. The run process and a forked check can post one at the same time.
  task automatic expect_idle(input int carrier);
    while (idle_taken)
      @(negedge hclk);
    idle_taken = 1'b1;
    step_idle_carrier = carrier;
    step_request++;
    wait (step_done == step_request);
    step_idle_carrier = -1;
    idle_taken = 1'b0;
  endtask

  task automatic start_traffic(input bit with_spare);
    post_step(1'b0, {3'b000, with_spare});
  endtask

  task automatic pulse_resets(input bit core, input bit modulator, input bit host, input bit command_first = 1'b0);
    post_step(1'b1, {command_first, host, modulator, core});
  endtask

  // Waits until enough east beats have moved, then until a time off every clock edge.
  task automatic mid_traffic(input int outputs);
    while (outputs_epoch < outputs)
      @(posedge clk_mod);
    #0.37;
  endtask

  // Holds the east port until the FIFO has filled, opens it, and waits the given time, so that a reset
  // started next lands in a chosen phase of the FIFO transfers that follow.
  task automatic open_east(input real delay_ns);
    ready_low = 1'b1;
    while (!m_axis_tvalid)
      @(posedge clk_mod);
    repeat (24 + $urandom_range(15)) @(posedge clk_mod);
    #0.1 ready_low = 1'b0;
    #(0.2 + delay_ns);
  endtask

  // LIVE FRAMING FLAG STEPS
  // Each step raises the flag with a framing error on the spare carrier, runs a STATUS command and a
  // CLEAR, raises the flag again and asserts the core reset at a random phase against hclk, with STATUS
  // read in every hclk cycle around each event. In a race step the reset falls after the last clk_core
  // edge before an hclk edge, so that edge still samples the flag set, and a bare synchronizer would
  // show STATUS[0] and STATUS[4] together one cycle later. In the other steps the flag is cleared
  // before that edge, where a single stage would already show it cleared.
  localparam int LIVE_STEPS = 12;
  localparam real PHASE_MARGIN_NS = 0.01;

  function automatic void set_framing_beat();
    framing_beat = 0;
    while (case_beats[framing_beat][48])
      framing_beat++;
  endfunction

  task automatic raise_flag();
    int waited;
    while (s_axis_tvalid || probe_left > 0)
      @(posedge clk_core);
    probe_carrier = spare_carrier;
    probe_framing = 1'b1;
    @(posedge hclk);
    #0.1;
    fork
      status_burst(10, 1'b0, 4'd0);
      begin
        @(posedge hclk);
        #(0.1 + 0.001 * $urandom_range(3800));
        probe_left = 3;
      end
    join
    waited = 0;
    while ((probe_left > 0 || s_axis_tvalid || $realtime < live_new_from) && waited < 100) begin
      @(posedge hclk);
      waited++;
    end
    probe_framing = 1'b0;
    if (waited == 100)
      report_error("framing error on the spare carrier not certain after 100 hclk cycles");
    if (live_last_value[3])
      report_error("STATUS[3] reads 1 after a framing error with no command completed since the flag was cleared");
  endtask

  task automatic live_command(input logic [3:0] opcode, input int reads);
    int completions;
    while (command_taken)
      @(negedge hclk);
    command_taken = 1'b1;
    completions = live_completions;
    status_burst(reads, 1'b1, opcode);
    command_taken = 1'b0;
    if (live_completions == completions)
      report_error($sformatf("STATUS[3] did not follow the flag when command %0d completed", opcode));
    wait_core_running();
  endtask

  task automatic reset_at_phase(input bit race);
    real edge_next;
    real core_last;
    real start;
    real span;
    real phase;
    real offset;
    @(posedge hclk);
    #0.1;
    fork
      status_burst(6, 1'b0, 4'd0);
      begin
        @(posedge hclk);
        @(posedge hclk);
        edge_next = $realtime + HCLK_PERIOD_NS;
        core_last = last_core_rise;
        while (core_last + core_period < edge_next - PHASE_MARGIN_NS)
          core_last += core_period;
        if (race && edge_next - core_last > 4.0 * PHASE_MARGIN_NS) begin
          start = core_last + PHASE_MARGIN_NS;
          span = edge_next - core_last - 2.0 * PHASE_MARGIN_NS;
        end else begin
          start = $realtime + PHASE_MARGIN_NS;
          span = core_last - $realtime - 2.0 * PHASE_MARGIN_NS;
        end
        phase = start + span * real'($urandom_range(1000)) / 1000.0;

        // clear of every clk_core edge
        offset = phase - last_core_rise;
        offset -= core_period * $floor(offset / core_period);
        if (offset < PHASE_MARGIN_NS)
          phase += PHASE_MARGIN_NS;
        else if (core_period - offset < PHASE_MARGIN_NS)
          phase -= PHASE_MARGIN_NS;
        #(phase - $realtime);
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
  endtask

  task automatic live_step(input bit race);
    raise_flag();
    live_command(OP_STATUS, 14);
    live_command(OP_CLEAR, 16);
    raise_flag();
    reset_at_phase(race);
  endtask

  // RUNS
  task automatic run_plain();
    start_traffic(1'b0);
    stall_when(expect_total / 4);
    finish_traffic();
  endtask

  task automatic measure_window(input int window, output real ratio, output longint cycles, output longint data_res);
    longint cycles_first;
    longint cycles_last;
    longint res_first;
    longint res_last;
    snapshot(cycles_first, res_first);
    repeat (window) @(posedge clk_core);
    snapshot(cycles_last, res_last);
    cycles = 32'(cycles_last - cycles_first);
    data_res = 32'(res_last - res_first);
    ratio = real'(data_res) / real'(cycles);
    $display("window %0d to %0d core cycles, %0d data REs", cycles_first, cycles_last, data_res);
  endtask

  task automatic measure(input string figure, input int start_beats, input int start_outputs, input int window,
                         output real ratio, output longint cycles, output longint data_res);
    real start_ns;
    while (beats_accepted < start_beats || outputs_epoch < start_outputs)
      @(posedge clk_mod);
    start_ns = $realtime;
    measure_window(window, ratio, cycles, data_res);
    $display("FIGURE %s %0.4f", figure, ratio);
    $display("FIGURE %s_start_ns %0.1f", figure, start_ns);
    $display("FIGURE %s_end_ns %0.1f", figure, $realtime);
  endtask

  // WORKLOAD PHASES
  // Every phase after the first waits behind idle updates of its carriers, so it starts with idle
  // slots and an empty grid. Its condition is read from the first beat of each of its blocks.
  localparam int PHASES_MAX = 8;
  localparam int WARM_UP_CYCLES = 4000;
  localparam int WINDOW_CYCLES = 24000;

  int phase_count = 0;
  int phase_start [PHASES_MAX + 1];
  int phase_k_low [PHASES_MAX];
  int phase_k_high [PHASES_MAX];
  int phase_e_low [PHASES_MAX];
  int phase_e_high [PHASES_MAX];
  logic [CARRIERS-1:0] phase_carriers [PHASES_MAX];

  function automatic void find_phases();
    int phase;
    int k;
    int e;
    bit block_start;
    phase_count = 1;
    phase_start[0] = 0;
    for (int i = setup_commands; i < command_count; i++)
      if (int'(case_commands[i][223:192]) != phase_start[phase_count - 1]) begin
        if (phase_count == PHASES_MAX)
          report_error($sformatf("case %s has more than %0d phases", case_name, PHASES_MAX));
        else begin
          phase_start[phase_count] = int'(case_commands[i][223:192]);
          phase_count++;
        end
      end
    phase_start[phase_count] = beat_count;

    phase = -1;
    block_start = 1'b1;
    for (int i = 0; i < beat_count; i++) begin
      if (i == phase_start[phase + 1]) begin
        phase++;
        phase_k_low[phase] = 1 << 13;
        phase_k_high[phase] = 0;
        phase_e_low[phase] = 1 << 17;
        phase_e_high[phase] = 0;
        phase_carriers[phase] = '0;
      end
      if (block_start) begin
        k = int'(case_beats[i][67:55]);
        e = int'(case_beats[i][90:74]);
        phase_k_low[phase] = k < phase_k_low[phase] ? k : phase_k_low[phase];
        phase_k_high[phase] = k > phase_k_high[phase] ? k : phase_k_high[phase];
        phase_e_low[phase] = e < phase_e_low[phase] ? e : phase_e_low[phase];
        phase_e_high[phase] = e > phase_e_high[phase] ? e : phase_e_high[phase];
        phase_carriers[phase][case_beats[i][54:49]] = 1'b1;
      end
      block_start = case_beats[i][48];
    end
  endfunction

  function automatic string phase_text(input int phase);
    string sizes;
    string lengths;
    sizes = phase_k_low[phase] == phase_k_high[phase] ? $sformatf("K %0d", phase_k_low[phase])
            : $sformatf("K %0d to %0d", phase_k_low[phase], phase_k_high[phase]);
    lengths = phase_e_low[phase] == phase_e_high[phase] ? $sformatf("E %0d in every block", phase_e_low[phase])
              : $sformatf("E %0d to %0d", phase_e_low[phase], phase_e_high[phase]);
    return $sformatf("%s, %s, %0d carriers at 256QAM", sizes, lengths, $countones(phase_carriers[phase]));
  endfunction

  // The figure is the least over the phases with equal E. A phase with E not all equal is printed
  // against the rate that the specification gives for it.
  task automatic run_workload();
    real ratio;
    real least;
    real least_start_ns;
    real least_end_ns;
    real start_ns;
    longint cycles;
    longint data_res;
    least = 2.0;
    find_phases();
    start_traffic(1'b0);
    fork
      stall_when(16);
    join_none
    for (int phase = 0; phase < phase_count; phase++) begin
      while (beat_index <= phase_start[phase])
        @(posedge clk_core);
      repeat (WARM_UP_CYCLES) @(posedge clk_core);
      start_ns = $realtime;
      measure_window(WINDOW_CYCLES, ratio, cycles, data_res);
      if (beat_index >= phase_start[phase + 1])
        report_error($sformatf("workload phase %0d ran out of blocks before its window ended", phase));
      if (phase_e_low[phase] == phase_e_high[phase]) begin
        $display("workload phase %0d (%s): %0.4f data REs per core cycle", phase, phase_text(phase), ratio);
        if (ratio < least) begin
          least = ratio;
          least_start_ns = start_ns;
          least_end_ns = $realtime;
        end
      end else begin
        // With E not all equal the specification gives no bound (section Throughput).
        $display("workload phase %0d (%s): %0.4f data REs per core cycle, no bound with E not all equal", phase,
                 phase_text(phase), ratio);
        $display("FIGURE unequal_data_re_per_cycle %0.4f", ratio);
      end
    end
    if (least > 1.0)
      report_error("the workload case has no phase with equal E");
    $display("FIGURE data_re_per_cycle %0.4f", least);
    $display("FIGURE data_re_per_cycle_start_ns %0.1f", least_start_ns);
    $display("FIGURE data_re_per_cycle_end_ns %0.1f", least_end_ns);
    finish_traffic();
  endtask

  // The rate with alternating carriers is printed with no bound. Its blocks lie far below the least
  // E at K = 40, so it shows how far the ingest's load latency holds short blocks back.
  task automatic run_switch();
    real ratio;
    longint cycles;
    longint data_res;
    start_traffic(1'b0);
    fork
      stall_when(16);
    join_none
    measure("switch_data_re_per_cycle", 12, 0, expect_data / 3, ratio, cycles, data_res);

    // long east holds against the trickle
    // Each hold outlasts the time the two carriers need to fill the FIFO, so the readout often
    // finishes its last word just as it is blocked, and the next word lands in an empty ring.
    while (beat_index < beat_count || expect_left > 0) begin
      stall_east(200 + $urandom_range(100));
      repeat (20 + $urandom_range(40)) @(posedge clk_mod);
    end
    finish_traffic();
  endtask

  // One beat in mid block also carries tlast, which must raise the framing flag and change nothing else.
  task automatic run_backpressure();
    logic [127:0] results;
    gap_percent = 30;
    ready_percent = 60;
    set_framing_beat();
    start_traffic(1'b0);
    stall_when(expect_total / 4);
    finish_traffic();
    check_framing(1'b1);
    run_command(OP_CLEAR, 0, '0, results, 1'b0);
    framing_beat = -1;
  endtask

  // The east port is held until every segment is full and the west port has stopped. The readout
  // then holds one word, so the carrier of the first RE after the 17 queued ones must report data.
  task automatic run_grid();
    logic [3:0] state [4];
    int accepted;
    start_traffic(1'b0);
    while (outputs_epoch < expect_total / 4)
      @(posedge clk_mod);
    ready_low = 1'b1;
    repeat (3000) @(posedge clk_mod);
    accepted = beats_accepted;
    repeat (1000) @(posedge clk_mod);
    if (beats_accepted != accepted && beat_index < beat_limit)
      report_error("west port still takes beats with the east port held and the segments full");
    for (int c = 0; c < 4; c++)
      carrier_state(c, state[c]);
    watch_carrier = -1;
    watch_output = outputs_epoch + LOSS_MAX + 1;
    ready_low = 1'b0;
    while (outputs_epoch < watch_output)
      @(posedge clk_mod);
    if (watch_carrier < 0 || watch_carrier > 3)
      report_error($sformatf("RE after the queued ones came from carrier %0d", watch_carrier));
    else if (state[watch_carrier][1] !== 1'b1 || state[watch_carrier][3] !== 1'b0)
      report_error($sformatf("carrier %0d held in the readout gave %04b for idle, loading, data, active", watch_carrier,
                             state[watch_carrier]));
    while (expect_left > held_res || beat_index < beat_limit)
      @(posedge clk_mod);
    wait_quiet(200);
    for (int c = 0; c < 4; c++)
      check_idle(c);
  endtask

  // PARTLY FILLED WORD BESIDE A DRAINED CARRIER
  // The case's last two blocks are held back until the rest has drained. Each is then stalled on
  // its full segment with a partly filled grid word, while blocks of every carrier without a
  // segment pass through the other slot. Such a carrier must then read idle, although that slot
  // still names it as the carrier of its closed word.
  localparam int PROBE_LABELS = 32;      // the spare block, E = 64 at QPSK
  int held_carriers [2];
  int held_res = 0;
  int held_labels [2];
  int held_first_beat [2];

  function automatic void hold_last_blocks();
    for (int i = 0, start = 0; i < beat_count; i++)
      if (case_beats[i][48]) begin
        held_first_beat[0] = held_first_beat[1];
        held_first_beat[1] = start;
        start = i + 1;
      end
    beat_limit = held_first_beat[0];
    held_res = 0;
    for (int k = 0; k < 2; k++) begin
      held_carriers[k] = int'(case_beats[held_first_beat[k]][54:49]);
      held_res += int'(case_sizes[4 + held_carriers[k]]);
      held_labels[k] = 0;
      for (int i = 0; i < int'(case_sizes[4 + held_carriers[k]]); i++)
        if (!case_expect[int'(case_sizes[68 + held_carriers[k]]) + i][38])
          held_labels[k]++;
    end
  endfunction

  // SNAPSHOT counts labels as they join a word, so a count that holds still over 1000 core cycles
  // means that the slots have stalled.
  task automatic wait_stalled(input logic [31:0] start, output logic [31:0] labels);
    longint cycles;
    longint value;
    logic [31:0] previous;
    snapshot(cycles, value);
    labels = 32'(value);
    do begin
      previous = labels;
      repeat (1000) @(posedge clk_core);
      snapshot(cycles, value);
      labels = 32'(value);
    end while (labels != previous || labels == start);
  endtask

  // Every block starts a new word of 8 labels, so a block stalled after a count of labels that
  // is not a multiple of 8 holds a partly filled word. Otherwise the east port is opened briefly
  // and the block stalls again further on.
  task automatic stall_partial(input int carrier, input logic [31:0] start, input int total, output logic [31:0] labels);
    int attempts;
    attempts = 0;
    forever begin
      wait_stalled(start, labels);
      if (int'(labels - start) >= total) begin
        report_error($sformatf("block of carrier %0d ended before it stalled in a partly filled word", carrier));
        break;
      end
      if ((labels - start) % 8 != 0)
        break;
      if (attempts == 8) begin
        report_error($sformatf("block of carrier %0d stalled %0d times at a word boundary", carrier, attempts + 1));
        break;
      end
      ready_low = 1'b0;
      repeat (100) @(posedge clk_mod);
      ready_low = 1'b1;
      attempts++;
    end
  endtask

  task automatic probe_drained(inout logic [31:0] labels, output int checked);
    logic [3:0] state;
    longint cycles;
    longint value;
    int polls;
    checked = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (c == held_carriers[0] || c == held_carriers[1])
        continue;
      probe_carrier = c;
      probe_left = 3;
      labels += PROBE_LABELS;
      polls = 0;
      do begin
        snapshot(cycles, value);
        polls++;
      end while (32'(value) != labels && polls < 50);
      if (32'(value) != labels) begin
        report_error($sformatf("SNAPSHOT counts %0d labels after the spare block of carrier %0d, expected %0d",
                               32'(value), c, labels));
        break;
      end
      polls = 0;
      do begin
        carrier_state(c, state);
        polls++;
      end while (state[0] && polls < 4);
      if (state !== 4'b1000)
        report_error($sformatf("carrier %0d, its block through and no segment, gave %04b for idle, loading, data, active",
                               c, state));
      checked++;
    end
  endtask

  task automatic run_partial_word();
    longint cycles;
    longint value;
    logic [31:0] start;
    logic [31:0] labels;
    int first_labels;
    int checked [2];
    for (int i = 0; i < setup_commands; i++)
      if (case_commands[i][133:128] != 6'(held_carriers[0]) && case_commands[i][133:128] != 6'(held_carriers[1]))
        configure(case_to_port[case_commands[i][133:128]], '0, 1'b0);

    // first block stalled, probes through the other slot
    ready_low = 1'b1;
    snapshot(cycles, value);
    start = 32'(value);
    beat_limit = held_first_beat[1];
    stall_partial(held_carriers[0], start, held_labels[0], labels);
    first_labels = int'(labels - start);
    probe_drained(labels, checked[0]);

    // second block into the slot that took the probes
    // The first block is then run to its end, which frees its slot for the probes.
    start = labels;
    beat_limit = BEATS_MAX;
    wait_stalled(start, labels);
    ready_low = 1'b0;
    while (received[held_carriers[0]] < expect_count[held_carriers[0]])
      @(posedge clk_mod);
    ready_low = 1'b1;
    stall_partial(held_carriers[1], start + 32'(held_labels[0] - first_labels), held_labels[1], labels);
    probe_drained(labels, checked[1]);

    count_cover("drained_first", checked[0]);
    count_cover("drained_second", checked[1]);
    ready_low = 1'b0;
    finish_traffic();
  endtask

  // The hold lets the 16-word segments fill, so every slot must stall on its full segment.
  task automatic hold_and_check();
    ready_low = 1'b1;
    repeat (400) @(posedge clk_mod);
    for (int k = 0; k < 3; k++)
      check_state(case_to_port[k], int'(expect_count[k]) - int'(received[k]));
    check_neighbors();
    ready_low = 1'b0;
  endtask

  // Idle carriers outside the round that differ from a running one only in bit 0 must read idle
  // while the slots are stalled on the full segments.
  task automatic check_neighbors();
    int neighbor;
    for (int k = 0; k < 3; k++) begin
      neighbor = case_to_port[k] ^ 1;
      if (port_to_case[neighbor] == spare_carrier)
        expect_idle(neighbor);
    end
  endtask

  // A carrier whose REs have all arrived must read idle while the other carriers of the round still
  // run, although a slot keeps the carrier of its last word after that word is closed.
  int drain_checks = 0;

  task automatic check_drained();
    bit checked [3];
    int ports [3];
    int left;
    for (int k = 0; k < 3; k++) begin
      checked[k] = 1'b0;
      ports[k] = case_to_port[k];
    end
    left = 3;
    while (left > 0) begin
      @(posedge clk_mod);
      for (int k = 0; k < 3; k++)
        if (!checked[k] && received[k] >= expect_count[k]) begin
          checked[k] = 1'b1;
          left--;
          if (expect_left > 0)
            expect_idle(ports[k]);
        end
    end
    drain_checks++;
  endtask

  // The short case runs on carriers 0 to 2 and is then replayed three carriers at a time until every
  // carrier has carried each of its three configurations. Each round first returns the previous
  // round's segments (length 0) and configures its own carriers last to first, so a CONFIGURE that
  // reaches the wrong carrier corrupts a running one. An idle carrier outside the round is also
  // configured while the round runs, which must leave the running carriers alone. A carrier that has
  // not run since the core reset has no saved state and starts a new codeword even with first = 0, so
  // in the first pass such carriers get their first block with the flag clear.
  task automatic run_carriers();
    int previous [3];
    configure_backwards = 1'b1;
    for (int round = 0; round < 3 * ROUNDS; round++) begin
      if (round > 0)
        for (int k = 0; k < 3; k++) begin
          configure(case_to_port[k], '0, 1'b0);
          previous[k] = case_to_port[k];
        end
      map_carriers(3 * (round % ROUNDS), 3, round / ROUNDS);
      opening_first_clear = round > 0 && round < ROUNDS - 1;
      start_traffic(1'b0);

      // idle checks while blocks run
      // The previous round's carriers are checked as the first blocks of this round enter the
      // slots. Rounds 21 and 22 share carriers 0 and 1, which are skipped.
      if (round > 0)
        for (int k = 0; k < 3; k++)
          if (port_to_case[previous[k]] == spare_carrier)
            expect_idle(previous[k]);
      fork
        check_drained();
      join_none
      for (int part = round < ROUNDS ? 1 : 3; part < 4; part++) begin
        while (outputs_epoch < part * expect_total / 4)
          @(posedge clk_mod);
        if (part == 3)
          configure((3 * (round % ROUNDS) + 3) % CARRIERS, '0, 1'b0);
        hold_and_check();
      end
      finish_traffic();
      while (drain_checks <= round)
        @(posedge clk_mod);
      for (int k = 0; k < 3; k++)
        check_idle(case_to_port[k]);
    end
    configure_backwards = 1'b0;
    opening_first_clear = 1'b0;
  endtask

  // The first reset lands with the east port held long enough to fill the FIFO, so exactly the 16
  // entries and the output register must leave once the port opens. A SNAPSHOT is left in flight
  // when that reset starts, so the reset has to abandon it.
  task automatic run_reset_core();
    start_traffic(1'b1);
    stall_when(expect_total / 8);
    mid_traffic(expect_total / 3);
    ready_low = 1'b1;
    repeat (100) @(posedge clk_mod);
    start_command(OP_SNAPSHOT);
    #0.37;
    pulse_resets(1'b1, 1'b0, 1'b0);
    ready_low = 1'b0;
    repeat (100) @(posedge clk_mod);
    if (late_beats != LOSS_MAX)
      report_error($sformatf("%0d east beats left after a core reset with the FIFO full, %0d expected", late_beats,
                             LOSS_MAX));

    for (int step = 0; step < SWEEP_STEPS / 2; step++) begin
      start_traffic(1'b1);
      open_east(2 * SWEEP_STEP_NS * step);
      pulse_resets(1'b1, 1'b0, 1'b0);
    end
    for (int step = 0; step < LIVE_STEPS; step++)
      live_step(step % 2 == 1);
    start_traffic(1'b1);
    finish_traffic();
  endtask

  // The core runs on through a modulator reset, so the old traffic must resume after one gap per reset.
  // Each step of the sweep lets the stream run on before the next, so that every carrier can show
  // where it resumed, and only the total loss is held to the bound. A framing error in the case keeps
  // the flag set through every modulator reset.
  task automatic run_reset_mod();
    set_framing_beat();
    start_traffic(1'b0);
    stall_when(expect_total / 8);
    mid_traffic(expect_total / 3);
    pulse_resets(1'b0, 1'b1, 1'b0);
    while (beat_index < beat_count)
      @(posedge clk_core);
    wait_quiet(3000);
    audit(LOSS_MAX);

    start_traffic(1'b0);
    for (int step = 0; step < SWEEP_STEPS / 2; step++) begin
      open_east(2 * SWEEP_STEP_NS * step);
      pulse_resets(1'b0, 1'b1, 1'b0);
      mid_traffic(outputs_epoch + 64);
    end
    while (beat_index < beat_count)
      @(posedge clk_core);
    wait_quiet(3000);
    audit(LOSS_MAX * SWEEP_STEPS / 2);

    start_traffic(1'b0);
    finish_traffic();
  endtask

  // hresetn steps through every hclk cycle of a command crossing to the core and back. Each step's
  // first transfer after release starts a SNAPSHOT, whose cycle count shows that it ran. A framing
  // error in the case keeps the flag set through every AHB reset, which clears STATUS[3] but not the
  // flag.
  task automatic run_reset_ahb();
    logic [31:0] cycles;
    logic [31:0] cycles_before;
    set_framing_beat();
    start_traffic(1'b0);
    stall_when(expect_total / 8);
    mid_traffic(expect_total / 3);
    start_command(OP_SNAPSHOT);
    pulse_resets(1'b0, 1'b0, 1'b1);
    finish_traffic();

    cycles_before = 0;
    for (int step = 0; step < 8; step++) begin
      start_command(OP_SNAPSHOT);
      repeat (step) @(posedge hclk);
      pulse_resets(1'b0, 1'b0, 1'b1, 1'b1);
      read_register(REG_RESULT0, cycles);
      if (cycles <= cycles_before)
        report_error($sformatf("SNAPSHOT after the AHB reset gave cycle count %0d", cycles));
      cycles_before = cycles;
    end

    start_traffic(1'b0);
    finish_traffic();
  endtask

  // Each step starts all resets a little later after the east port opens than the step before, so they
  // land in every phase of a FIFO transfer.
  task automatic run_reset_all();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      start_traffic(1'b1);
      open_east(SWEEP_STEP_NS * step);
      pulse_resets(1'b1, 1'b1, 1'b1);
    end
    start_traffic(1'b1);
    stall_when(expect_total / 4);
    finish_traffic();
  endtask

  // CARRIER LOADING IN THE INGEST
  // Carrier 2's blocks wait with two beats taken and the last one held at the west port, first behind a
  // long block that the ingest still writes out, then with every region taken by blocks stalled
  // behind the held east port. STATUS must read loading and CONFIGURE must be refused meanwhile. A
  // probe counts as one in the window only when the block's first beat was taken before its COMMAND
  // write and its last beat was still held once the command had completed, so the command ran with
  // the block in the ingest alone. A window that no probe reached would leave the check vacuous (Q&A:
  // Vacuity & Correctness, "What is a vacuous pass, and why is it dangerous?"), so each kind of probe
  // is counted as a cover.
  localparam int LOADING_CARRIER = 2;
  localparam int LOADING_POLLS = 12;     // STATUS probes with the east port held, longer than any flush
  localparam int LOADING_GAP = 4;        // core cycles between carrier 1's first two beats
  localparam logic [63:0] LOADING_LAYOUT = {5'd0, 11'd100, 6'd0, 10'd800, 12'd0, 4'd2, 4'd4, 12'd60};  // words 800 to 899
  bit loading_start = 1'b0;
  bit loading_end = 1'b0;

  // REs of a carrier up to the end of its given number of blocks
  function automatic int loading_res(input int carrier, input int blocks);
    int ends;
    ends = 0;
    for (int i = 0; i < int'(case_sizes[4 + carrier]); i++)
      if (case_expect[int'(case_sizes[68 + carrier]) + i][48]) begin
        ends++;
        if (ends == blocks)
          return i + 1;
      end
    return int'(case_sizes[4 + carrier]);
  endfunction

  // The CONFIGURE carries the case's c_init, modulation and scale, which a refusal still stores, with
  // a new segment, symbol length and comb.
  task automatic loading_operands();
    logic [127:0] operands;
    operands = '0;
    for (int i = 0; i < setup_commands; i++)
      if (int'(case_commands[i][133:128]) == LOADING_CARRIER)
        operands = case_commands[i][127:0];
    operands[63:0] = LOADING_LAYOUT;
    for (int i = 0; i < 4; i++)
      write_register(REG_DATA0 + 12'(4 * i), operands[127 - 32 * i -: 32]);
  endtask

  task automatic loading_probe(input logic [3:0] opcode, input int block, input int last, inout int in_window);
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit held;
    int outstanding;
    while (command_taken)
      @(negedge hclk);
    command_taken = 1'b1;
    ahb_access(1'b1, REG_COMMAND, {18'h0, 6'(LOADING_CARRIER), 4'h0, opcode}, unused, error);
    if (error)
      report_error($sformatf("command %0d for carrier %0d refused with ERROR", opcode, LOADING_CARRIER));
    wait_core_running();
    held = beat_index <= last;
    outstanding = loading_res(LOADING_CARRIER, block) - int'(received[LOADING_CARRIER]);
    read_register(REG_RESULT0, result);
    status = '0;
    if (opcode == OP_CONFIGURE)
      read_register(REG_STATUS, status);
    command_taken = 1'b0;

    if (opcode == OP_CONFIGURE && (result !== 32'h1 || status[2] !== 1'b1))
      report_error($sformatf("carrier %0d with %s: CONFIGURE gave RESULT0 %08h and STATUS %08h, expected refused",
                             LOADING_CARRIER, held ? "beats in the ingest" : "its block in flight", result, status));
    else if (opcode == OP_STATUS && held && result !== 32'h8)
      report_error($sformatf("carrier %0d with beats in the ingest: STATUS gave RESULT0 %08h, expected 00000008 (loading)",
                             LOADING_CARRIER, result));
    else if (opcode == OP_STATUS && outstanding > LOSS_MAX && (result[4] !== 1'b0 || result[3:1] == 3'b000))
      report_error($sformatf("carrier %0d with its block in flight: STATUS gave RESULT0 %08h", LOADING_CARRIER, result));
    if (held)
      in_window++;
  endtask

  task automatic loading_round_end(input int blocks);
    while (received[1] < loading_res(1, blocks) || received[LOADING_CARRIER] < loading_res(LOADING_CARRIER, blocks))
      @(posedge clk_mod);
    check_idle(LOADING_CARRIER);
  endtask

  task automatic run_loading();
    int first [3];
    int last [3];
    int found;
    int status_flush;
    int configure_flush;
    int status_full;
    int configure_full;
    if (case_name != "loading") begin
      case_name = "loading";
      load_case(case_name);
    end
    found = 0;
    for (int i = 0, start = 0; i < beat_count; i++)
      if (case_beats[i][48]) begin
        if (int'(case_beats[start][54:49]) == LOADING_CARRIER && found < 3) begin
          first[found] = start;
          last[found] = i;
          found++;
        end
        start = i + 1;
      end
    if (found < 3) begin
      report_error($sformatf("case %s holds %0d blocks of carrier %0d, 3 expected", case_name, found, LOADING_CARRIER));
      return;
    end
    status_flush = 0;
    configure_flush = 0;
    status_full = 0;
    configure_full = 0;

    // first beat alone
    // Carrier 1's second beat is held back after the idle ingest has taken its first, so that for
    // a cycle the state machine's block is the carrier's only loading beat.
    beat_limit = 1;
    start_traffic(1'b0);
    while (beat_index < 1)
      @(posedge clk_core);
    repeat (LOADING_GAP)
      @(posedge clk_core);

    // behind a long block, STATUS first
    beat_limit = last[0] + 1;
    check_idle(LOADING_CARRIER);
    while (beat_index <= first[0])
      @(posedge clk_core);
    while (beat_index <= last[0])
      loading_probe(OP_STATUS, 1, last[0], status_flush);
    loading_round_end(1);

    // behind a long block, CONFIGURE first
    beat_limit = last[1] + 1;
    loading_operands();
    while (beat_index <= first[1])
      @(posedge clk_core);
    loading_probe(OP_CONFIGURE, 2, last[1], configure_flush);
    while (beat_index <= last[1])
      loading_probe(OP_STATUS, 2, last[1], status_flush);
    loading_round_end(2);

    // no region free
    ready_low = 1'b1;
    beat_limit = BEATS_MAX;
    while (beat_index <= first[2])
      @(posedge clk_core);
    for (int poll = 0; poll < LOADING_POLLS; poll++)
      loading_probe(OP_STATUS, 3, last[2], status_full);
    if (status_full != LOADING_POLLS)
      report_error($sformatf("carrier %0d: last beat taken within %0d STATUS probes with the east port held, %s",
                             LOADING_CARRIER, LOADING_POLLS, "so no wait for a region was probed"));
    loading_operands();
    loading_probe(OP_CONFIGURE, 3, last[2], configure_full);
    ready_low = 1'b0;
    while (beat_index <= last[2])
      loading_probe(OP_STATUS, 3, last[2], status_full);
    finish_traffic();
    check_idle(LOADING_CARRIER);
    beat_limit = BEATS_MAX;

    count_cover("loading_status_flush", status_flush);
    count_cover("loading_configure_flush", configure_flush);
    count_cover("loading_status_full", status_full);
    count_cover("loading_configure_full", configure_full);
  endtask

  task automatic follow_loading();
    loading_start = 1'b1;
    wait (loading_end);
  endtask

  // MAIN
  // The runs are spread over three processes to keep each one small enough to compile quickly.
  bit set_up = 1'b0;

  task automatic close_run();
    check_framing(framing_beat >= 0);
    end_run();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "workload", "short", "long", "switch", "host", "qpsk_grid", "drift", "loading": case_name = test_name;
      "backpressure": case_name = "unequal";
      "reset_core", "reset_mod", "reset_ahb", "reset_all": case_name = "traffic";
      default: begin
        report_error($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
    map_identity();
    load_case(case_name);
    for (int i = 0; i < 3; i++)
      spare_beats[i] = spare_beat(i);
    initial_reset();
    set_up = 1'b1;
  end

  // Each group of runs has a process of its own, to keep every generated process small enough
  // for the sign-off command's coverage build.
  initial begin
    wait (set_up);
    if (test_name inside {"workload", "switch", "backpressure", "long", "host", "drift"}) begin
      case (test_name)
        "workload": run_workload();
        "switch": run_switch();
        "backpressure": run_backpressure();
        default: run_plain();
      endcase
      if (test_name == "host")
        follow_loading();
      close_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "short") begin
      run_carriers();
      close_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name == "qpsk_grid") begin
      hold_last_blocks();
      run_grid();
      run_partial_word();
      close_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name inside {"reset_core", "reset_mod"}) begin
      if (test_name == "reset_core")
        run_reset_core();
      else
        run_reset_mod();
      close_run();
    end
  end

  initial begin
    wait (set_up);
    if (test_name inside {"reset_ahb", "reset_all"}) begin
      if (test_name == "reset_ahb")
        run_reset_ahb();
      else
        run_reset_all();
      close_run();
    end
  end

  // The host run goes on with the loading steps, since the bench already has as many runs as the
  // sign-off command allows.
  initial begin
    wait (set_up);
    if (test_name inside {"loading", "host"}) begin
      if (test_name == "host")
        wait (loading_start);
      run_loading();
      loading_end = 1'b1;
      if (test_name == "loading")
        close_run();
    end
  end

endmodule
