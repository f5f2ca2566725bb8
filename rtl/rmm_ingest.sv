// Ingest of coded blocks, sub-block interleaved on their way into a circular-buffer region.
module rmm_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WEST STREAM
  input  logic [47:0]  s_axis_tdata,
  input  logic [47:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready_q,

  // CIRCULAR BUFFER
  output logic [3:0]   cb_in_req,
  output logic [3:0]   cb_in_we,
  output logic [31:0]  cb_in_row,
  output logic [255:0] cb_in_wdata,
  input  logic [3:0]   cb_in_grant,
  input  logic [255:0] cb_rdata,

  // REGIONS
  input  logic         region_free_valid,
  input  logic [1:0]   region_free,

  // DESCRIPTOR
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [5:0]   desc_carrier,
  output logic [1:0]   desc_region,
  output logic [12:0]  desc_k,
  output logic [7:0]   desc_r,
  output logic [4:0]   desc_nd,
  output logic [5:0]   desc_f,
  output logic [16:0]  desc_e,
  output logic [1:0]   desc_rv,
  output logic         desc_first,
  output logic         desc_last,

  // STATUS
  // A carrier is loading while a beat of it waits in the input buffer or its block is in the
  // state machine: entry 0 is the state machine's block, entries 1 and 2 the buffer's two beats.
  output logic [2:0]        loading_valid,
  output logic [2:0][5:0]   loading_carrier,
  output logic         framing_error
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] POST  = 3'd4;

  localparam logic [6:0] WRAP_UNIT   = 7'd64;   // copy of the block's first word after bit N_cb
  localparam logic [6:0] FINISH_UNIT = 7'd65;   // writes out the last partial word

  logic [2:0]  state;

  // INPUT SKID BUFFER
  logic [94:0] skid_entry [0:1];     // {tlast, tuser without the reserved bits, tdata}
  logic [94:0] skid_incoming;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;

  assign skid_incoming   = {s_axis_tlast, s_axis_tuser[45:0], s_axis_tdata};
  assign skid_push       = s_axis_tvalid && s_axis_tready_q;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count      <= 2'd0;
      s_axis_tready_q <= 1'b0;
    end else begin
      skid_count      <= skid_count_next;
      s_axis_tready_q <= skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && skid_count == 2'd2)
      skid_entry[0] <= skid_entry[1];
    else if (skid_push && (skid_count == 2'd0 || skid_pop))
      skid_entry[0] <= skid_incoming;
    if (skid_push && skid_count == 2'd1 && !skid_pop)
      skid_entry[1] <= skid_incoming;
  end

  // BLOCK FIELDS
  logic [47:0] head_tdata;
  logic [45:0] head_tuser;
  logic        head_tlast;
  logic [12:0] head_k;
  logic [7:0]  head_r;
  logic [4:0]  head_nd;
  logic [8:0]  head_beats;

  assign head_tdata = skid_entry[0][47:0];
  assign head_tuser = skid_entry[0][93:48];
  assign head_tlast = skid_entry[0][94];
  assign head_k     = head_tuser[18:6];

  // R = ceil((K + 4) / 32), N_D = 32 R - (K + 4), beats = ceil((K + 4) / 16)
  assign head_r     = 8'((14'(head_k) + 14'd35) >> 5);
  assign head_nd    = 5'(13'({head_r, 5'd0}) - head_k - 13'd4);
  assign head_beats = 9'((14'(head_k) + 14'd19) >> 4);

  logic [5:0]  block_carrier;
  logic [12:0] block_k;
  logic [7:0]  block_r;
  logic [4:0]  block_nd;
  logic [5:0]  block_f;
  logic [16:0] block_e;
  logic [1:0]  block_rv;
  logic        block_first;
  logic        block_last;
  logic [1:0]  block_region;
  logic [9:0]  block_base;        // first word of the region
  logic        systematic_long;   // systematic words are written while rows arrive (R of 64 or more)
  logic        parity_long;       // parity words are written while rows arrive (R of 32 or more)

  // REGION ALLOCATION
  logic [2:0]  region_free_mask;
  logic [1:0]  region_pick;
  logic        region_available;
  logic        first_beat_take;

  assign region_available = |region_free_mask;
  assign region_pick      = region_free_mask[0] ? 2'd0 : region_free_mask[1] ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_free_mask <= 3'b111;
    end else begin
      for (int region = 0; region < 3; region++) begin
        if (region_free_valid && region_free == 2'(region))
          region_free_mask[region] <= 1'b1;
        else if (first_beat_take && region_pick == 2'(region))
          region_free_mask[region] <= 1'b0;
      end
    end
  end

  // BEAT STAGE
  logic        beat_valid;
  logic [47:0] beat_tdata;
  logic [8:0]  beat_number;
  logic        beat_last;
  logic        beat_row_out;      // this beat completes a row
  logic [4:0]  next_nd;
  logic        next_odd;
  logic        next_row_out;
  logic [8:0]  beats_left;
  logic        beat_can_take;
  logic        expected_last;
  logic        funnel_take;

  assign beat_can_take   = !beat_valid || funnel_take;
  assign first_beat_take = skid_count != 2'd0 && beat_can_take && state == IDLE && region_available;
  assign skid_pop        = first_beat_take || (skid_count != 2'd0 && beat_can_take && state == LOAD && beats_left != 9'd0);
  assign expected_last   = (state == IDLE) ? head_beats == 9'd1 : beats_left == 9'd1;

  // The row pattern follows from N_D alone, which is 4, 12, 20 or 28 for every turbo
  // block size. With N_D of 17 or more even beats complete a row, otherwise odd beats,
  // and the last beat always completes the last row.
  assign next_nd      = first_beat_take ? head_nd : block_nd;
  assign next_odd     = !first_beat_take && !beat_number[0];
  assign next_row_out = expected_last || (next_nd >= 5'd17 ? !next_odd : next_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      beats_left    <= 9'd0;
      framing_error <= 1'b0;
    end else begin
      if (skid_pop)
        beat_valid <= 1'b1;
      else if (funnel_take)
        beat_valid <= 1'b0;
      if (first_beat_take)
        beats_left <= head_beats - 9'd1;
      else if (skid_pop)
        beats_left <= beats_left - 9'd1;
      framing_error <= skid_pop && head_tlast != expected_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      beat_tdata   <= head_tdata;
      beat_last    <= expected_last;
      beat_row_out <= next_row_out;
      beat_number  <= first_beat_take ? 9'd0 : beat_number + 9'd1;
    end
    if (first_beat_take) begin
      block_carrier   <= head_tuser[5:0];
      block_k         <= head_k;
      block_r         <= head_r;
      block_nd        <= head_nd;
      block_f         <= head_tuser[24:19];
      block_e         <= head_tuser[41:25];
      block_rv        <= head_tuser[43:42];
      block_first     <= head_tuser[44];
      block_last      <= head_tuser[45];
      block_region    <= region_pick;
      block_base      <= (region_pick == 2'd0) ? 10'd0 : (region_pick == 2'd1) ? 10'd341 : 10'd682;
      systematic_long <= head_r >= 8'd64;
      parity_long     <= head_r >= 8'd32;
    end
  end

  // ROW ASSEMBLY
  // Rows are 32 positions of y. The parity-2 row is taken one position later, since
  // its column c reads y2 at P(c) + 1. Its very last position wraps to y2 at 0, which
  // is always a dummy bit because N_D is never 0.
  logic [47:0] window_systematic;
  logic [47:0] window_parity1;
  logic [47:0] window_parity2;
  logic [5:0]  window_fill;
  logic [7:0]  rows_sent;

  logic         beat_first;
  logic [15:0]  filler_mask;
  logic [15:0]  beat_systematic;
  logic [15:0]  beat_parity1;
  logic [5:0]   fill_now;
  logic [6:0]   fill_after;
  logic [47:0]  joined_systematic;
  logic [47:0]  joined_parity1;
  logic [47:0]  joined_parity2;
  logic [168:0] row_new;

  assign beat_first = beat_number == 9'd0;
  assign fill_now   = beat_first ? 6'(block_nd) : window_fill;
  assign fill_after = 7'(fill_now) + 7'd16;

  // Fillers of d0 and d1 are NULL and are stored as 0.
  for (genvar lane = 0; lane < 16; lane++) begin : g_filler
    assign filler_mask[lane] = 13'({beat_number, 4'(lane)}) < 13'(block_f);
  end

  assign beat_systematic = beat_tdata[15:0] & ~filler_mask;
  assign beat_parity1    = beat_tdata[31:16] & ~filler_mask;

  assign joined_systematic = (beat_first ? 48'd0 : window_systematic) | (48'(beat_systematic) << fill_now);
  assign joined_parity1    = (beat_first ? 48'd0 : window_parity1)    | (48'(beat_parity1) << fill_now);
  assign joined_parity2    = (beat_first ? 48'd0 : window_parity2)    | (48'(beat_tdata[47:32]) << fill_now);

  // A row leaves once the parity-2 row is also complete, or on the last beat. The
  // funnel only looks at a registered room flag, which keeps it off the long ready
  // path of the unit pipeline.
  logic [168:0] row_entry [0:1];     // {complete, last, index, parity2, parity1, systematic}
  logic [1:0]   row_count;
  logic [1:0]   row_count_next;
  logic         row_room;          // the row queue has a free entry
  logic         row_push;
  logic         row_valid;
  logic [31:0]  row_systematic;
  logic [31:0]  row_parity1;
  logic [31:0]  row_parity2;
  logic [7:0]   row_index;
  logic         row_last;
  logic [63:0]  row_complete;
  logic         row_event;
  logic [7:0]   row_new_index;
  logic [63:0]  row_new_complete;

  assign funnel_take = beat_valid && (!beat_row_out || row_room);
  assign row_push    = funnel_take && beat_row_out;

  assign row_new[31:0]   = joined_systematic[31:0];
  assign row_new[63:32]  = joined_parity1[31:0];
  assign row_new[95:64]  = beat_last ? {1'b0, joined_parity2[31:1]} : joined_parity2[32:1];
  assign row_new_index    = beat_first ? 8'd0 : rows_sent;
  assign row_new[103:96]  = row_new_index;
  assign row_new[104]     = beat_last;
  assign row_new[168:105] = row_new_complete;

  assign row_valid      = row_count != 2'd0;
  assign row_systematic = row_entry[0][31:0];
  assign row_parity1    = row_entry[0][63:32];
  assign row_parity2    = row_entry[0][95:64];
  assign row_index      = row_entry[0][103:96];
  assign row_last       = row_entry[0][104];
  assign row_complete   = row_entry[0][168:105];

  assign row_count_next = row_count + 2'(row_push) - 2'(row_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 2'd0;
      row_room  <= 1'b1;
    end else begin
      row_count <= row_count_next;
      row_room  <= row_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (row_event && row_count == 2'd2)
      row_entry[0] <= row_entry[1];
    else if (row_push && (row_count == 2'd0 || row_event))
      row_entry[0] <= row_new;
    if (row_push && row_count == 2'd1 && !row_event)
      row_entry[1] <= row_new;
  end

  always_ff @(posedge clk) begin
    if (funnel_take) begin
      if (beat_row_out) begin
        window_systematic <= joined_systematic >> 32;
        window_parity1    <= joined_parity1 >> 32;
        window_parity2    <= joined_parity2 >> 32;
        window_fill       <= 6'(fill_after - 7'd32);
        rows_sent         <= beat_first ? 8'd1 : rows_sent + 8'd1;
      end else begin
        window_systematic <= joined_systematic;
        window_parity1    <= joined_parity1;
        window_parity2    <= joined_parity2;
        window_fill       <= 6'(fill_after);
        if (beat_first)
          rows_sent <= 8'd0;
      end
    end
  end

  // COLUMN REGISTERS
  logic [63:0] column_read_data;
  logic [63:0] s1_select;          // one-hot copy of the selected unit

  rmm_ingest_columns u_columns (
    .clk            (clk),
    .test_mode      (test_mode),
    .shift          (row_event),
    .row_systematic (row_systematic),
    .row_parity1    (row_parity1),
    .row_parity2    (row_parity2),
    .read_select    (s1_select),
    .read_data      (column_read_data)
  );

  // WORD COMPLETION
  // Systematic column c completes a word on rows where (c R + row + 1) mod 64 = 0, and
  // parity pair c where (16 R + c R + row + 1) mod 32 = 0. A column shorter than a word
  // waits for the flush, and so do words completed on the last row. The mask is found
  // as the row enters the row queue and travels with it.
  logic [5:0]  phase_systematic [0:31];
  logic [4:0]  phase_parity     [0:31];

  // The phases load with the block fields, since the first row can enter the queue
  // in the very next cycle.
  for (genvar column = 0; column < 32; column++) begin : g_phase
    always_ff @(posedge clk) begin
      if (first_beat_take) begin
        phase_systematic[column] <= 6'd63 - 6'(6'(column) * head_r[5:0]);
        phase_parity[column]     <= 5'd31 - 5'(5'(16 + column) * head_r[4:0]);
      end
    end

    assign row_new_complete[column]      = systematic_long && !beat_last && phase_systematic[column] == row_new_index[5:0];
    assign row_new_complete[32 + column] = parity_long && !beat_last && phase_parity[column] == row_new_index[4:0];
  end

  // UNIT SELECT
  logic [63:0] pending;
  logic        pending_any;       // pending is not empty
  logic        pending_more;      // pending holds more than its lowest unit
  logic        complete_more;     // the head row completes more than one unit
  logic [7:0]  pending_row;
  logic [6:0]  flush_step;
  logic [63:0] first_pending;
  logic [63:0] first_complete;
  logic        s1_valid;
  logic [6:0]  s1_unit;
  logic [7:0]  s1_row;
  logic        s1_flush;
  logic        s1_fire;
  logic        s1_can_load;
  logic        all_idle;

  // Units above the lowest set one, from a prefix OR six levels deep instead of a chain.
  function automatic logic [63:0] units_above_lowest(input logic [63:0] units);
    logic [63:0] below;
    below = units << 1;
    for (int span = 1; span < 64; span = span * 2)
      below = below | (below << span);
    return units & below;
  endfunction

  // Two or more units set, from a tree of (any, several) pairs.
  function automatic logic several_units(input logic [63:0] units);
    logic [63:0] any;
    logic [63:0] several;
    any     = units;
    several = 64'd0;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int node = 0; node < 64; node = node + 2 * span) begin
        several[node] = several[node] || several[node + span] || (any[node] && any[node + span]);
        any[node]     = any[node] || any[node + span];
      end
    end
    return several[0];
  endfunction

  // Number of the lowest set unit, from a tree of (any, number) pairs.
  function automatic logic [6:0] lowest_number(input logic [63:0] units);
    logic [63:0] any;
    logic [5:0]  number [0:63];
    any = units;
    for (int node = 0; node < 64; node++)
      number[node] = 6'd0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < 64; node = node + (2 << level)) begin
        if (!any[node])
          number[node] = number[node + (1 << level)] | 6'(1 << level);
        any[node] = any[node] || any[node + (1 << level)];
      end
    end
    return 7'(number[0]);
  endfunction

  logic [63:0] rest_pending;
  logic [63:0] rest_complete;

  assign rest_pending   = units_above_lowest(pending);
  assign rest_complete  = units_above_lowest(row_complete);
  assign first_pending  = pending & ~rest_pending;
  assign first_complete = row_complete & ~rest_complete;
  assign pending_more   = several_units(pending);
  assign complete_more  = several_units(row_complete);

  assign s1_can_load = !s1_valid || s1_fire;
  assign row_event   = state == LOAD && row_valid && !pending_any && s1_can_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      pending     <= 64'd0;
      pending_any <= 1'b0;
      s1_valid    <= 1'b0;
      flush_step  <= 7'd0;
    end else begin
      if (s1_fire)
        s1_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (first_beat_take)
            state <= LOAD;
        end

        LOAD: begin
          if (pending_any) begin
            if (s1_can_load) begin
              s1_valid    <= 1'b1;
              pending     <= rest_pending;
              pending_any <= pending_more;
            end
          end else if (row_event) begin
            pending     <= rest_complete;
            pending_any <= complete_more;
            if (row_complete != 64'd0)
              s1_valid <= 1'b1;
            if (row_last) begin
              state      <= FLUSH;
              flush_step <= 7'd0;
            end
          end
        end

        FLUSH: begin
          if (s1_can_load) begin
            s1_valid   <= 1'b1;
            flush_step <= flush_step + 7'd1;
            if (flush_step == FINISH_UNIT)
              state <= DRAIN;
          end
        end

        DRAIN: begin
          if (all_idle)
            state <= POST;
        end

        POST: begin
          if (desc_ready)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_event)
      pending_row <= row_index;
    if (s1_can_load) begin
      if (state == FLUSH) begin
        s1_unit   <= flush_step;
        s1_select <= flush_step[6] ? 64'd0 : 64'd1 << flush_step[5:0];
        s1_flush  <= 1'b1;
      end else if (pending_any) begin
        s1_unit   <= lowest_number(pending);
        s1_select <= first_pending;
        s1_row    <= pending_row;
        s1_flush  <= 1'b0;
      end else begin
        s1_unit   <= lowest_number(row_complete);
        s1_select <= first_complete;
        s1_row    <= row_index;
        s1_flush  <= 1'b0;
      end
    end
  end

  // UNIT READ AND START POSITION
  // Unit u starts at w position R u (systematic), R (32 + 2 (u - 32)) (parity pair) or 96 R (wrap copy).
  logic        s2_valid;
  logic [63:0] s2_data;
  logic [6:0]  s2_unit;
  logic [7:0]  s2_row;
  logic        s2_flush;
  logic [14:0] s2_start;
  logic        s2_fire;
  logic        s2_can_load;
  logic [12:0] column_product;
  logic [14:0] unit_start;
  logic [63:0] wrap_word;

  assign column_product = 13'(block_r) * 13'(s1_unit[4:0]);

  always_comb begin
    if (s1_unit == WRAP_UNIT)
      unit_start = 15'({block_r, 6'd0}) + 15'({block_r, 5'd0});
    else if (s1_unit[5])
      unit_start = 15'({block_r, 5'd0}) + 15'({column_product, 1'b0});
    else
      unit_start = 15'(column_product);
  end

  assign s1_fire = s1_valid && s2_can_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      if (s1_fire)
        s2_valid <= 1'b1;
      else if (s2_fire)
        s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_fire) begin
      if (s1_unit == WRAP_UNIT)
        s2_data <= wrap_word;
      else if (s1_unit == FINISH_UNIT)
        s2_data <= 64'd0;
      else
        s2_data <= column_read_data;
      s2_unit  <= s1_unit;
      s2_row   <= s1_row;
      s2_flush <= s1_flush;
      s2_start <= unit_start;
    end
  end

  // STEP CONTROL AND ALIGNMENT
  // Each unit read becomes one packer step that appends the top len bits of the unit,
  // either at a preset word and bit offset or right after the previous step. Steps
  // wait in a two-entry queue, so the stages above see a registered free count and
  // not the bank queues.
  logic [89:0] s3_entry [0:1];    // {merge, partial, address, fill, preset, length, aligned}
  logic [89:0] s3_new;
  logic [1:0]  s3_count;
  logic        s3_valid;
  logic [63:0] s3_aligned;
  logic [6:0]  s3_length;
  logic        s3_preset;
  logic [5:0]  s3_fill;
  logic [9:0]  s3_address;
  logic        s3_partial;        // write out a partial word at the end of the step
  logic        s3_merge;          // and merge it with the word already in the bank
  logic        pack_fire;

  logic        unit_systematic;
  logic        unit_long;
  logic [8:0]  unit_length;
  logic [14:0] unit_last_bit;
  logic [8:0]  row_bits;
  logic [14:0] row_last_bit;
  logic        row_first_word;
  logic [5:0]  head_fill;
  logic [6:0]  step_length;
  logic        step_preset;
  logic [5:0]  step_fill;
  logic [8:0]  step_word;
  logic        step_partial;
  logic        step_merge;

  assign unit_systematic = s2_unit < 7'd32;
  assign unit_long       = unit_systematic ? systematic_long : parity_long;
  assign unit_length     = unit_systematic ? 9'(block_r) : {block_r, 1'b0};
  assign unit_last_bit   = s2_start + 15'(unit_length) - 15'd1;
  assign row_bits        = unit_systematic ? 9'(s2_row) + 9'd1 : {s2_row, 1'b0} + 9'd2;
  assign row_last_bit    = s2_start + 15'(row_bits) - 15'd1;
  assign row_first_word  = unit_systematic ? s2_row < 8'd64 : s2_row < 8'd32;
  assign head_fill       = row_first_word ? s2_start[5:0] : 6'd0;

  always_comb begin
    step_preset  = 1'b0;
    step_fill    = 6'd0;
    step_word    = 9'd0;
    step_length  = 7'd0;
    step_partial = 1'b0;
    step_merge   = 1'b0;
    if (!s2_flush) begin
      step_preset = 1'b1;
      step_fill   = head_fill;
      step_word   = 9'(row_last_bit >> 6);
      step_length = 7'd64 - 7'(head_fill);
    end else if (s2_unit == FINISH_UNIT) begin
      step_partial = 1'b1;
    end else if (s2_unit == WRAP_UNIT) begin
      step_length = 7'd64;
    end else if (unit_long) begin
      // The rest of the word above this tail is the next unit's head, already written.
      step_preset  = 1'b1;
      step_word    = 9'(unit_last_bit >> 6);
      step_length  = 7'(unit_last_bit[5:0]) + 7'd1;
      step_partial = unit_last_bit[5:0] != 6'd63 && s2_unit != 7'd63;
      step_merge   = 1'b1;
    end else begin
      // Packed columns. If the parity words were written early, the word shared with
      // the first parity pair is merged with that pair's head.
      step_preset  = s2_unit == 7'd0;
      step_length  = 7'(unit_length);
      step_partial = s2_unit == 7'd31 && parity_long;
      step_merge   = 1'b1;
    end
  end

  // ALIGNMENT SHIFT
  // The step fields are registered before the shift, since the shift amount comes out
  // of the carry chain of the last-bit sums.
  logic        shift_valid;
  logic        shift_fire;
  logic        shift_can_load;
  logic [63:0] shift_data;
  logic [6:0]  shift_amount;
  logic [6:0]  shift_length;
  logic        shift_preset;
  logic [5:0]  shift_fill;
  logic [8:0]  shift_word;
  logic        shift_partial;
  logic        shift_merge;

  assign s2_can_load    = !s2_valid || s2_fire;
  assign s2_fire        = s2_valid && shift_can_load;
  assign shift_can_load = !shift_valid || shift_fire;
  assign shift_fire     = shift_valid && s3_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      if (s2_fire)
        shift_valid <= 1'b1;
      else if (shift_fire)
        shift_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fire) begin
      shift_data    <= s2_data;
      shift_amount  <= 7'd64 - step_length;
      shift_length  <= step_length;
      shift_preset  <= step_preset;
      shift_fill    <= step_fill;
      shift_word    <= step_word;
      shift_partial <= step_partial;
      shift_merge   <= step_merge;
    end
  end

  assign s3_new[63:0]  = shift_data >> shift_amount;
  assign s3_new[70:64] = shift_length;
  assign s3_new[71]    = shift_preset;
  assign s3_new[77:72] = shift_fill;
  assign s3_new[87:78] = block_base + 10'(shift_word);
  assign s3_new[88]    = shift_partial;
  assign s3_new[89]    = shift_merge;

  assign s3_valid   = s3_count != 2'd0;
  assign s3_aligned = s3_entry[0][63:0];
  assign s3_length  = s3_entry[0][70:64];
  assign s3_preset  = s3_entry[0][71];
  assign s3_fill    = s3_entry[0][77:72];
  assign s3_address = s3_entry[0][87:78];
  assign s3_partial = s3_entry[0][88];
  assign s3_merge   = s3_entry[0][89];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_count <= 2'd0;
    else
      s3_count <= s3_count + 2'(shift_fire) - 2'(pack_fire);
  end

  always_ff @(posedge clk) begin
    if (pack_fire && s3_count == 2'd2)
      s3_entry[0] <= s3_entry[1];
    else if (shift_fire && (s3_count == 2'd0 || pack_fire))
      s3_entry[0] <= s3_new;
    if (shift_fire && s3_count == 2'd1 && !pack_fire)
      s3_entry[1] <= s3_new;
  end

  // PACKER
  logic [127:0] pack_bits;
  logic [5:0]   pack_fill;
  logic [9:0]   pack_address;
  logic [127:0] joined_bits;
  logic [5:0]   fill_start;
  logic [9:0]   address_start;
  logic [6:0]   fill_total;
  logic         full_words;
  logic         partial_out;
  logic [1:0]   words_out;
  logic [9:0]   second_address;
  logic [3:0]   queue_full;
  logic [3:0]   queue_idle;

  assign fill_start     = s3_preset ? s3_fill : pack_fill;
  assign address_start  = s3_preset ? s3_address : pack_address;
  assign joined_bits    = (s3_preset ? 128'd0 : pack_bits) | (128'(s3_aligned) << fill_start);
  assign fill_total     = 7'(fill_start) + s3_length;
  assign full_words     = fill_total[6];
  assign partial_out    = s3_partial && fill_total[5:0] != 6'd0;
  assign words_out      = 2'(full_words) + 2'(partial_out);
  assign second_address = address_start + 10'd1;

  // A packed step goes to the write stage, which pushes its words once their queues
  // have room, so the packer never waits on the queues in the same cycle.
  logic         write_valid;
  logic         write_fire;
  logic [63:0]  write_data  [0:1];
  logic [7:0]   write_row   [0:1];
  logic [3:0]   write_bank  [0:1];      // one-hot, zero when the word is not written
  logic [1:0]   write_merge;
  logic         write_wrap;             // the first word of the block, kept for the wrap copy
  logic [3:0]   write_need;

  assign write_need = write_bank[0] | write_bank[1];
  assign write_fire = write_valid && (write_need & queue_full) == 4'd0;
  assign pack_fire  = s3_valid && (!write_valid || write_fire);
  assign all_idle   = !s1_valid && !s2_valid && !shift_valid && !s3_valid && !write_valid && queue_idle == 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_bits    <= 128'd0;
      pack_fill    <= 6'd0;
      pack_address <= 10'd0;
      write_valid  <= 1'b0;
    end else begin
      if (pack_fire) begin
        pack_address <= address_start + 10'(words_out);
        if (partial_out) begin
          pack_bits <= 128'd0;
          pack_fill <= 6'd0;
        end else begin
          pack_bits <= full_words ? joined_bits >> 64 : joined_bits;
          pack_fill <= fill_total[5:0];
        end
        write_valid <= 1'b1;
      end else if (write_fire) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_fire) begin
      write_data[0]  <= joined_bits[63:0];
      write_data[1]  <= joined_bits[127:64];
      write_row[0]   <= address_start[9:2];
      write_row[1]   <= second_address[9:2];
      write_bank[0]  <= words_out != 2'd0 ? 4'd1 << address_start[1:0] : 4'd0;
      write_bank[1]  <= words_out == 2'd2 ? 4'd1 << second_address[1:0] : 4'd0;
      write_merge[0] <= s3_merge && partial_out && !full_words;
      write_merge[1] <= s3_merge && partial_out && full_words;
      write_wrap     <= words_out != 2'd0 && address_start == block_base;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && write_wrap)
      wrap_word <= write_data[0];
  end

  // BANK QUEUES
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic push;
    logic push_first;

    assign push_first = write_bank[0][bank];
    assign push       = write_fire && write_need[bank];

    rmm_ingest_bank_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_row   (push_first ? write_row[0] : write_row[1]),
      .push_data  (push_first ? write_data[0] : write_data[1]),
      .push_merge (push_first ? write_merge[0] : write_merge[1]),
      .full       (queue_full[bank]),
      .idle       (queue_idle[bank]),
      .bank_req   (cb_in_req[bank]),
      .bank_we    (cb_in_we[bank]),
      .bank_row   (cb_in_row[8*bank +: 8]),
      .bank_wdata (cb_in_wdata[64*bank +: 64]),
      .bank_grant (cb_in_grant[bank]),
      .bank_rdata (cb_rdata[64*bank +: 64])
    );
  end

  // DESCRIPTOR AND STATUS
  assign desc_valid      = state == POST;
  assign desc_carrier    = block_carrier;
  assign desc_region     = block_region;
  assign desc_k          = block_k;
  assign desc_r          = block_r;
  assign desc_nd         = block_nd;
  assign desc_f          = block_f;
  assign desc_e          = block_e;
  assign desc_rv         = block_rv;
  assign desc_first      = block_first;
  assign desc_last       = block_last;
  // A beat counts from the edge that accepts it. It leaves the buffer on the edge that loads its
  // block into the state machine, and the block leaves the state machine on the edge that hands
  // its descriptor on, so no accepted beat goes uncounted for a cycle.
  assign loading_valid[0]   = state != IDLE;
  assign loading_carrier[0] = block_carrier;
  assign loading_valid[1]   = skid_count != 2'd0;
  assign loading_carrier[1] = skid_entry[0][53:48];
  assign loading_valid[2]   = skid_count == 2'd2;
  assign loading_carrier[2] = skid_entry[1][53:48];

endmodule
