// Bit selection from the circular buffer for two slots that take turns on alternate cycles.
module rmm_reader #(
  parameter int COMPACT_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // CIRCULAR BUFFER
  output logic [3:0]   cb_rd_req,
  output logic [31:0]  cb_rd_row,
  input  logic [255:0] cb_rdata,

  // OFFERS
  input  logic [1:0]   offer_valid,
  input  logic [11:0]  offer_carrier,
  input  logic [3:0]   offer_region,
  input  logic [25:0]  offer_k,            // unused, the sequencer passes R and N_D
  input  logic [15:0]  offer_r,
  input  logic [9:0]   offer_nd,
  input  logic [11:0]  offer_f,
  input  logic [33:0]  offer_e,
  input  logic [3:0]   offer_rv,
  input  logic [1:0]   offer_first,
  input  logic [1:0]   offer_last,
  output logic [1:0]   offer_take,

  // SLOTS
  output logic [1:0]   slot_busy,
  output logic [11:0]  slot_carrier,
  output logic [1:0]   slot_end,
  input  logic [1:0]   slot_stall,
  output logic         region_free_valid,
  output logic [1:0]   region_free,

  // CODED BITS
  output logic         rd_out_valid,
  output logic         rd_out_slot,
  output logic [5:0]   rd_out_carrier,
  output logic [7:0]   rd_out_bits,
  output logic [3:0]   rd_out_count,
  output logic         rd_out_block_first,
  output logic         rd_out_block_last,
  output logic         rd_out_cw_first,
  output logic         rd_out_tb_last
);

  localparam int WINDOW = COMPACT_WIDTH;
  localparam int UNITS = (WINDOW + 1) / 2;    // unit starts that can fall in one chunk
  localparam int GROUPS = (WINDOW + 7) / 8;
  localparam int GROUP_BITS = 8 * GROUPS;
  localparam int TURN_TO_OUTPUT = 6;          // cycles from a turn's first stage to rd_out

  // A unit is R consecutive positions of w: one column of stream 0, or half a column
  // of the interleaved streams 1 and 2. NULL positions only occur in the first six
  // positions of a unit, plus the last position of w, which is NULL for every K.
  // The pattern holds bit 0 for the position before the unit and bits 1 to 6 for
  // offsets 0 to 5 (3GPP TS 36.212, section 5.1.4.1.1). The unit number may run up
  // to 119, where 96 and above stand for units 0 and up after the wrap, and the
  // column is decoded from its bits to keep the path short.
  function automatic logic [6:0] unit_pattern(
    input logic [6:0] unit_number,
    input logic [2:0] rows_small,
    input logic [6:0] null_limit,
    input logic [4:0] dummy_count
  );
    logic       stream_zero;
    logic       second_half;
    logic [4:0] column;
    logic [6:0] permuted;
    logic [5:0] column_bits;
    logic [5:0] offset_bits;
    logic [5:0] present;
    stream_zero = (unit_number[6] == unit_number[5]);
    second_half = ~stream_zero & unit_number[0];
    column = stream_zero ? unit_number[4:0] : {unit_number[6], unit_number[4:1]};
    permuted = {2'b00, column[0], column[1], column[2], column[3], column[4]};

    // stream 0 column, or a stream 1 and 2 column with its positions in w order
    if (stream_zero) begin
      column_bits[0] = permuted < null_limit;
      column_bits[1] = permuted + 7'd32 < null_limit;
      column_bits[2] = permuted + 7'd64 < null_limit;
      column_bits[5:3] = 3'b000;
    end else begin
      column_bits[0] = permuted < null_limit;
      column_bits[1] = permuted + 7'd1 < {2'b00, dummy_count};
      column_bits[2] = permuted + 7'd32 < null_limit;
      column_bits[3] = 1'b0;
      column_bits[4] = permuted + 7'd64 < null_limit;
      column_bits[5] = 1'b0;
    end

    offset_bits = second_half ? column_bits >> rows_small : column_bits;
    present = 6'((7'd1 << rows_small) - 7'd1);
    return {offset_bits & present, unit_number == 7'd0 || unit_number == 7'd96};
  endfunction

  function automatic logic [6:0] next_unit(input logic [6:0] unit_index, input logic [5:0] step);
    logic [7:0] sum;
    sum = {1'b0, unit_index} + {2'b00, step};
    return (sum >= 8'd96) ? 7'(sum - 8'd96) : sum[6:0];
  endfunction

  function automatic logic [6:0] first_unit(input logic [1:0] version);
    case (version)
      2'd0:    return 7'd2;
      2'd1:    return 7'd26;
      2'd2:    return 7'd50;
      default: return 7'd74;
    endcase
  endfunction

  // k R for R below 64, else 64, which lies beyond every window
  function automatic logic [6:0] rows_multiple(input logic [7:0] rows, input int k);
    logic [6:0] product;
    product = (k == 0 || rows < 8'd64) ? 7'd0 : 7'd64;
    for (int r = 2; r < 64; r++)
      if (rows == 8'(r))
        product = product | 7'((k * r < 64) ? k * r : 64);
    return product;
  endfunction

  // sum of two thermometers, saturated at 8
  function automatic logic [7:0] thermometer_sum(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] left_full;
    logic [8:0] right_full;
    logic [7:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    for (int k = 1; k <= 8; k++) begin
      sum[k-1] = 1'b0;
      for (int i = 0; i <= k; i++)
        sum[k-1] = sum[k-1] | (left_full[i] & right_full[k-i]);
    end
    return sum;
  endfunction

  // thermometer of the ones in a byte, merged pair by pair
  function automatic logic [7:0] byte_thermometer(input logic [7:0] bits);
    logic [7:0] pairs [4];
    logic [7:0] quads [2];
    for (int i = 0; i < 4; i++)
      pairs[i] = {6'd0, bits[2*i] & bits[2*i+1], bits[2*i] | bits[2*i+1]};
    quads[0] = thermometer_sum(pairs[0], pairs[1]);
    quads[1] = thermometer_sum(pairs[2], pairs[3]);
    return thermometer_sum(quads[0], quads[1]);
  endfunction

  // Thermometers of the ones below each bit of a byte, bit i at [8i+7:8i]. They are
  // merged as a prefix tree, which avoids the carry chain of a running count.
  function automatic logic [63:0] byte_prefix(input logic [7:0] bits);
    logic [7:0] pair01;
    logic [7:0] pair45;
    logic [7:0] quad;
    pair01 = {6'd0, bits[0] & bits[1], bits[0] | bits[1]};
    pair45 = {6'd0, bits[4] & bits[5], bits[4] | bits[5]};
    quad = thermometer_sum(pair01, {6'd0, bits[2] & bits[3], bits[2] | bits[3]});
    return {thermometer_sum(quad, thermometer_sum(pair45, {7'd0, bits[6]})),
            thermometer_sum(quad, pair45),
            thermometer_sum(quad, {7'd0, bits[4]}),
            quad,
            thermometer_sum(pair01, {7'd0, bits[2]}),
            pair01,
            {7'd0, bits[0]},
            8'd0};
  endfunction

  function automatic logic [2:0] nth_one_in_byte(input logic [7:0] bits, input logic [3:0] rank);
    logic [3:0] count;
    logic [2:0] place;
    count = 4'd0;
    place = 3'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'b000, bits[i]};
      if (bits[i] && count == rank)
        place = 3'(i);
    end
    return place;
  endfunction

  // SLOT STATE
  logic              phase;
  logic              slot_after;           // copy of ~phase that takes half of its load
  logic [1:0]        busy;
  logic [1:0]        first_turn_pending;
  logic [2:0]        since_first [2];
  logic [5:0]        carrier [2];
  logic [1:0]        region [2];
  logic [7:0]        rows [2];
  logic [6:0]        null_limit [2];       // N_D + F
  logic [4:0]        dummy_count [2];
  logic [14:0]       buffer_length [2];    // N_cb = 96R
  logic [1:0]        version [2];
  logic [1:0]        codeword_first;
  logic [1:0]        transport_last;
  logic [16:0]       bits_left [2];
  logic [1:0]        last_turn;            // bits_left of at most 8
  logic [14:0]       position [2];
  logic [WINDOW-1:0] window [2];           // valid flags of positions p .. p+W-1
  logic [WINDOW-1:0] mask_current [2];
  logic [WINDOW-1:0] mask_next [2];
  logic [1:0]        mask_next_valid;
  logic [5:0]        mask_pointer [2];     // offset of p in mask_current
  logic [6:0]        unit [2];             // generator position, one chunk ahead
  logic [7:0]        unit_offset [2];
  logic [7:0]        unit_distance [2];    // R minus the unit offset

  // The slot in the second stage takes the first stage in the next cycle, so its state
  // is copied at the same edge. This keeps the phase select out of both loops.
  logic              front_busy;
  logic              front_last;
  logic              front_take_allowed;
  logic [3:0]        front_count;
  logic [WINDOW-1:0] front_window;
  logic [5:0]        front_mask_pointer;
  logic [6:0]        front_unit;
  logic [7:0]        front_offset;
  logic [7:0]        front_distance;
  logic [7:0]        front_rows;
  logic [6:0]        front_null_limit;
  logic [4:0]        front_dummy;

  // FIRST STAGE
  logic              s1_slot;
  logic              s1_turn;
  logic              s1_last;
  logic              s1_take;
  logic              s1_stall;
  logic              s1_offer_valid;
  logic [3:0]        s1_count;
  logic [5:0]        s1_offer_carrier;
  logic [1:0]        s1_offer_region;
  logic [7:0]        s1_offer_rows;
  logic [4:0]        s1_offer_dummy;
  logic [5:0]        s1_offer_filler;
  logic [16:0]       s1_offer_bits;
  logic [1:0]        s1_offer_version;

  assign s1_slot = phase;
  assign s1_turn = front_busy & ~s1_stall;
  assign s1_last = front_last;
  assign s1_count = front_count;

  // stall and offer of this turn's slot
  assign s1_stall = slot_after ? slot_stall[0] : slot_stall[1];
  assign s1_offer_valid = slot_after ? offer_valid[0] : offer_valid[1];
  assign s1_offer_carrier = slot_after ? offer_carrier[5:0] : offer_carrier[11:6];
  assign s1_offer_region = slot_after ? offer_region[1:0] : offer_region[3:2];
  assign s1_offer_rows = slot_after ? offer_r[7:0] : offer_r[15:8];
  assign s1_offer_dummy = slot_after ? offer_nd[4:0] : offer_nd[9:5];
  assign s1_offer_filler = slot_after ? offer_f[5:0] : offer_f[11:6];
  assign s1_offer_bits = slot_after ? offer_e[16:0] : offer_e[33:17];
  assign s1_offer_version = slot_after ? offer_rv[1:0] : offer_rv[3:2];

  assign s1_take = s1_offer_valid & front_take_allowed & (~front_busy | (s1_turn & s1_last));
  assign offer_take = slot_after ? {1'b0, s1_take} : {s1_take, 1'b0};
  assign slot_end = slot_after ? {1'b0, s1_turn & s1_last} : {s1_turn & s1_last, 1'b0};

  assign slot_busy = busy;
  assign slot_carrier = {carrier[1], carrier[0]};

  // Window search, first half: find the group of eight that holds the n-th valid bit.
  // Prefix counts are thermometers saturated at 8, which add in two gate levels.
  logic [GROUP_BITS-1:0] s1_window;
  logic [7:0]            s1_group_levels [GROUPS];
  logic [7:0]            s1_prefix_levels [GROUPS+1];
  logic [8:0]            s1_count_select;     // one-hot of n
  logic [8:0]            s1_prefix_select;    // one-hot of a group's prefix count
  logic [7:0]            s1_rank_select;      // one-hot of n minus that count, less one
  logic [GROUPS-1:0]     s1_group_hit;
  logic [2:0]            s1_group;
  logic [2:0]            s1_place;            // n-th valid bit within the group
  logic [6:0]            s1_shift;            // mask pointer plus the advance
  logic [7:0]            s1_chunk_shift;      // end of the loaded masks minus s1_shift
  logic [8:0]            s1_position_high;    // p div 64, plus one
  logic [15:0]           s1_position_less;    // p - N_cb
  logic [9:0]            s1_less_high;        // its bits 15 to 6, plus one

  assign s1_window = GROUP_BITS'(front_window);

  // One-hot of the r-th valid bit of every group, for every r, ready before the
  // prefix counts. Bit i is the r-th when exactly r - 1 valid bits lie below it.
  logic [63:0] s1_below [GROUPS];
  logic [7:0]  s1_hot [GROUPS][8];

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      s1_below[g] = byte_prefix(s1_window[8*g +: 8]);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 8; i++) begin
        s1_hot[g][0][i] = s1_window[8*g+i] & ~s1_below[g][8*i];
        for (int r = 2; r <= 8; r++)
          s1_hot[g][r-1][i] = s1_window[8*g+i] & s1_below[g][8*i+r-2] & ~s1_below[g][8*i+r-1];
      end
  end

  // Both shift amounts of the second stage, for every group and place. They depend on
  // the pointer only, so the search picks them like the place and no adder follows it.
  logic [7:0] s1_masks_end;
  logic [6:0] s1_shift_table [GROUPS][8];
  logic [7:0] s1_chunk_table [GROUPS][8];

  always_comb begin
    s1_masks_end = mask_next_valid[s1_slot] ? 8'(2 * WINDOW) : 8'(WINDOW);
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < 8; p++) begin
        s1_shift_table[g][p] = {1'b0, front_mask_pointer} + 7'(8 * g + 1 + p);
        s1_chunk_table[g][p] = s1_masks_end - {2'b00, front_mask_pointer} - 8'(8 * g + 1 + p);
      end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      s1_group_levels[g] = byte_thermometer(s1_window[8*g +: 8]);
    s1_prefix_levels[0] = 8'd0;
    s1_prefix_levels[1] = s1_group_levels[0];
    for (int g = 2; g <= GROUPS; g++) begin
      if (g % 2 == 0 && g >= 4)
        s1_prefix_levels[g] = thermometer_sum(s1_prefix_levels[g-2], thermometer_sum(s1_group_levels[g-2], s1_group_levels[g-1]));
      else
        s1_prefix_levels[g] = thermometer_sum(s1_prefix_levels[g-1], s1_group_levels[g-1]);
    end
    s1_group = 3'd0;
    s1_place = 3'd0;
    s1_shift = 7'd0;
    s1_chunk_shift = 8'd0;
    s1_count_select = 9'd1 << s1_count;
    for (int g = 0; g < GROUPS; g++) begin
      s1_group_hit[g] = ~s1_prefix_levels[g][3'(s1_count - 4'd1)] & s1_prefix_levels[g+1][3'(s1_count - 4'd1)];

      // rank of the n-th valid bit inside the group, without a subtraction
      s1_prefix_select = {s1_prefix_levels[g], 1'b1} & ~{1'b0, s1_prefix_levels[g]};
      s1_rank_select = 8'd0;
      for (int v = 0; v < 8; v++)
        for (int k = 0; k < 8; k++)
          if (v + k + 1 <= 8)
            s1_rank_select[k] = s1_rank_select[k] | (s1_prefix_select[v] & s1_count_select[v+k+1]);

      if (s1_group_hit[g]) begin
        s1_group = s1_group | 3'(g);
        for (int k = 0; k < 8; k++)
          if (s1_rank_select[k]) begin
            for (int p = 0; p < 8; p++)
              if (s1_hot[g][k][p]) begin
                s1_place = s1_place | 3'(p);
                s1_shift = s1_shift | s1_shift_table[g][p];
                s1_chunk_shift = s1_chunk_shift | s1_chunk_table[g][p];
              end
          end
      end
    end
    s1_position_high = position[s1_slot][14:6] + 9'd1;
    s1_position_less = {1'b0, position[s1_slot]} - {1'b0, buffer_length[s1_slot]};
    s1_less_high = s1_position_less[15:6] + 10'd1;
  end

  // Chunk generator, first half: unit patterns and unit starts of the next chunk.
  // The valid flags ahead of p come in W-bit chunks from this generator, which both
  // slots share, so the position loop never waits on the NULL arithmetic.
  // A taken block starts at a fixed unit with no offset, so its patterns and starts
  // depend on the offer alone. They are built beside those of the running block and
  // the late take only selects between the two.
  logic [2:0]     run_rows_small;          // R, or 6 for R of 6 and more
  logic [6:0]     run_near;
  logic [6:0]     run_pattern [UNITS+1];
  logic [7:0]     run_start_full [1:UNITS];
  logic [2:0]     take_rows_small;
  logic [6:0]     take_null_limit;
  logic [6:0]     take_pattern [UNITS+1];
  logic [5:0]     take_start [1:UNITS];    // unit start minus one
  logic [UNITS:1] take_inside;

  always_comb begin
    run_rows_small = (front_rows >= 8'd6) ? 3'd6 : front_rows[2:0];
    run_near = (front_distance >= 8'd64) ? 7'd64 : front_distance[6:0];
    for (int m = 0; m <= UNITS; m++)
      run_pattern[m] = unit_pattern(front_unit + 7'(m), run_rows_small, front_null_limit, front_dummy);
    for (int m = 1; m <= UNITS; m++)
      run_start_full[m] = {1'b0, run_near} + {1'b0, rows_multiple(front_rows, m - 1)};

    take_rows_small = (s1_offer_rows >= 8'd6) ? 3'd6 : s1_offer_rows[2:0];
    take_null_limit = {2'b00, s1_offer_dummy} + {1'b0, s1_offer_filler};
    for (int m = 0; m <= UNITS; m++) begin
      take_pattern[m] = 7'd0;
      for (int v = 0; v < 4; v++)
        if (s1_offer_version == 2'(v))
          take_pattern[m] = unit_pattern(first_unit(2'(v)) + 7'(m), take_rows_small, take_null_limit, s1_offer_dummy);
    end

    // Unit m of a new block starts at m R, which R of 2 or more keeps exact. Starts
    // beyond the window are never used, so the low bits of the product suffice.
    for (int m = 1; m <= UNITS; m++) begin
      take_start[m] = 6'(m) * s1_offer_rows[5:0] - 6'd1;
      take_inside[m] = s1_offer_rows <= 8'(WINDOW / m);
    end
  end

  logic [6:0]     g1_unit;
  logic [7:0]     g1_offset;
  logic [7:0]     g1_distance;
  logic [7:0]     g1_rows;
  logic [6:0]     g1_null_limit;
  logic [6:0]     g1_pattern [UNITS+1];
  logic [5:0]     g1_start [1:UNITS];      // unit start minus one
  logic [UNITS:1] g1_inside;

  always_comb begin
    if (s1_take) begin
      g1_unit = first_unit(s1_offer_version);
      g1_offset = 8'd0;
      g1_distance = s1_offer_rows;
      g1_rows = s1_offer_rows;
      g1_null_limit = take_null_limit;
      for (int m = 0; m <= UNITS; m++)
        g1_pattern[m] = take_pattern[m];
      for (int m = 1; m <= UNITS; m++)
        g1_start[m] = take_start[m];
      g1_inside = take_inside;
    end else begin
      g1_unit = front_unit;
      g1_offset = front_offset;
      g1_distance = front_distance;
      g1_rows = front_rows;
      g1_null_limit = front_null_limit;
      for (int m = 0; m <= UNITS; m++)
        g1_pattern[m] = run_pattern[m];
      for (int m = 1; m <= UNITS; m++) begin
        g1_start[m] = run_start_full[m][5:0] - 6'd1;
        g1_inside[m] = run_start_full[m] <= 8'(WINDOW);
      end
    end
  end

  // Circular-buffer address of the window's two words
  logic [9:0] s1_word;
  logic [9:0] s1_word_next;
  logic       s1_window_crosses;    // the window reaches into the second word

  always_comb begin
    case (region[s1_slot])
      2'd0:    s1_word = 10'd0;
      2'd1:    s1_word = 10'd341;
      default: s1_word = 10'd682;
    endcase
    s1_word = s1_word + {1'b0, position[s1_slot][14:6]};
    s1_word_next = s1_word + 10'd1;
  end

  // The second word is read only when the window reaches into it. The bank is then left
  // to the ingest's writes in most turns, which shortens its flush while both slots read.
  assign s1_window_crosses = 7'(position[s1_slot][5:0]) + 7'(WINDOW - 1) >= 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_rd_req <= 4'b0000;
    end else if (s1_turn) begin
      cb_rd_req <= (4'b0001 << s1_word[1:0]) | ({3'b000, s1_window_crosses} << s1_word_next[1:0]);
    end else begin
      cb_rd_req <= 4'b0000;
    end
  end

  // One register per bank, so that no two writes share a dynamic part-select. Yosys merged two
  // such writes to one vector into a whole-vector write and lost the first row.
  for (genvar bank = 0; bank < 4; bank++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cb_rd_row[8*bank +: 8] <= 8'd0;
      end else if (s1_turn && s1_word[1:0] == 2'(bank)) begin
        cb_rd_row[8*bank +: 8] <= s1_word[9:2];
      end else if (s1_turn && s1_word_next[1:0] == 2'(bank)) begin
        cb_rd_row[8*bank +: 8] <= s1_word_next[9:2];
      end
    end
  end

  // SECOND STAGE
  logic              s2_slot;
  logic              s2_turn;
  logic              s2_take;
  logic [2:0]        s2_group;
  logic [2:0]        s2_place;
  logic [6:0]        s2_shift;
  logic [7:0]        s2_chunk_shift;
  logic [2*WINDOW-1:0] s2_masks;           // next and current mask, or current alone
  logic [15:0]       s2_position_less;
  logic [8:0]        s2_position_high;
  logic [9:0]        s2_less_high;
  logic [6:0]        g2_pattern [UNITS+1];
  logic [5:0]        g2_start [1:UNITS];  // unit start minus one
  logic [UNITS:1]    g2_inside;
  logic [6:0]        g2_unit;
  logic [7:0]        g2_offset;
  logic [7:0]        g2_distance;
  logic [7:0]        g2_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_turn <= 1'b0;
      s2_take <= 1'b0;
    end else begin
      s2_turn <= s1_turn;
      s2_take <= s1_take;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_group <= s1_group;
    s2_place <= s1_place;
    s2_shift <= s1_shift;
    s2_chunk_shift <= s1_chunk_shift;
    if (mask_next_valid[s1_slot])
      s2_masks <= {mask_next[s1_slot], mask_current[s1_slot]};
    else
      s2_masks <= {{WINDOW{1'b0}}, mask_current[s1_slot]};
    s2_position_less <= s1_position_less;
    s2_position_high <= s1_position_high;
    s2_less_high <= s1_less_high;
    for (int m = 0; m <= UNITS; m++)
      g2_pattern[m] <= g1_pattern[m];
    g2_inside <= g1_inside;
    g2_unit <= g1_unit;
    g2_offset <= g1_offset;
    g2_distance <= g1_distance;
    g2_rows <= g1_rows;
    for (int m = 1; m <= UNITS; m++)
      g2_start[m] <= g1_start[m];
  end

  // Chunk generator, second half: place the unit patterns and step to the next chunk.
  logic [WINDOW-1:0] g2_null;
  logic [WINDOW-1:0] g2_chunk;
  logic [5:0]        g2_units_passed;
  logic [5:0]        g2_last_start;
  logic [6:0]        g2_unit_next;
  logic [7:0]        g2_offset_next;
  logic [7:0]        g2_distance_next;

  always_comb begin
    logic [WINDOW-1:0] placed;
    g2_null = WINDOW'({g2_pattern[0][6:1]} >> g2_offset);
    g2_units_passed = 6'd0;
    g2_last_start = 6'd0;
    for (int m = 1; m <= UNITS; m++) begin
      placed = WINDOW'((WINDOW+7)'(g2_pattern[m]) << g2_start[m]);
      if (g2_inside[m]) begin
        g2_null = g2_null | placed;
        g2_units_passed = 6'(m);
        g2_last_start = g2_start[m] + 6'd1;
      end
    end
    g2_chunk = ~g2_null;
    g2_unit_next = next_unit(g2_unit, g2_units_passed);
    if (g2_units_passed == 6'd0) begin
      g2_offset_next = g2_offset + 8'(WINDOW);
      g2_distance_next = g2_distance - 8'(WINDOW);
    end else begin
      g2_offset_next = 8'(WINDOW) - {2'b00, g2_last_start};
      g2_distance_next = g2_rows - g2_offset_next;
    end
  end

  // Window search, second half: the advance and the next window
  logic [5:0]          s2_advance;
  logic [WINDOW-1:0]   s2_window_next;
  logic                s2_crossed;
  logic [6:0]          s2_position_low;
  logic [6:0]          s2_less_low;
  logic [14:0]         s2_position_sum;
  logic [15:0]         s2_position_wrapped;
  logic                s2_wrap;
  logic [14:0]         s2_position_next;
  logic [14:0]         s2_start_position;

  always_comb begin
    s2_advance = {s2_group, s2_place} + 6'd1;

    // The chunk arrives late, so it passes only one shifter.
    s2_window_next = WINDOW'(s2_masks >> s2_shift) | WINDOW'(g2_chunk << s2_chunk_shift);
    s2_crossed = s2_shift >= 7'(WINDOW);

    // the high bits come incremented from the first stage
    s2_position_low = {1'b0, position[s2_slot][5:0]} + {1'b0, s2_advance};
    s2_position_sum[5:0] = s2_position_low[5:0];
    s2_position_sum[14:6] = s2_position_low[6] ? s2_position_high : position[s2_slot][14:6];
    s2_less_low = {1'b0, s2_position_less[5:0]} + {1'b0, s2_advance};
    s2_position_wrapped[5:0] = s2_less_low[5:0];
    s2_position_wrapped[15:6] = s2_less_low[6] ? s2_less_high : s2_position_less[15:6];
    s2_wrap = ~s2_position_wrapped[15];
    s2_position_next = s2_wrap ? s2_position_wrapped[14:0] : s2_position_sum;

    // k0 = R (24 rv + 2), as 2R (1 + 12 rv)
    case (version[s2_slot])
      2'd0:    s2_start_position = {6'd0, rows[s2_slot], 1'b0};
      2'd1:    s2_start_position = {6'd0, rows[s2_slot], 1'b0} + {4'd0, rows[s2_slot], 3'd0} + {3'd0, rows[s2_slot], 4'd0};
      2'd2:    s2_start_position = {6'd0, rows[s2_slot], 1'b0} + {3'd0, rows[s2_slot], 4'd0} + {2'd0, rows[s2_slot], 5'd0};
      default: s2_start_position = {6'd0, rows[s2_slot], 1'b0} + {4'd0, rows[s2_slot], 3'd0} + {1'd0, rows[s2_slot], 6'd0};
    endcase
  end

  // FRONT COPIES
  logic       s2_moves;
  logic       s2_steps;                    // the slot's generator moves to the next chunk
  logic [5:0] s2_pointer_next;

  assign s2_moves = s2_take | s2_turn;
  assign s2_steps = s2_take | (s2_turn & (~mask_next_valid[s2_slot] | s2_crossed));

  always_comb begin
    if (s2_take)
      s2_pointer_next = 6'd0;
    else if (mask_next_valid[s2_slot])
      s2_pointer_next = s2_crossed ? 6'(s2_shift - 7'(WINDOW)) : s2_shift[5:0];
    else
      s2_pointer_next = s2_crossed ? 6'd0 : s2_shift[5:0];
  end

  // The scrambler holds one pending block a slot, which it reads at the block's first
  // output turn, so a slot takes again only once that turn is at the output. A take in
  // that same cycle is safe because the scrambler loads the pending block at the edge.
  // The age is compared one cycle early here, against one less.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
      front_take_allowed <= 1'b1;
    end else begin
      front_busy <= busy[slot_after];
      front_take_allowed <= ~first_turn_pending[slot_after] & (since_first[slot_after] >= 3'(TURN_TO_OUTPUT - 2));
    end
  end

  always_ff @(posedge clk) begin
    front_last <= last_turn[slot_after];
    front_count <= last_turn[slot_after] ? bits_left[slot_after][3:0] : 4'd8;
    front_rows <= rows[slot_after];
    front_null_limit <= null_limit[slot_after];
    front_dummy <= dummy_count[slot_after];

    if (s2_take)
      front_window <= g2_chunk;
    else if (s2_turn)
      front_window <= s2_window_next;
    else
      front_window <= window[slot_after];

    front_mask_pointer <= s2_moves ? s2_pointer_next : mask_pointer[slot_after];

    if (s2_steps) begin
      front_unit <= g2_unit_next;
      front_offset <= g2_offset_next;
      front_distance <= g2_distance_next;
    end else begin
      front_unit <= unit[slot_after];
      front_offset <= unit_offset[slot_after];
      front_distance <= unit_distance[slot_after];
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      slot_after <= 1'b1;
      busy <= 2'b00;
      first_turn_pending <= 2'b00;
      since_first[0] <= 3'd7;
      since_first[1] <= 3'd7;
    end else begin
      phase <= ~phase;
      slot_after <= phase;
      for (int s = 0; s < 2; s++) begin
        if (s1_slot == 1'(s) && s1_turn && first_turn_pending[s])
          since_first[s] <= 3'd0;
        else if (since_first[s] != 3'd7)
          since_first[s] <= since_first[s] + 3'd1;
        if (s1_slot == 1'(s)) begin
          if (s1_take) begin
            busy[s] <= 1'b1;
            first_turn_pending[s] <= 1'b1;
          end else if (s1_turn) begin
            first_turn_pending[s] <= 1'b0;
            if (s1_last)
              busy[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      // block fields at the take, the count at every turn
      if (s1_slot == 1'(s)) begin
        if (s1_take) begin
          carrier[s] <= s1_offer_carrier;
          region[s] <= s1_offer_region;
          rows[s] <= s1_offer_rows;
          null_limit[s] <= g1_null_limit;
          dummy_count[s] <= s1_offer_dummy;
          buffer_length[s] <= {1'b0, s1_offer_rows, 6'd0} + {2'b00, s1_offer_rows, 5'd0};
          version[s] <= s1_offer_version;
          codeword_first[s] <= offer_first[s];
          transport_last[s] <= offer_last[s];
          bits_left[s] <= s1_offer_bits;
          last_turn[s] <= s1_offer_bits <= 17'd8;
        end else if (s1_turn) begin
          bits_left[s] <= bits_left[s] - {13'd0, s1_count};
          last_turn[s] <= bits_left[s] <= 17'd16;
        end
      end

      // position, masks and generator after the advance is known
      if (s2_slot == 1'(s)) begin
        if (s2_take) begin
          position[s] <= s2_start_position;
          window[s] <= g2_chunk;
          mask_current[s] <= g2_chunk;
          mask_next_valid[s] <= 1'b0;
        end else if (s2_turn) begin
          position[s] <= s2_position_next;
          window[s] <= s2_window_next;
          if (mask_next_valid[s]) begin
            if (s2_crossed) begin
              mask_current[s] <= mask_next[s];
              mask_next[s] <= g2_chunk;
            end
          end else if (s2_crossed) begin
            mask_current[s] <= g2_chunk;
          end else begin
            mask_next[s] <= g2_chunk;
            mask_next_valid[s] <= 1'b1;
          end
        end
        if (s2_moves)
          mask_pointer[s] <= s2_pointer_next;
        if (s2_steps) begin
          unit[s] <= g2_unit_next;
          unit_offset[s] <= g2_offset_next;
          unit_distance[s] <= g2_distance_next;
        end
      end
    end
  end

  // DATA PATH
  // Positions of the taken bits in the window are found while the banks are read,
  // then turned into bit indices of the two words.
  logic              d1_valid;
  logic              d1_slot;
  logic [5:0]        d1_carrier;
  logic [3:0]        d1_count;
  logic [1:0]        d1_bank;
  logic [5:0]        d1_offset;
  logic [WINDOW-1:0] d1_window;
  logic [7:0]        d1_prefix_levels [GROUPS+1];
  logic [3:0]        d1_flags;             // block first, block last, codeword first, transport last
  logic [1:0]        d1_region;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d1_valid <= 1'b0;
    else
      d1_valid <= s1_turn;
  end

  always_ff @(posedge clk) begin
    d1_slot <= s1_slot;
    d1_carrier <= carrier[s1_slot];
    d1_count <= s1_count;
    d1_bank <= s1_word[1:0];
    d1_offset <= position[s1_slot][5:0];
    d1_window <= front_window;
    for (int g = 0; g <= GROUPS; g++)
      d1_prefix_levels[g] <= s1_prefix_levels[g];
    d1_flags <= {first_turn_pending[s1_slot],
                 s1_last,
                 first_turn_pending[s1_slot] & codeword_first[s1_slot],
                 s1_last & transport_last[s1_slot]};
    d1_region <= region[s1_slot];
  end

  // The k-th taken bit lies in the group whose prefix count is at most k and whose
  // next prefix count exceeds k, at the rank k minus that prefix inside the group.
  logic [5:0] d1_place [8];

  always_comb begin
    logic [GROUP_BITS-1:0] padded;
    logic [2:0]            places [GROUPS][8];
    logic [8:0]            prefix_select;
    padded = GROUP_BITS'(d1_window);
    for (int g = 0; g < GROUPS; g++)
      for (int r = 1; r <= 8; r++)
        places[g][r-1] = nth_one_in_byte(padded[8*g +: 8], 4'(r));
    for (int k = 0; k < 8; k++)
      d1_place[k] = 6'd0;
    for (int g = 0; g < GROUPS; g++) begin
      prefix_select = {d1_prefix_levels[g], 1'b1} & ~{1'b0, d1_prefix_levels[g]};
      for (int k = 0; k < 8; k++)
        if (!d1_prefix_levels[g][k] && d1_prefix_levels[g+1][k])
          for (int j = 0; j <= k; j++)
            if (prefix_select[k-j])
              d1_place[k] = d1_place[k] | {3'(g), places[g][j]};
    end
  end

  logic       d2_valid;
  logic       d2_slot;
  logic [5:0] d2_carrier;
  logic [3:0] d2_count;
  logic [1:0] d2_bank;
  logic [5:0] d2_offset;
  logic [5:0] d2_place [8];
  logic [3:0] d2_flags;
  logic [1:0] d2_region;

  logic       d3_valid;
  logic       d3_slot;
  logic [5:0] d3_carrier;
  logic [3:0] d3_count;
  logic [1:0] d3_bank;
  logic [6:0] d3_index [8];
  logic [3:0] d3_flags;
  logic [1:0] d3_region;

  logic       d4_valid;
  logic       d4_slot;
  logic [5:0] d4_carrier;
  logic [3:0] d4_count;
  logic [3:0] d4_bank;                     // one-hot bank of the low word
  logic [6:0] d4_index [8];
  logic [3:0] d4_flags;

  logic         d5_valid;
  logic         d5_slot;
  logic [5:0]   d5_carrier;
  logic [3:0]   d5_count;
  logic [127:0] d5_pair;
  logic [6:0]   d5_index [8];
  logic [3:0]   d5_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      d5_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
      d5_valid <= d4_valid;
    end
  end

  // The region is released in the cycle in which its last words are in the bank
  // wrappers' output registers, since no read of it is left in the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_free_valid <= 1'b0;
      region_free <= 2'd0;
    end else begin
      region_free_valid <= d3_valid & d3_flags[2];
      region_free <= d3_region;
    end
  end

  always_ff @(posedge clk) begin
    d2_slot <= d1_slot;
    d2_carrier <= d1_carrier;
    d2_count <= d1_count;
    d2_bank <= d1_bank;
    d2_offset <= d1_offset;
    for (int k = 0; k < 8; k++)
      d2_place[k] <= d1_place[k];
    d2_flags <= d1_flags;
    d2_region <= d1_region;

    d3_slot <= d2_slot;
    d3_carrier <= d2_carrier;
    d3_count <= d2_count;
    d3_bank <= d2_bank;
    for (int k = 0; k < 8; k++)
      d3_index[k] <= {1'b0, d2_offset} + {1'b0, d2_place[k]};
    d3_flags <= d2_flags;
    d3_region <= d2_region;

    d4_slot <= d3_slot;
    d4_carrier <= d3_carrier;
    d4_count <= d3_count;
    d4_bank <= 4'b0001 << d3_bank;
    for (int k = 0; k < 8; k++)
      d4_index[k] <= d3_index[k];
    d4_flags <= d3_flags;
  end

  // Bank data arrive in this cycle and are only registered, because the macro outputs
  // come in late across the bank row. The bits are picked one cycle later.
  logic [63:0] d4_low_word;
  logic [63:0] d4_high_word;

  always_comb begin
    d4_low_word = 64'd0;
    d4_high_word = 64'd0;
    for (int b = 0; b < 4; b++) begin
      d4_low_word = d4_low_word | ({64{d4_bank[b]}} & cb_rdata[64*b +: 64]);
      d4_high_word = d4_high_word | ({64{d4_bank[b]}} & cb_rdata[64*((b+1)%4) +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    d5_slot <= d4_slot;
    d5_carrier <= d4_carrier;
    d5_count <= d4_count;
    d5_pair <= {d4_high_word, d4_low_word};
    for (int k = 0; k < 8; k++)
      d5_index[k] <= d4_index[k];
    d5_flags <= d4_flags;
  end

  // BIT PICK
  logic [7:0] d5_bits;

  always_comb begin
    for (int k = 0; k < 8; k++)
      d5_bits[k] = (4'(k) < d5_count) & d5_pair[d5_index[k]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_out_valid <= 1'b0;
    else
      rd_out_valid <= d5_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_out_slot <= 1'b0;
      rd_out_carrier <= 6'd0;
      rd_out_bits <= 8'd0;
      rd_out_count <= 4'd0;
      rd_out_block_first <= 1'b0;
      rd_out_block_last <= 1'b0;
      rd_out_cw_first <= 1'b0;
      rd_out_tb_last <= 1'b0;
    end else if (d5_valid) begin
      rd_out_slot <= d5_slot;
      rd_out_carrier <= d5_carrier;
      rd_out_bits <= d5_bits;
      rd_out_count <= d5_count;
      rd_out_block_first <= d5_flags[3];
      rd_out_block_last <= d5_flags[2];
      rd_out_cw_first <= d5_flags[1];
      rd_out_tb_last <= d5_flags[0];
    end
  end

  // CHECKS
  // Immediate assertions only, because the four-state simulator reads no concurrent ones.
  // The age registers below feed nothing but the checks and vanish in synthesis.
  logic [4:0] check_age [2];
  logic [1:0] check_stalled;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (offer_take[s]) begin
        check_age[s] <= 5'd1;
        check_stalled[s] <= 1'b0;
      end else begin
        if (check_age[s] != 5'd31)
          check_age[s] <= check_age[s] + 5'd1;
        if (s1_slot == 1'(s) && busy[s] && first_turn_pending[s] && slot_stall[s])
          check_stalled[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && s1_turn) begin
      assert (|s1_group_hit) else $error("reader window holds fewer valid bits than the turn takes");
      assert (position[s1_slot] < buffer_length[s1_slot]) else $error("reader position at or beyond N_cb");
    end
    if (rst_n && s2_turn && !s2_take && s2_wrap)
      assert (s2_position_wrapped < {1'b0, buffer_length[s2_slot]}) else $error("reader wrap left the position beyond N_cb");
    if (rst_n && rd_out_valid && rd_out_block_first && !check_stalled[rd_out_slot])
      assert (check_age[rd_out_slot] <= 5'd10) else $error("carrier switch took more than ten cycles");
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (s1_turn);
      cover (s2_turn && !s2_take && s2_wrap);
      cover (rd_out_valid && rd_out_block_first && !check_stalled[rd_out_slot]);
    end
  end

endmodule
