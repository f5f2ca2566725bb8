// Block table, reader slot offers, carrier context prefetch and write-back, and core counters.
module rmm_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [5:0]   desc_carrier,
  input  logic [1:0]   desc_region,
  input  logic [12:0]  desc_k,
  input  logic [7:0]   desc_r,
  input  logic [4:0]   desc_nd,
  input  logic [5:0]   desc_f,
  input  logic [16:0]  desc_e,
  input  logic [1:0]   desc_rv,
  input  logic         desc_first,
  input  logic         desc_last,

  // SLOT OFFERS
  output logic [1:0]   offer_valid,
  output logic [11:0]  offer_carrier,
  output logic [3:0]   offer_region,
  output logic [25:0]  offer_k,
  output logic [15:0]  offer_r,
  output logic [9:0]   offer_nd,
  output logic [11:0]  offer_f,
  output logic [33:0]  offer_e,
  output logic [3:0]   offer_rv,
  output logic [1:0]   offer_first,
  output logic [1:0]   offer_last,
  output logic [1:0]   offer_keep_state,
  output logic [61:0]  offer_x1,
  output logic [61:0]  offer_x2,
  output logic [61:0]  offer_c_init,
  output logic [3:0]   offer_mod,
  input  logic [1:0]   offer_take,
  input  logic [1:0]   slot_busy,
  input  logic [11:0]  slot_carrier,
  input  logic [1:0]   slot_end,

  // SCRAMBLER STATE AFTER A BLOCK
  input  logic         final_valid,
  input  logic         final_slot,
  input  logic [5:0]   final_carrier,
  input  logic [30:0]  final_x1,
  input  logic [30:0]  final_x2,
  input  logic [1:0]   final_mod,

  // CONTEXT SRAM
  output logic         ctx_req,
  output logic         ctx_we,
  output logic [5:0]   ctx_addr,
  output logic [255:0] ctx_wdata,
  input  logic [255:0] ctx_rdata,

  // CARRIER TABLE
  output logic [5:0]   cfg_seq_carrier,
  input  logic [30:0]  cfg_seq_c_init,
  input  logic [1:0]   cfg_seq_mod,
  output logic [63:0]  carrier_active,

  // COUNTERS
  input  logic [3:0]   grid_labels_written,
  output logic [31:0]  perf_cycles,
  output logic [31:0]  perf_data_res
);

  localparam int ENTRIES     = 3;
  localparam int END_DEPTH   = 8;
  localparam int END_POINTER = $clog2(END_DEPTH);

  localparam logic [1:0] CTX_NEED    = 2'd0;
  localparam logic [1:0] CTX_QUEUED  = 2'd1;
  localparam logic [1:0] CTX_READING = 2'd2;
  localparam logic [1:0] CTX_READY   = 2'd3;

  // BLOCK TABLE
  // Entry n holds the block loaded in region n, so a region has at most one entry.
  logic [ENTRIES-1:0] entry_valid;
  logic [5:0]         entry_carrier [ENTRIES];
  logic [12:0]        entry_k [ENTRIES];
  logic [7:0]         entry_r [ENTRIES];
  logic [4:0]         entry_nd [ENTRIES];
  logic [5:0]         entry_f [ENTRIES];
  logic [16:0]        entry_e [ENTRIES];
  logic [1:0]         entry_rv [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES*ENTRIES-1:0] entry_older;      // bit ENTRIES*i+j set when entry i arrived before entry j
  logic [1:0]         entry_ctx [ENTRIES];
  logic [ENTRIES-1:0] entry_fresh;              // no saved state, the codeword starts again
  logic [30:0]        entry_x1 [ENTRIES];
  logic [30:0]        entry_x2 [ENTRIES];
  logic [1:0]         entry_ctx_mod [ENTRIES];
  logic [30:0]        entry_c_init [ENTRIES];
  logic [1:0]         entry_cfg_mod [ENTRIES];

  // CARRIERS IN THE SLOTS
  logic [1:0] held_active;
  logic [5:0] held_carrier [2];
  logic [1:0] held_mod [2];                     // modulation of the slot's codeword

  // CARRIERS LEAVING A SLOT
  logic [63:0] awaiting_final;                  // left a slot, final state not yet captured
  logic [63:0] context_saved;                   // a state was ever written back

  // WRITE-BACK REGISTER
  // The register keeps its copy after the write, so a carrier that comes back soon after
  // leaving takes its state from here rather than from the SRAM.
  logic        wb_pending;                      // copy not yet written to the SRAM
  logic        wb_full;
  logic [5:0]  wb_carrier;
  logic [30:0] wb_x1;
  logic [30:0] wb_x2;
  logic [1:0]  wb_mod;

  // OFFER STATE
  logic [ENTRIES-1:0] offer_pick [2];           // one-hot entry behind each offer

  function automatic logic [ENTRIES-1:0] oldest_of(input logic [ENTRIES-1:0] candidates,
                                                   input logic [ENTRIES*ENTRIES-1:0] older);
    logic [ENTRIES-1:0] result;
    result = candidates;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && candidates[j] && older[ENTRIES*j + i])
          result[i] = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] index_of(input logic [ENTRIES-1:0] one_hot);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i])
        result = 2'(i);
    end
    return result;
  endfunction

  // ENTRY STATUS
  logic [ENTRIES-1:0] entry_oldest;             // oldest valid entry of its carrier
  logic [ENTRIES-1:0] entry_held;
  logic [ENTRIES-1:0] entry_waiting;            // copy of the carrier's awaiting flag

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_oldest[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && entry_valid[j] && entry_carrier[j] == entry_carrier[i] && entry_older[ENTRIES*j + i])
          entry_oldest[i] = 1'b0;
      end
      entry_held[i] = (held_active[0] && held_carrier[0] == entry_carrier[i])
                   || (held_active[1] && held_carrier[1] == entry_carrier[i]);
    end
  end

  // DESCRIPTOR INTAKE
  logic desc_accept;

  assign desc_ready  = ~entry_valid[desc_region];
  assign desc_accept = desc_valid & desc_ready;

  // SLOT EVENTS
  // A take in a turn that also ends a block belongs to the next block, unless the slot was
  // idle, in which case the taken block started and ended in that one turn. The carrier that
  // leaves is decoded and compared for both cases from flops, because offer_take and slot_end
  // come late from the reader and should meet only the last gates.
  logic [1:0]         take;
  logic [1:0]         keep;
  logic [1:0]         leave;
  logic [1:0]         leave_offered;            // the slot leaves the carrier it just took
  logic [63:0]        offer_select [2];
  logic [63:0]        held_select [2];
  logic [63:0]        leave_select [2];
  logic [1:0]         held_active_next;
  logic [5:0]         held_carrier_next [2];
  logic [ENTRIES-1:0] taken;

  always_comb begin
    taken = '0;
    for (int s = 0; s < 2; s++) begin
      take[s] = offer_take[s] & offer_valid[s];
      taken = taken | ({ENTRIES{offer_take[s]}} & offer_pick[s]);
      keep[s] = take[s] && held_active[s] && offer_carrier[6*s +: 6] == held_carrier[s];
      leave[s] = slot_end[s] & ~keep[s];
      leave_offered[s] = take[s] && !held_active[s];
      offer_select[s] = 64'd1 << offer_carrier[6*s +: 6];
      held_select[s] = 64'd1 << held_carrier[s];
      leave_select[s] = leave_offered[s] ? offer_select[s] : held_select[s];

      held_active_next[s] = held_active[s];
      held_carrier_next[s] = held_carrier[s];
      if (take[s]) begin
        held_active_next[s] = held_active[s] | ~slot_end[s];
        held_carrier_next[s] = offer_carrier[6*s +: 6];
      end else if (slot_end[s]) begin
        held_active_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_active <= '0;
    end else begin
      held_active <= held_active_next;
    end
    held_carrier[0] <= held_carrier_next[0];
    held_carrier[1] <= held_carrier_next[1];
    for (int s = 0; s < 2; s++) begin
      if (take[s])
        held_mod[s] <= offer_mod[2*s +: 2];
    end
  end

  // BLOCK ENDS AWAITING THEIR FINAL STATE
  // Finals of one slot come back in block order, so a flag per block end tells whether
  // that final is the carrier's state to write back.
  logic [END_DEPTH-1:0]   end_leaves [2];
  logic [END_POINTER-1:0] end_write [2];
  logic [END_POINTER-1:0] end_read [2];
  logic                   leave_final;

  assign leave_final = final_valid & end_leaves[final_slot][end_read[final_slot]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_end[s])
        end_leaves[s][end_write[s]] <= leave[s];
    end
    if (!rst_n) begin
      end_write[0] <= '0;
      end_write[1] <= '0;
      end_read[0]  <= '0;
      end_read[1]  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_end[s])
          end_write[s] <= end_write[s] + 1'b1;
        if (final_valid && final_slot == 1'(s))
          end_read[s] <= end_read[s] + 1'b1;
      end
    end
  end

  // CONTEXT PORT
  // The oldest entry that needs its carrier's state is queued, then served from the
  // write-back register, as a fresh codeword when no state was ever saved, or from the SRAM.
  // Reads have the port unless a final arrives while the register still waits to be
  // written, so no final is lost. A queued carrier cannot enter or leave a slot before its
  // entry is ready, so the queued choice stays valid.
  logic [ENTRIES-1:0] ctx_wanted;
  logic [ENTRIES-1:0] ctx_pick;
  logic               queue_valid;
  logic [1:0]         queue_entry;
  logic [5:0]         queue_carrier;
  logic               ctx_bypass;
  logic               ctx_fresh;
  logic               ctx_read;
  logic               ctx_write;
  logic               queue_done;
  logic               queue_load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ctx_wanted[i] = entry_oldest[i] && entry_ctx[i] == CTX_NEED && !entry_held[i] && !entry_waiting[i];
    end
  end

  assign ctx_pick   = oldest_of(ctx_wanted, entry_older);
  assign ctx_bypass = queue_valid && wb_full && wb_carrier == queue_carrier;
  assign ctx_fresh  = queue_valid && !ctx_bypass && !context_saved[queue_carrier];
  assign ctx_read   = queue_valid && !ctx_bypass && !ctx_fresh && !(wb_pending && leave_final);
  assign ctx_write  = wb_pending & ~ctx_read;
  assign queue_done = ctx_bypass | ctx_fresh | ctx_read;
  assign queue_load = (|ctx_pick) & (~queue_valid | queue_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (queue_load) begin
      queue_valid <= 1'b1;
    end else if (queue_done) begin
      queue_valid <= 1'b0;
    end
    if (queue_load) begin
      queue_entry   <= index_of(ctx_pick);
      queue_carrier <= entry_carrier[index_of(ctx_pick)];
    end
  end

  assign ctx_req   = ctx_read | ctx_write;
  assign ctx_we    = ctx_write;
  assign ctx_addr  = ctx_read ? queue_carrier : wb_carrier;
  assign ctx_wdata = {190'd0, wb_mod, 1'b0, wb_x2, 1'b0, wb_x1};

  // Reads in flight, data three cycles after the request
  logic [2:0] read_pending;
  logic [1:0] read_entry [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], ctx_read};
    end
    read_entry[0] <= queue_entry;
    read_entry[1] <= read_entry[0];
    read_entry[2] <= read_entry[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
      wb_full    <= 1'b0;
    end else if (leave_final) begin
      wb_pending <= 1'b1;
      wb_full    <= 1'b1;
    end else if (ctx_write) begin
      wb_pending <= 1'b0;
    end
    if (leave_final) begin
      wb_carrier <= final_carrier;
      wb_x1      <= final_x1;
      wb_x2      <= final_x2;
      wb_mod     <= final_mod;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_final <= '0;
      context_saved  <= '0;
    end else begin
      if (leave_final) begin
        awaiting_final[final_carrier] <= 1'b0;
        context_saved[final_carrier]  <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 64; c++) begin
          if (leave[s] && leave_select[s][c])
            awaiting_final[c] <= 1'b1;
        end
      end
    end
  end

  // Each entry keeps its own copy of the awaiting flag, so the offer logic needs no lookup
  // into the vector of 64 carriers.
  logic               desc_waiting;
  logic [ENTRIES-1:0] entry_waiting_next;
  logic [1:0]         leave_is_desc;
  logic [ENTRIES-1:0] leave_is_entry [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      leave_is_desc[s] = leave_offered[s] ? offer_carrier[6*s +: 6] == desc_carrier : held_carrier[s] == desc_carrier;
      for (int i = 0; i < ENTRIES; i++)
        leave_is_entry[s][i] = leave_offered[s] ? offer_carrier[6*s +: 6] == entry_carrier[i] : held_carrier[s] == entry_carrier[i];
    end

    desc_waiting = awaiting_final[desc_carrier] & ~(leave_final && final_carrier == desc_carrier);
    for (int s = 0; s < 2; s++) begin
      if (leave[s] && leave_is_desc[s])
        desc_waiting = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      entry_waiting_next[i] = entry_waiting[i] & ~(leave_final && final_carrier == entry_carrier[i]);
      for (int s = 0; s < 2; s++) begin
        if (leave[s] && leave_is_entry[s][i])
          entry_waiting_next[i] = 1'b1;
      end
      if (desc_accept && int'(desc_region) == i)
        entry_waiting_next[i] = desc_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
    end else begin
      entry_waiting <= entry_waiting_next;
    end
  end

  // CONFIGURATION LOOKUP
  // A new entry looks up its carrier on arrival, and the entries are refreshed in turn
  // otherwise, so a c_init or modulation update reaches a waiting block within three cycles.
  // The lookup carrier is registered, so the carrier table read starts at a flop. The entry
  // under lookup takes the table output directly in that cycle and stores it at the next edge,
  // so an entry that becomes valid is offered with its carrier's current c_init at once.
  logic [1:0]  refresh_index;
  logic [1:0]  lookup_index;
  logic [5:0]  lookup_carrier;
  logic [30:0] entry_c_init_now [ENTRIES];
  logic [1:0]  entry_cfg_mod_now [ENTRIES];

  assign cfg_seq_carrier = lookup_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_index <= '0;
    end else if (refresh_index == 2'(ENTRIES - 1)) begin
      refresh_index <= '0;
    end else begin
      refresh_index <= refresh_index + 1'b1;
    end
    lookup_index   <= desc_accept ? desc_region : refresh_index;
    lookup_carrier <= desc_accept ? desc_carrier : entry_carrier[refresh_index];
    entry_c_init[lookup_index]  <= cfg_seq_c_init;
    entry_cfg_mod[lookup_index] <= cfg_seq_mod;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_c_init_now[i]  = lookup_index == 2'(i) ? cfg_seq_c_init : entry_c_init[i];
      entry_cfg_mod_now[i] = lookup_index == 2'(i) ? cfg_seq_mod : entry_cfg_mod[i];
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_carrier[i] <= '0;
        entry_ctx[i]     <= CTX_NEED;
      end
    end else begin
      entry_valid <= entry_valid & ~taken;

      if (desc_accept) begin
        entry_valid[desc_region]   <= 1'b1;
        entry_carrier[desc_region] <= desc_carrier;
        entry_ctx[desc_region]     <= desc_first ? CTX_READY : CTX_NEED;
        for (int i = 0; i < ENTRIES; i++) begin
          for (int j = 0; j < ENTRIES; j++) begin
            if (i == int'(desc_region))
              entry_older[ENTRIES*i + j] <= 1'b0;
            else if (j == int'(desc_region))
              entry_older[ENTRIES*i + j] <= 1'b1;
          end
        end
      end

      if (queue_load)
        entry_ctx[index_of(ctx_pick)] <= CTX_QUEUED;
      if (ctx_bypass || ctx_fresh)
        entry_ctx[queue_entry] <= CTX_READY;
      else if (ctx_read)
        entry_ctx[queue_entry] <= CTX_READING;

      if (read_pending[2] && entry_ctx[read_entry[2]] == CTX_READING)
        entry_ctx[read_entry[2]] <= CTX_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_accept) begin
      entry_k[desc_region]       <= desc_k;
      entry_r[desc_region]       <= desc_r;
      entry_nd[desc_region]      <= desc_nd;
      entry_f[desc_region]       <= desc_f;
      entry_e[desc_region]       <= desc_e;
      entry_rv[desc_region]      <= desc_rv;
      entry_first[desc_region]   <= desc_first;
      entry_last[desc_region]    <= desc_last;
      entry_fresh[desc_region]   <= 1'b0;
    end

    if (ctx_bypass) begin
      entry_x1[queue_entry]      <= wb_x1;
      entry_x2[queue_entry]      <= wb_x2;
      entry_ctx_mod[queue_entry] <= wb_mod;
    end
    if (ctx_fresh)
      entry_fresh[queue_entry] <= 1'b1;

    if (read_pending[2]) begin
      entry_x1[read_entry[2]]      <= ctx_rdata[30:0];
      entry_x2[read_entry[2]]      <= ctx_rdata[62:32];
      entry_ctx_mod[read_entry[2]] <= ctx_rdata[65:64];
    end
  end

  // OFFER SELECTION
  // A slot whose carrier has a block waiting is offered that block. Otherwise both slots
  // may be offered the same oldest ready block, and the slot that ends first takes it.
  // Slots take on alternate cycles, so a take changes only the other slot's next offer, and
  // only by removing the taken block. A slot's own offer in the cycle after its turn is never
  // used. This keeps the take flags a few gates from the offer registers.
  logic [ENTRIES-1:0] ready_base;
  logic [ENTRIES-1:0] continue_pick [2];
  logic [ENTRIES-1:0] pick [2];
  logic [1:0]         pick_continues;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready_base[i] = entry_oldest[i] && entry_ctx[i] == CTX_READY && !entry_waiting[i] && !entry_held[i];
    end
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        continue_pick[q][i] = entry_oldest[i] && held_active[q] && entry_carrier[i] == held_carrier[q];
      end
      pick_continues[q] = |continue_pick[q];
      pick[q] = pick_continues[q] ? continue_pick[q] : oldest_of(ready_base & ~taken, entry_older);
    end
  end

  // Offer fields through a one-hot select
  // The scrambler loads the offered modulation at every block start, so a kept carrier is
  // offered the modulation its slot already runs.
  logic [5:0]  next_carrier [2];
  logic [12:0] next_k [2];
  logic [7:0]  next_r [2];
  logic [4:0]  next_nd [2];
  logic [5:0]  next_f [2];
  logic [16:0] next_e [2];
  logic [1:0]  next_rv [2];
  logic [1:0]  next_first;
  logic [1:0]  next_last;
  logic [30:0] next_x1 [2];
  logic [30:0] next_x2 [2];
  logic [30:0] next_c_init [2];
  logic [1:0]  next_mod [2];
  logic [1:0]  next_codeword_start;
  logic        entry_start;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      next_carrier[q] = '0;
      next_k[q]       = '0;
      next_r[q]       = '0;
      next_nd[q]      = '0;
      next_f[q]       = '0;
      next_e[q]       = '0;
      next_rv[q]      = '0;
      next_first[q]   = 1'b0;
      next_last[q]    = 1'b0;
      next_x1[q]      = '0;
      next_x2[q]      = '0;
      next_c_init[q]  = '0;
      next_mod[q]     = '0;
      next_codeword_start[q] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_start = entry_first[i] | (~pick_continues[q] & entry_fresh[i]);
        next_carrier[q] |= {6{pick[q][i]}} & entry_carrier[i];
        next_k[q]       |= {13{pick[q][i]}} & entry_k[i];
        next_r[q]       |= {8{pick[q][i]}} & entry_r[i];
        next_nd[q]      |= {5{pick[q][i]}} & entry_nd[i];
        next_f[q]       |= {6{pick[q][i]}} & entry_f[i];
        next_e[q]       |= {17{pick[q][i]}} & entry_e[i];
        next_rv[q]      |= {2{pick[q][i]}} & entry_rv[i];
        next_first[q]   |= pick[q][i] & entry_first[i];
        next_last[q]    |= pick[q][i] & entry_last[i];
        next_x1[q]      |= {31{pick[q][i]}} & entry_x1[i];
        next_x2[q]      |= {31{pick[q][i]}} & entry_x2[i];
        next_c_init[q]  |= {31{pick[q][i]}} & entry_c_init_now[i];
        if (entry_start)
          next_mod[q] |= {2{pick[q][i]}} & entry_cfg_mod_now[i];
        else if (pick_continues[q])
          next_mod[q] |= {2{pick[q][i]}} & held_mod[q];
        else
          next_mod[q] |= {2{pick[q][i]}} & entry_ctx_mod[i];
        next_codeword_start[q] |= pick[q][i] & entry_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid   <= '0;
      offer_pick[0] <= '0;
      offer_pick[1] <= '0;
    end else begin
      offer_valid   <= {|pick[1], |pick[0]};
      offer_pick[0] <= pick[0];
      offer_pick[1] <= pick[1];
    end
    for (int q = 0; q < 2; q++) begin
      offer_carrier[6*q +: 6]  <= next_carrier[q];
      offer_region[2*q +: 2]   <= index_of(pick[q]);
      offer_k[13*q +: 13]      <= next_k[q];
      offer_r[8*q +: 8]        <= next_r[q];
      offer_nd[5*q +: 5]       <= next_nd[q];
      offer_f[6*q +: 6]        <= next_f[q];
      offer_e[17*q +: 17]      <= next_e[q];
      offer_rv[2*q +: 2]       <= next_rv[q];
      offer_first[q]           <= next_codeword_start[q];
      offer_last[q]            <= next_last[q];
      offer_keep_state[q]      <= pick_continues[q] & ~next_first[q];
      offer_x1[31*q +: 31]     <= next_x1[q];
      offer_x2[31*q +: 31]     <= next_x2[q];
      offer_c_init[31*q +: 31] <= next_c_init[q];
      offer_mod[2*q +: 2]      <= next_mod[q];
    end
  end

  // ACTIVE CARRIERS
  // The reader's own slot report is included, so a carrier counts as active for as long as
  // either side still holds it.
  always_comb begin
    carrier_active = awaiting_final;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i])
        carrier_active[entry_carrier[i]] = 1'b1;
    end
    for (int s = 0; s < 2; s++) begin
      if (held_active[s])
        carrier_active[held_carrier[s]] = 1'b1;
      if (slot_busy[s])
        carrier_active[slot_carrier[6*s +: 6]] = 1'b1;
    end
    if (wb_pending)
      carrier_active[wb_carrier] = 1'b1;
    if (desc_valid)
      carrier_active[desc_carrier] = 1'b1;
  end

  // COUNTERS
  // The data RE sum is split at bit 8. The low part adds the label count as it arrives, and
  // its carry moves the upper part one cycle later, with the low part delayed to match. The
  // count lags the grid writes by one cycle, which a difference of two snapshots does not see.
  logic [7:0]  data_res_low;
  logic        data_res_carry;
  logic [7:0]  data_res_low_delayed;
  logic [23:0] data_res_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_cycles          <= '0;
      data_res_low         <= '0;
      data_res_carry       <= 1'b0;
      data_res_low_delayed <= '0;
      data_res_high        <= '0;
    end else begin
      perf_cycles                    <= perf_cycles + 1'b1;
      {data_res_carry, data_res_low} <= 9'(data_res_low) + 9'(grid_labels_written);
      data_res_low_delayed           <= data_res_low;
      data_res_high                  <= data_res_high + 24'(data_res_carry);
    end
  end

  assign perf_data_res = {data_res_high, data_res_low_delayed};

endmodule
