// Host command execution in the core and the per-carrier configuration.
module rmm_carrier_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // HOST COMMANDS
  input  logic         cmd_req,
  input  logic [3:0]   cmd_opcode,
  input  logic [5:0]   cmd_carrier,
  input  logic [127:0] cmd_data,
  output logic         cmd_ack,
  output logic [127:0] cmd_result,
  input  logic         hclk_reset_core,

  // LOOKUPS
  input  logic [5:0]   cfg_seq_carrier,
  output logic [30:0]  cfg_seq_c_init,
  output logic [1:0]   cfg_seq_mod,
  input  logic [5:0]   cfg_wr_carrier,
  output logic [9:0]   cfg_wr_seg_offset,
  output logic [10:0]  cfg_wr_seg_length,
  input  logic [5:0]   cfg_ro_carrier,       // looked up in the next cycle
  output logic [11:0]  cfg_ro_scale,
  output logic [11:0]  cfg_ro_symbol_length,
  output logic [3:0]   cfg_ro_rs_spacing,
  output logic [3:0]   cfg_ro_rs_offset,
  output logic [9:0]   cfg_ro_seg_offset,
  output logic [10:0]  cfg_ro_seg_length,

  // SEGMENT RESET
  output logic         seg_reset_valid,
  output logic [5:0]   seg_reset_carrier,

  // CARRIER STATE
  input  logic [63:0]  carrier_active,
  input  logic [63:0]  carrier_has_data,
  input  logic [2:0]        loading_valid,    // the ingest's block and its input buffer's two beats
  input  logic [2:0][5:0]   loading_carrier,

  // COUNTERS AND ERRORS
  input  logic [31:0]  perf_cycles,
  input  logic [31:0]  perf_data_res,
  input  logic         framing_error,
  output logic         framing_flag       // the sticky framing flag as it stands
);

  localparam logic [3:0] OPCODE_CONFIGURE = 4'd1;
  localparam logic [3:0] OPCODE_STATUS    = 4'd2;
  localparam logic [3:0] OPCODE_SNAPSHOT  = 4'd3;
  localparam logic [3:0] OPCODE_CLEAR     = 4'd4;

  // HANDSHAKE
  // The command fields come from hclk flops that hold still while cmd_req is high, so they
  // are used directly once the synchronized request is seen.
  logic handshake_rst_n;
  logic request;
  logic execute;

  assign handshake_rst_n = rst_n & ~hclk_reset_core;

  rmm_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (cmd_req),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= request;
    end
  end

  assign execute = request & ~cmd_ack;

  // CARRIER STATE
  logic carrier_loading;
  logic carrier_busy;

  assign carrier_loading = (loading_valid[0] && loading_carrier[0] == cmd_carrier)
                         | (loading_valid[1] && loading_carrier[1] == cmd_carrier)
                         | (loading_valid[2] && loading_carrier[2] == cmd_carrier);
  assign carrier_busy    = carrier_active[cmd_carrier] | carrier_has_data[cmd_carrier] | carrier_loading;

  // CONFIGURATION
  logic [63:0][30:0] c_init;
  logic [63:0][1:0]  modulation;
  logic [63:0][11:0] scale;
  logic [63:0][9:0]  seg_offset;
  logic [63:0][10:0] seg_length;
  logic [63:0][11:0] symbol_length;
  logic [63:0][3:0]  rs_spacing;
  logic [63:0][3:0]  rs_offset;
  logic              configure;
  logic              configure_segment;
  logic [44:0]       common_data;               // {scale, modulation, c_init}
  logic [40:0]       segment_data;              // {rs offset, rs spacing, symbol length, segment}

  assign configure         = execute && cmd_opcode == OPCODE_CONFIGURE;
  assign configure_segment = configure & ~carrier_busy;

  // Every carrier's registers sit behind two clock gates instead of hold multiplexers. The
  // common gate opens on every CONFIGURE of the carrier, the segment gate only when the carrier
  // is idle, since the grid writer and readout hold pointers into the segment. Both open during
  // reset, when the write data is forced to zero, so the reset meets no per-carrier logic.
  assign common_data  = rst_n ? {cmd_data[59:48], cmd_data[33:32], cmd_data[30:0]} : '0;
  assign segment_data = rst_n ? {cmd_data[115:112], cmd_data[111:108], cmd_data[107:96], cmd_data[90:80], cmd_data[73:64]} : '0;

  for (genvar c = 0; c < 64; c++) begin : g_carrier
    logic        common_write;
    logic        segment_write;
    logic        common_clk;
    logic        segment_clk;
    logic [44:0] common_word;
    logic [40:0] segment_word;

    assign common_write  = !rst_n || (configure && cmd_carrier == 6'(c));
    assign segment_write = !rst_n || (configure_segment && cmd_carrier == 6'(c));

    rmm_clock_gate u_common_gate (
      .clk         (clk),
      .enable      (common_write),
      .test_enable (test_mode),
      .gated_clk   (common_clk)
    );

    rmm_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (segment_write),
      .test_enable (test_mode),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge common_clk) begin
      common_word <= common_data;
    end

    always_ff @(posedge segment_clk) begin
      segment_word <= segment_data;
    end

    assign c_init[c]        = common_word[30:0];
    assign modulation[c]    = common_word[32:31];
    assign scale[c]         = common_word[44:33];
    assign seg_offset[c]    = segment_word[9:0];
    assign seg_length[c]    = segment_word[20:10];
    assign symbol_length[c] = segment_word[32:21];
    assign rs_spacing[c]    = segment_word[36:33];
    assign rs_offset[c]     = segment_word[40:37];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_reset_valid <= 1'b0;
    end else begin
      seg_reset_valid <= configure_segment;
    end
    seg_reset_carrier <= cmd_carrier;
  end

  // LOOKUPS
  assign cfg_seq_c_init       = c_init[cfg_seq_carrier];
  assign cfg_seq_mod          = modulation[cfg_seq_carrier];
  assign cfg_wr_seg_offset    = seg_offset[cfg_wr_carrier];
  assign cfg_wr_seg_length    = seg_length[cfg_wr_carrier];

  // READOUT LOOKUP
  // The readout gives its carrier one cycle ahead of the lookup. Each group of eight entries
  // registers its own copy and decodes it, so no select net spans the table and the pick path
  // gains only the copies' load. keep stops synthesis from merging the equal copies. They reset
  // to carrier 0, as the readout's lookup register does.
  logic [7:0][5:0] readout_carrier;
  logic [63:0]     readout_select;

  for (genvar g = 0; g < 8; g++) begin : g_readout_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        readout_carrier[g] <= '0;
      end else begin
        readout_carrier[g] <= cfg_ro_carrier;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 64; c++)
      readout_select[c] = readout_carrier[c / 8] == 6'(c);
  end

  always_comb begin
    cfg_ro_scale         = '0;
    cfg_ro_symbol_length = '0;
    cfg_ro_rs_spacing    = '0;
    cfg_ro_rs_offset     = '0;
    cfg_ro_seg_offset    = '0;
    cfg_ro_seg_length    = '0;
    for (int c = 0; c < 64; c++) begin
      cfg_ro_scale         = cfg_ro_scale | (readout_select[c] ? scale[c] : 12'd0);
      cfg_ro_symbol_length = cfg_ro_symbol_length | (readout_select[c] ? symbol_length[c] : 12'd0);
      cfg_ro_rs_spacing    = cfg_ro_rs_spacing | (readout_select[c] ? rs_spacing[c] : 4'd0);
      cfg_ro_rs_offset     = cfg_ro_rs_offset | (readout_select[c] ? rs_offset[c] : 4'd0);
      cfg_ro_seg_offset    = cfg_ro_seg_offset | (readout_select[c] ? seg_offset[c] : 10'd0);
      cfg_ro_seg_length    = cfg_ro_seg_length | (readout_select[c] ? seg_length[c] : 11'd0);
    end
  end

  // FRAMING ERROR
  // A new error wins over a CLEAR in the same cycle.
  logic framing_seen;
  logic framing_next;

  assign framing_next = framing_error | (framing_seen & ~(execute && cmd_opcode == OPCODE_CLEAR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_seen <= 1'b0;
    end else begin
      framing_seen <= framing_next;
    end
  end

  assign framing_flag = framing_seen;

  // RESULTS
  // RESULT3 bit 31 carries the framing flag and bit 30 the refusal for every opcode.
  logic [127:0] result_next;
  logic         refused;

  always_comb begin
    result_next = '0;
    refused = 1'b0;
    case (cmd_opcode)
      OPCODE_CONFIGURE: begin
        refused = carrier_busy;
        result_next[0] = carrier_busy;
      end
      OPCODE_STATUS: begin
        result_next[1] = carrier_active[cmd_carrier];
        result_next[2] = carrier_has_data[cmd_carrier];
        result_next[3] = carrier_loading;
        result_next[4] = ~carrier_busy;
      end
      OPCODE_SNAPSHOT: begin
        result_next[31:0]  = perf_cycles;
        result_next[63:32] = perf_data_res;
      end
      OPCODE_CLEAR: begin
        refused = 1'b0;
      end
      default: begin
        refused = 1'b1;
        result_next[0] = 1'b1;
      end
    endcase
    result_next[126] = refused;
    result_next[127] = framing_next;
  end

  always_ff @(posedge clk) begin
    if (execute)
      cmd_result <= result_next;
  end

endmodule
