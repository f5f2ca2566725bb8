// Packs scrambled bits into constellation labels and writes them into each carrier's grid segment.
module rmm_grid_writer #(
  parameter int GRID_CREDIT = 10                // free words a slot needs to start a turn
) (
  input  logic         clk,
  input  logic         rst_n,

  // SCRAMBLED BITS
  input  logic         sc_valid,
  input  logic         sc_slot,
  input  logic [5:0]   sc_carrier,
  input  logic [7:0]   sc_bits,
  input  logic [3:0]   sc_count,
  input  logic         sc_block_first,
  input  logic         sc_block_last,
  input  logic         sc_tb_last,
  input  logic [1:0]   sc_mod,

  // SLOTS
  output logic [1:0]   slot_stall,
  input  logic [11:0]  slot_carrier,
  input  logic [1:0]   slot_busy,

  // CARRIER TABLE
  output logic [5:0]   cfg_wr_carrier,
  input  logic [9:0]   cfg_wr_seg_offset,
  input  logic [10:0]  cfg_wr_seg_length,
  input  logic         seg_reset_valid,
  input  logic [5:0]   seg_reset_carrier,

  // GRID BANKS
  output logic [3:0]   gr_wr_req,
  output logic [31:0]  gr_wr_row,
  output logic [511:0] gr_wr_data,

  // SEGMENT STATE
  output logic [63:0]  fill_nonzero,
  output logic [63:0]  carrier_has_data,
  input  logic         word_consumed_valid,
  input  logic [5:0]   word_consumed_carrier,
  input  logic [63:0]  readout_holding,

  // COUNTER
  output logic [3:0]   grid_labels_written
);

  // TURN REGISTER
  logic       turn_valid;
  logic       turn_slot;
  logic [5:0] turn_carrier;
  logic [7:0] turn_bits;
  logic [3:0] turn_count;
  logic       turn_first;
  logic       turn_last;
  logic       turn_tb_last;
  logic [1:0] turn_mod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid   <= 1'b0;
      turn_carrier <= '0;
    end else begin
      turn_valid <= sc_valid;
      if (sc_valid)
        turn_carrier <= sc_carrier;
    end
    turn_slot    <= sc_slot;
    turn_bits    <= sc_bits;
    turn_count   <= sc_count;
    turn_first   <= sc_block_first;
    turn_last    <= sc_block_last;
    turn_tb_last <= sc_tb_last;
    turn_mod     <= sc_mod;
  end

  assign cfg_wr_carrier = turn_carrier;

  // BITS TO LABELS
  logic [6:0]  carry_bits [2];                  // leftover bits, earliest in bit 0
  logic [2:0]  carry_count [2];
  logic [2:0]  carry_used;
  logic [14:0] stream;
  logic [3:0]  stream_count;
  logic [2:0]  label_count;
  logic [3:0]  label_bits;
  logic [7:0]  label_index [4];
  logic [6:0]  carry_mask;
  logic [7:0]  bits_mask;
  logic [6:0]  rest_bits;
  logic [2:0]  rest_count;

  always_comb begin
    carry_used   = turn_first ? 3'd0 : carry_count[turn_slot];
    carry_mask   = ~(7'h7f << carry_used);
    bits_mask    = ~(8'hff << turn_count);
    stream       = 15'(carry_bits[turn_slot] & carry_mask);
    stream       = stream | (15'(turn_bits & bits_mask) << carry_used);
    stream_count = 4'(carry_used) + turn_count;

    case (turn_mod)
      2'd0: label_count = 3'(stream_count >> 1);
      2'd1: label_count = 3'(stream_count >> 2);
      2'd2: label_count = 3'(stream_count / 4'd6);
      default: label_count = 3'(stream_count >> 3);
    endcase

    case (turn_mod)
      2'd0: label_bits = 4'(label_count) << 1;
      2'd1: label_bits = 4'(label_count) << 2;
      2'd2: label_bits = 4'(label_count) * 4'd6;
      default: label_bits = 4'(label_count) << 3;
    endcase

    rest_bits  = 7'(stream >> label_bits);
    rest_count = 3'(stream_count - label_bits);

    // The earliest bit of a label goes to the index MSB
    for (int i = 0; i < 4; i++) begin
      label_index[i] = '0;
      case (turn_mod)
        2'd0: begin
          for (int b = 0; b < 2; b++)
            label_index[i][1 - b] = stream[2 * i + b];
        end
        2'd1: begin
          if (i < 2) begin
            for (int b = 0; b < 4; b++)
              label_index[i][3 - b] = stream[4 * i + b];
          end
        end
        2'd2: begin
          if (i < 2) begin
            for (int b = 0; b < 6; b++)
              label_index[i][5 - b] = stream[6 * i + b];
          end
        end
        default: begin
          if (i == 0) begin
            for (int b = 0; b < 8; b++)
              label_index[i][7 - b] = stream[b];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count[0] <= '0;
      carry_count[1] <= '0;
    end else if (turn_valid) begin
      carry_count[turn_slot] <= turn_last ? 3'd0 : rest_count;
    end
    if (turn_valid)
      carry_bits[turn_slot] <= rest_bits;
  end

  // LABEL REGISTER
  // A label is kept as 13 bits ({first, tb last, last, modulation, index}) until its word is
  // written. The first flag is added in the next stage.
  logic        label_valid;
  logic        label_slot;
  logic [5:0]  label_carrier;
  logic [63:0] label_select;                    // one-hot copy of label_carrier
  logic [2:0]  label_total;
  logic        label_first;
  logic        label_last;
  logic [11:0] label_word [4];
  logic [9:0]  label_offset;
  logic [10:0] label_length;
  logic [3:0]  label_start;                     // open labels of the slot's word
  logic [7:0]  label_start_select;              // one-hot copy of label_start
  logic [7:0]  label_before;                    // positions below label_start
  logic [3:0]  start_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_valid   <= 1'b0;
      label_carrier <= '0;
    end else begin
      label_valid <= turn_valid;
      if (turn_valid)
        label_carrier <= turn_carrier;
    end
    label_slot   <= turn_slot;
    label_select <= 64'd1 << turn_carrier;
    label_total  <= label_count;
    label_first  <= turn_first;
    label_last   <= turn_last;
    label_offset <= cfg_wr_seg_offset;
    label_length <= cfg_wr_seg_length;
    label_start  <= start_next;
    label_start_select <= 8'd1 << start_next;
    for (int w = 0; w < 8; w++)
      label_before[w] <= 4'(w) < start_next;
    for (int i = 0; i < 4; i++) begin
      label_word[i][7:0] <= label_index[i];
      label_word[i][9:8] <= turn_mod;
      label_word[i][10]  <= turn_last && 3'(i) == label_count - 3'd1;
      label_word[i][11]  <= turn_last && 3'(i) == label_count - 3'd1 && turn_tb_last;
    end
  end

  // LABELS INTO THE OPEN WORD
  // Full turns keep word boundaries on turn boundaries, so one turn never fills more than
  // one word. A label that would fall past position 7 is dropped. The first turn of a block
  // always forms a label, since it carries at least Qm bits. The open count of the next
  // label's slot is taken a cycle early, from the label register when it updates that slot,
  // so the label placement starts from flops.
  logic [12:0] open_label [2][8];
  logic [3:0]  open_count [2];
  logic [5:0]  open_carrier [2];
  logic [3:0]  word_count;
  logic [12:0] new_label [4];
  logic [12:0] merged_label [8];
  logic [7:0]  label_placed;
  logic        word_done;

  always_comb begin
    word_count = label_start + 4'(label_total);

    for (int i = 0; i < 4; i++)
      new_label[i] = {i == 0 && label_first, label_word[i]};

    for (int w = 0; w < 8; w++) begin
      merged_label[w] = label_before[w] ? open_label[label_slot][w] : 13'd0;
      label_placed[w] = label_before[w];
      for (int i = 0; i < 4; i++) begin
        if (i <= w && label_start_select[w - i] && 3'(i) < label_total) begin
          merged_label[w] = new_label[i];
          label_placed[w] = 1'b1;
        end
      end
    end

    word_done = label_valid && (word_count >= 4'd8 || (label_last && word_count != 4'd0));

    if (label_valid && label_slot == turn_slot)
      start_next = word_done ? 4'd0 : word_count;
    else
      start_next = open_count[turn_slot];
  end

  // Labels are counted as they join a word rather than when the word is written, which keeps
  // the throughput counter within one label of the true rate over any window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_labels_written <= '0;
    end else begin
      grid_labels_written <= label_valid ? 4'(label_total) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count[0] <= '0;
      open_count[1] <= '0;
    end else if (label_valid) begin
      open_count[label_slot] <= word_done ? 4'd0 : word_count;
    end
  end

  always_ff @(posedge clk) begin
    if (label_valid) begin
      open_carrier[label_slot] <= label_carrier;
      for (int w = 0; w < 8; w++)
        open_label[label_slot][w] <= merged_label[w];
    end
  end

  // WORD REGISTER
  logic         word_valid;
  logic [5:0]   word_carrier;
  logic [127:0] word_data;
  logic [9:0]   word_offset;
  logic [10:0]  word_length;
  logic [9:0]   word_pointer;

  // SEGMENT STATE PER CARRIER
  // The segment length is relearned from the carrier table with every word. Zero means either
  // an unconfigured carrier or no word since the last segment reset, and never stalls a slot.
  logic [9:0]  write_pointer [64];
  logic [10:0] fill [64];
  logic [10:0] segment_length [64];
  logic        word_kept;
  logic [9:0]  pointer_next;
  logic        pointer_valid;                   // pointer write held one cycle before the table
  logic [5:0]  pointer_carrier;
  logic [9:0]  pointer_value;

  // The lookup uses a one-hot copy of the carrier, which keeps the select fanout small
  logic [9:0]  table_pointer;

  always_comb begin
    table_pointer = '0;
    for (int c = 0; c < 64; c++)
      table_pointer = table_pointer | (label_select[c] ? write_pointer[c] : 10'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_kept  <= 1'b0;
    end else begin
      word_valid <= word_done;
      word_kept  <= word_done && label_length != 11'd0;
    end
    word_carrier <= label_carrier;
    word_offset  <= label_offset;
    word_length  <= label_length;
    // Slots alternate, so two words of one carrier are at least two cycles apart and only the
    // pointer register, not the write stage, can hold a newer pointer than the table.
    if (pointer_valid && pointer_carrier == label_carrier)
      word_pointer <= pointer_value;
    else
      word_pointer <= table_pointer;
    for (int w = 0; w < 8; w++)
      word_data[16 * w +: 16] <= label_placed[w] ? {3'b100, merged_label[w]} : 16'd0;
  end

  // GRID WRITE
  logic [9:0] grid_address;

  always_comb begin
    pointer_next = 11'(word_pointer) + 11'd1 == word_length ? 10'd0 : word_pointer + 10'd1;
    grid_address = word_offset + word_pointer;
  end

  logic [7:0]   grid_row;
  logic [127:0] grid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_wr_req <= '0;
    end else begin
      gr_wr_req <= word_kept ? 4'b0001 << grid_address[1:0] : 4'b0000;
    end
    grid_row  <= grid_address[9:2];
    grid_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
    end else begin
      pointer_valid <= word_kept;
    end
    pointer_carrier <= word_carrier;
    pointer_value   <= pointer_next;
  end

  assign gr_wr_row  = {4{grid_row}};
  assign gr_wr_data = {4{grid_data}};

  // The fill count steps from flops and the resets are applied only at the register input, so
  // the core reset does not reach the adder.
  logic [63:0] word_here;
  logic [63:0] consumed_here;
  logic [63:0] segment_clear;
  logic [10:0] fill_next [64];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      word_here[c]     = word_kept && word_carrier == 6'(c);
      consumed_here[c] = word_consumed_valid && word_consumed_carrier == 6'(c);
      segment_clear[c] = seg_reset_valid && seg_reset_carrier == 6'(c);
      if (word_here[c] && !consumed_here[c])
        fill_next[c] = fill[c] + 11'd1;
      else if (consumed_here[c] && !word_here[c])
        fill_next[c] = fill[c] - 11'd1;
      else
        fill_next[c] = fill[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (!rst_n || segment_clear[c]) begin
        write_pointer[c]  <= '0;
        fill[c]           <= '0;
        segment_length[c] <= '0;
      end else begin
        if (pointer_valid && pointer_carrier == 6'(c))
          write_pointer[c] <= pointer_value;
        if (word_valid && word_carrier == 6'(c))
          segment_length[c] <= word_length;
        fill[c] <= fill_next[c];
      end
    end
  end

  // SLOT STALL
  // A slot stops while its carrier has fewer than GRID_CREDIT free words. The credit covers
  // every turn that can still arrive: up to 10 cycles from turn start to sc_valid, 4 cycles
  // through this unit into fill and 1 cycle of stall register make 8 turns of the slot, plus
  // the turn that takes a new carrier before slot_carrier shows it and 1 spare. Each turn
  // completes at most one word. A segment shorter than GRID_CREDIT would stall its slot for
  // good, so a configured length must be 0 or at least GRID_CREDIT words.
  logic [63:0] segment_low;

  always_comb begin
    for (int c = 0; c < 64; c++)
      segment_low[c] = segment_length[c] != 11'd0 && 12'(fill[c]) + 12'(GRID_CREDIT) > 12'(segment_length[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stall <= '0;
    end else begin
      for (int s = 0; s < 2; s++)
        slot_stall[s] <= slot_busy[s] && segment_low[slot_carrier[6 * s +: 6]];
    end
  end

  // CARRIER STATUS
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      fill_nonzero[c]     = fill[c] != 11'd0;
      carrier_has_data[c] = fill_nonzero[c] || readout_holding[c];
      carrier_has_data[c] = carrier_has_data[c] || (turn_valid && turn_carrier == 6'(c));
      carrier_has_data[c] = carrier_has_data[c] || (label_valid && label_carrier == 6'(c));
      carrier_has_data[c] = carrier_has_data[c] || (word_valid && word_carrier == 6'(c));
      for (int s = 0; s < 2; s++) begin
        if (open_count[s] != 4'd0 && open_carrier[s] == 6'(c))
          carrier_has_data[c] = 1'b1;
      end
    end
  end

endmodule
