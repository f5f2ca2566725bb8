// Switch checks on the reader's ports, bound into rmm_reader by the switch check.
module rmm_switch_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  offer_valid,
  input logic [11:0] offer_carrier,
  input logic [3:0]  offer_region,
  input logic [1:0]  offer_take,
  input logic [1:0]  slot_end,
  input logic [1:0]  slot_stall,
  input logic        rd_out_valid,
  input logic        rd_out_slot,
  input logic        rd_out_block_first
);

  localparam int NEAR = 10;              // offsets to the other slot's last turn that are counted
  localparam int LATENCY_BINS = 32;
  localparam int TURN_TO_FIRST_BIT = 8;  // last turn, next turn two cycles on, six to the output

  // SLOT HISTORY
  longint now = 0;
  longint offer_since [2] = '{0, 0};
  longint last_end [2] = '{-1000, -1000};
  logic [7:0] offer_key_before [2];
  logic [1:0] offer_valid_before = 2'b00;
  bit pending [2] = '{0, 0};
  bit stalled [2] = '{0, 0};
  bit first_out [2] = '{0, 0};
  longint start [2];
  longint recent_start [2] = '{-1000, -1000};

  // FIGURES
  int measured = 0;
  int stalled_count = 0;
  int latency_max = -1;
  int offset_hits [2*NEAR+1];
  int latency_hits [LATENCY_BINS];
  int ready_hits = 0;

  // The ready-switch flag travels eight cycles to the cycle in which the new block's first
  // bits must be at the reader output. A stall in the slot's next turn clears it, because the
  // slot then waits for grid room, which is no lost turn.
  logic [1:0] ready_switch;
  logic [7:0] due_line [2];
  logic [1:0] turn_due;

  initial begin
    for (int b = 0; b <= 2 * NEAR; b++)
      offset_hits[b] = 0;
    for (int b = 0; b < LATENCY_BINS; b++)
      latency_hits[b] = 0;
  end

  function automatic logic [7:0] offer_key(input int s);
    return {offer_carrier[6*s +: 6], offer_region[2*s +: 2]};
  endfunction

  // The other slot's last turns within NEAR cycles of a switch start, before or after it
  function automatic void count_offset(input longint offset);
    if (offset >= -NEAR && offset <= NEAR)
      offset_hits[int'(offset) + NEAR]++;
  endfunction

  function automatic bit first_bits_out(input int s);
    return rd_out_valid && rd_out_block_first && rd_out_slot == 1'(s);
  endfunction

  always_comb
    for (int s = 0; s < 2; s++)
      ready_switch[s] = slot_end[s] && offer_valid[s] && (first_out[s] || first_bits_out(s));

  assign turn_due = {due_line[1][7], due_line[0][7]};

  always @(posedge clk) begin
    logic [7:0] line;
    int latency;
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        pending[s] = 1'b0;
        first_out[s] = 1'b0;
        due_line[s] <= '0;
      end
      offer_valid_before = 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        line = {due_line[s][6:0], ready_switch[s]};
        if (slot_stall[s])
          line[2] = 1'b0;
        due_line[s] <= line;
        if (ready_switch[s])
          ready_hits++;

        if (offer_valid[s] && (!offer_valid_before[s] || offer_key(s) != offer_key_before[s]))
          offer_since[s] = now;
        if (slot_end[s]) begin
          last_end[s] = now;
          count_offset(now - recent_start[1 - s]);
        end
        if (pending[s] && slot_stall[s])
          stalled[s] = 1'b1;

        // first bits of the block taken last
        if (first_bits_out(s)) begin
          first_out[s] = 1'b1;
          if (pending[s]) begin
            pending[s] = 1'b0;
            latency = int'(now - start[s]);
            if (stalled[s]) begin
              stalled_count++;
            end else begin
              measured++;
              latency_hits[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
              if (latency > latency_max)
                latency_max = latency;
            end
          end
        end

        // A switch starts at the slot's last turn on its old block, or where the slot was
        // idle, at the cycle in which the offer register first showed the block.
        if (offer_take[s] && offer_valid[s]) begin
          start[s] = offer_since[s] > last_end[s] ? offer_since[s] : last_end[s];
          recent_start[s] = start[s];
          count_offset(last_end[1 - s] - start[s]);
          pending[s] = 1'b1;
          stalled[s] = 1'b0;
          first_out[s] = 1'b0;
        end
        offer_key_before[s] = offer_key(s);
      end
      offer_valid_before = offer_valid;
    end
    now++;
  end

  // ASSERTIONS
  // A slot with a ready offer at its last turn takes the offer and starts the new block in
  // its next turn, whose first bits reach the output eight cycles after the last turn.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    switch_turn_check: assert property (@(posedge clk) disable iff (!rst_n)
        turn_due[s] |-> rd_out_valid && rd_out_slot == 1'(s) && rd_out_block_first)
      else $error("slot %0d lost its turn at a switch: no first bits of the new block %0d cycles after its last turn",
                  s, TURN_TO_FIRST_BIT);
    switch_turn_cover: cover property (@(posedge clk) disable iff (!rst_n) turn_due[s]);
  end

  int turn_hits = 0;
  always @(posedge clk)
    if (rst_n)
      turn_hits += int'(turn_due[0]) + int'(turn_due[1]);

  // SUMMARY
  final begin
    $display("SWITCH ready %0d due %0d", ready_hits, turn_hits);
    $display("SWITCH measured %0d stalled %0d latency_max %0d", measured, stalled_count, latency_max);
    for (int b = 0; b < LATENCY_BINS; b++)
      if (latency_hits[b] > 0)
        $display("SWITCH latency %0d %0d", b, latency_hits[b]);
    for (int b = 0; b <= 2 * NEAR; b++)
      $display("SWITCH offset %0d %0d", b - NEAR, offset_hits[b]);
  end

endmodule

bind rmm_reader rmm_switch_monitor switch_monitor (
  .clk                (clk),
  .rst_n              (rst_n),
  .offer_valid        (offer_valid),
  .offer_carrier      (offer_carrier),
  .offer_region       (offer_region),
  .offer_take         (offer_take),
  .slot_end           (slot_end),
  .slot_stall         (slot_stall),
  .rd_out_valid       (rd_out_valid),
  .rd_out_slot        (rd_out_slot),
  .rd_out_block_first (rd_out_block_first)
);
