// AHB-Lite host registers and the hclk side of the command handshake.
module rmm_ahb_regs (
  input  logic         hclk,
  input  logic         rst_n,

  // AHB-LITE SLAVE
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,        // not used, every transfer is taken alone
  input  logic [3:0]   ahb_prot,         // not used
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  // COMMAND HANDSHAKE
  input  logic         core_reset_hclk,  // core reset as seen on hclk
  input  logic         framing_flag,     // the core's sticky framing flag, on clk_core
  output logic         cmd_req,
  output logic [3:0]   cmd_opcode,
  output logic [5:0]   cmd_carrier,
  output logic [127:0] cmd_data,
  input  logic         cmd_ack,          // from clk_core, synchronized here
  input  logic [127:0] cmd_result
);

  // IDENTITY
  // The low byte is the revision, base layers above metal. Its bits come from tie cells that the
  // flow keeps, so that a metal-only change can set it.
  logic [7:0] revision;

  rmm_revision u_revision (
    .revision (revision)
  );

  localparam logic [9:0] INDEX_ID      = 10'd0;
  localparam logic [9:0] INDEX_STATUS  = 10'd1;
  localparam logic [9:0] INDEX_SCRATCH = 10'd2;
  localparam logic [9:0] INDEX_COMMAND = 10'd4;
  localparam logic [9:0] INDEX_DATA0   = 10'd5;
  localparam logic [9:0] INDEX_DATA1   = 10'd6;
  localparam logic [9:0] INDEX_DATA2   = 10'd7;
  localparam logic [9:0] INDEX_DATA3   = 10'd8;
  localparam logic [9:0] INDEX_RESULT0 = 10'd9;
  localparam logic [9:0] INDEX_RESULT1 = 10'd10;
  localparam logic [9:0] INDEX_RESULT2 = 10'd11;
  localparam logic [9:0] INDEX_RESULT3 = 10'd12;

  // ADDRESS PHASE
  logic       active_q;                 // a transfer is in its data phase
  logic       write_q;
  logic       word_q;
  logic [9:0] index_q;                  // word address
  logic       accept;

  assign accept = ahb_sel & ahb_trans[1] & ahb_ready;

  always_ff @(posedge hclk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= accept;
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      write_q <= ahb_write;
      word_q  <= ahb_size == 3'b010;
      index_q <= ahb_addr[11:2];
    end
  end

  // RESPONSE
  logic busy;
  logic refuse;
  logic error_tail_q;
  logic write_strobe;

  // A refused transfer takes the two-cycle ERROR response and changes nothing
  assign refuse = active_q & (~word_q | (write_q & index_q == INDEX_COMMAND & (busy | core_reset_hclk)));
  assign write_strobe = active_q & write_q & ~refuse;

  always_ff @(posedge hclk) begin
    if (!rst_n)
      error_tail_q <= 1'b0;
    else
      error_tail_q <= refuse;
  end

  assign ahb_readyout = ~refuse;
  assign ahb_resp     = refuse | error_tail_q;

  // REGISTERS
  logic [31:0] scratch_q;
  logic [9:0]  command_q;               // {carrier, opcode}
  logic [31:0] data_q [4];
  logic [31:0] result_q [4];
  logic        refused_q;
  logic        framing_error_q;

  always_ff @(posedge hclk) begin
    if (!rst_n)
      scratch_q <= '0;
    else if (write_strobe & index_q == INDEX_SCRATCH)
      scratch_q <= ahb_wdata;
  end

  // COMMAND and the operands are read by the core without a synchronizer, so hresetn, which may
  // fall at any time, does not reach them: at the edge that ends a COMMAND write, cmd_req alone
  // decides between the written command and none, and the fields it carries are loaded whatever
  // hresetn does. They are cleared while the core is in reset, when the handshake is held in reset
  // on both sides. Operands are held while a command is busy.
  always_ff @(posedge hclk) begin
    if (core_reset_hclk)
      command_q <= '0;
    else if (write_strobe & index_q == INDEX_COMMAND)
      command_q <= {ahb_wdata[13:8], ahb_wdata[3:0]};
  end

  for (genvar word = 0; word < 4; word++) begin : g_data
    always_ff @(posedge hclk) begin
      if (core_reset_hclk)
        data_q[word] <= '0;
      else if (write_strobe & ~busy & index_q == INDEX_DATA0 + 10'(word))
        data_q[word] <= ahb_wdata;
    end
  end

  assign cmd_opcode  = command_q[3:0];
  assign cmd_carrier = command_q[9:4];
  assign cmd_data    = {data_q[3], data_q[2], data_q[1], data_q[0]};

  // COMMAND HANDSHAKE
  logic handshake_rst_n;
  logic ack_sync;
  logic complete;

  // Both handshake flops stay in reset while the core is in reset, so no request is left
  // pending into a core that has forgotten it.
  assign handshake_rst_n = rst_n & ~core_reset_hclk;

  rmm_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  assign busy     = cmd_req | ack_sync;
  assign complete = cmd_req & ack_sync;

  always_ff @(posedge hclk) begin
    if (!handshake_rst_n)
      cmd_req <= 1'b0;
    else if (write_strobe & index_q == INDEX_COMMAND)
      cmd_req <= 1'b1;
    else if (ack_sync)
      cmd_req <= 1'b0;
  end

  // The core holds its result while the acknowledge is high. RESULT3 bits 31 and 30 carry the
  // framing flag and the refusal for every opcode.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      result_q[0]     <= '0;
      result_q[1]     <= '0;
      result_q[2]     <= '0;
      result_q[3]     <= '0;
      refused_q       <= 1'b0;
      framing_error_q <= 1'b0;
    end else if (complete) begin
      result_q[0]     <= cmd_result[31:0];
      result_q[1]     <= cmd_result[63:32];
      result_q[2]     <= cmd_result[95:64];
      result_q[3]     <= cmd_result[127:96];
      refused_q       <= cmd_result[126];
      framing_error_q <= cmd_result[127];
    end
  end

  // LIVE FRAMING FLAG
  // STATUS[4] shows the core's sticky framing flag as it stands, through a two-flop synchronizer
  // without a reset of its own, like the core-running synchronizer. The core reset clears the flag
  // only at the next clk_core edge, so the synchronizer's output is shown only while the core runs
  // as hclk sees it.
  logic framing_flag_hclk;
  logic framing_live;

  rmm_sync #(
    .WIDTH (1)
  ) u_framing_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (framing_flag),
    .q     (framing_flag_hclk)
  );

  assign framing_live = framing_flag_hclk & ~core_reset_hclk;

  // READ DATA
  always_comb begin
    case (index_q)
      INDEX_ID:      ahb_rdata = {24'h524D4D, revision};
      INDEX_STATUS:  ahb_rdata = {27'd0, framing_live, framing_error_q, refused_q, busy, core_reset_hclk};
      INDEX_SCRATCH: ahb_rdata = scratch_q;
      INDEX_COMMAND: ahb_rdata = {18'd0, command_q[9:4], 4'd0, command_q[3:0]};
      INDEX_DATA0:   ahb_rdata = data_q[0];
      INDEX_DATA1:   ahb_rdata = data_q[1];
      INDEX_DATA2:   ahb_rdata = data_q[2];
      INDEX_DATA3:   ahb_rdata = data_q[3];
      INDEX_RESULT0: ahb_rdata = result_q[0];
      INDEX_RESULT1: ahb_rdata = result_q[1];
      INDEX_RESULT2: ahb_rdata = result_q[2];
      INDEX_RESULT3: ahb_rdata = result_q[3];
      default:       ahb_rdata = '0;
    endcase
  end

endmodule
