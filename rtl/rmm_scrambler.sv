// Gold-sequence scrambling of the reader's bits, with one running state a slot.
module rmm_scrambler (
  input  logic        clk,
  input  logic        rst_n,

  // CODED BITS
  input  logic        rd_out_valid,
  input  logic        rd_out_slot,
  input  logic [5:0]  rd_out_carrier,
  input  logic [7:0]  rd_out_bits,
  input  logic [3:0]  rd_out_count,
  input  logic        rd_out_block_first,
  input  logic        rd_out_block_last,
  input  logic        rd_out_cw_first,
  input  logic        rd_out_tb_last,

  // NEXT BLOCK OF EACH SLOT
  input  logic [1:0]  offer_take,
  input  logic [1:0]  offer_keep_state,
  input  logic [61:0] offer_x1,
  input  logic [61:0] offer_x2,
  input  logic [61:0] offer_c_init,
  input  logic [3:0]  offer_mod,

  // SCRAMBLED BITS
  output logic        sc_valid,
  output logic        sc_slot,
  output logic [5:0]  sc_carrier,
  output logic [7:0]  sc_bits,
  output logic [3:0]  sc_count,
  output logic        sc_block_first,
  output logic        sc_block_last,
  output logic        sc_tb_last,
  output logic [1:0]  sc_mod,

  // STATE AFTER A BLOCK
  output logic        final_valid,
  output logic        final_slot,
  output logic [5:0]  final_carrier,
  output logic [30:0] final_x1,
  output logic [30:0] final_x2,
  output logic [1:0]  final_mod
);

  // A state holds x(n+1600) .. x(n+1630) in bits 0 to 30, where n is the index of the
  // next scrambling bit, so c(n) is bit 0 of x1 xor bit 0 of x2 (3GPP TS 36.211,
  // section 7.2). The constants are x1 and the columns of the x2 recursion after the
  // 1600-step start from x1(0) = 1 and x2(i) = bit i of c_init.
  localparam logic [30:0] X1_START = 31'h5e485840;
  function automatic logic [30:0] x2_start_column(input int i);
    case (i)
      0:       return 31'h70889900;
      1:       return 31'h1199ab01;
      2:       return 31'h53bbcf03;
      3:       return 31'h57ff0707;
      4:       return 31'h2ffe0e0e;
      5:       return 31'h5ffc1c1c;
      6:       return 31'h3ff83838;
      7:       return 31'h7ff07070;
      8:       return 31'h7fe0e0e1;
      9:       return 31'h7fc1c1c2;
      10:      return 31'h7f838384;
      11:      return 31'h7f070708;
      12:      return 31'h7e0e0e11;
      13:      return 31'h7c1c1c22;
      14:      return 31'h78383844;
      15:      return 31'h70707088;
      16:      return 31'h60e0e111;
      17:      return 31'h41c1c222;
      18:      return 31'h03838444;
      19:      return 31'h07070889;
      20:      return 31'h0e0e1113;
      21:      return 31'h1c1c2226;
      22:      return 31'h3838444c;
      23:      return 31'h70708899;
      24:      return 31'h60e11132;
      25:      return 31'h41c22264;
      26:      return 31'h038444c8;
      27:      return 31'h07088990;
      28:      return 31'h0e111320;
      29:      return 31'h1c222640;
      default: return 31'h38444c80;
    endcase
  endfunction

  function automatic logic [30:0] x2_start(input logic [30:0] c_init);
    logic [30:0] state;
    state = 31'd0;
    for (int i = 0; i < 31; i++)
      if (c_init[i])
        state = state ^ x2_start_column(i);
    return state;
  endfunction

  // x1(n+31) = x1(n+3) + x1(n)
  function automatic logic [30:0] x1_step(input logic [30:0] state, input logic [3:0] count);
    logic [38:0] extended;
    extended[30:0] = state;
    for (int j = 0; j < 8; j++)
      extended[31+j] = state[3+j] ^ state[j];
    return extended[6'(count) +: 31];
  endfunction

  // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  function automatic logic [30:0] x2_step(input logic [30:0] state, input logic [3:0] count);
    logic [38:0] extended;
    extended[30:0] = state;
    for (int j = 0; j < 8; j++)
      extended[31+j] = state[3+j] ^ state[2+j] ^ state[1+j] ^ state[j];
    return extended[6'(count) +: 31];
  endfunction

  // SLOT STATE
  logic [30:0] x1 [2];
  logic [30:0] x2 [2];
  logic [1:0]  modulation [2];

  // pending block, latched at the take
  logic [1:0]  next_keep;
  logic [30:0] next_x1 [2];
  logic [30:0] next_x2 [2];
  logic [30:0] next_x2_start [2];        // x2 at n = 0 for the codeword, from c_init
  logic [1:0]  next_modulation [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (offer_take[s]) begin
        next_keep[s] <= offer_keep_state[s];
        next_x1[s] <= offer_x1[31*s +: 31];
        next_x2[s] <= offer_x2[31*s +: 31];
        next_x2_start[s] <= x2_start(offer_c_init[31*s +: 31]);
        next_modulation[s] <= offer_mod[2*s +: 2];
      end
    end
  end

  // STATE OF THIS TURN
  // Both slots are stepped and the slot only picks the result, which keeps rd_out_slot
  // and its wide fanout out of the front of the step.
  logic [30:0] turn_x1 [2];
  logic [30:0] turn_x2 [2];
  logic [30:0] after_x1 [2];
  logic [30:0] after_x2 [2];
  logic [1:0]  turn_modulation;
  logic [7:0]  turn_mask;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (rd_out_block_first && rd_out_cw_first) begin
        turn_x1[s] = X1_START;
        turn_x2[s] = next_x2_start[s];
      end else if (rd_out_block_first && !next_keep[s]) begin
        turn_x1[s] = next_x1[s];
        turn_x2[s] = next_x2[s];
      end else begin
        turn_x1[s] = x1[s];
        turn_x2[s] = x2[s];
      end
      after_x1[s] = x1_step(turn_x1[s], rd_out_count);
      after_x2[s] = x2_step(turn_x2[s], rd_out_count);
    end
    turn_modulation = rd_out_block_first ? next_modulation[rd_out_slot] : modulation[rd_out_slot];
    turn_mask = 8'((9'd1 << rd_out_count) - 9'd1);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rd_out_valid && rd_out_slot == 1'(s)) begin
        x1[s] <= after_x1[s];
        x2[s] <= after_x2[s];
        modulation[s] <= turn_modulation;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      sc_valid <= rd_out_valid;
      final_valid <= rd_out_valid & rd_out_block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_slot <= 1'b0;
      sc_carrier <= 6'd0;
      sc_bits <= 8'd0;
      sc_count <= 4'd0;
      sc_block_first <= 1'b0;
      sc_block_last <= 1'b0;
      sc_tb_last <= 1'b0;
      sc_mod <= 2'd0;
    end else if (rd_out_valid) begin
      sc_slot <= rd_out_slot;
      sc_carrier <= rd_out_carrier;
      sc_bits <= (rd_out_bits ^ turn_x1[rd_out_slot][7:0] ^ turn_x2[rd_out_slot][7:0]) & turn_mask;
      sc_count <= rd_out_count;
      sc_block_first <= rd_out_block_first;
      sc_block_last <= rd_out_block_last;
      sc_tb_last <= rd_out_tb_last;
      sc_mod <= turn_modulation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_slot <= 1'b0;
      final_carrier <= 6'd0;
      final_x1 <= 31'd0;
      final_x2 <= 31'd0;
      final_mod <= 2'd0;
    end else if (rd_out_valid && rd_out_block_last) begin
      final_slot <= rd_out_slot;
      final_carrier <= rd_out_carrier;
      final_x1 <= after_x1[rd_out_slot];
      final_x2 <= after_x2[rd_out_slot];
      final_mod <= turn_modulation;
    end
  end

endmodule
