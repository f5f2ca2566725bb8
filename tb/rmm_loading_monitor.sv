// Loading checks between the ingest, the sequencer and the carrier table, bound into rmm by the loading check.
module rmm_loading_monitor (
  input logic            clk,
  input logic            rst_n,
  input logic            s_axis_tvalid,
  input logic            s_axis_tready,
  input logic [47:0]     s_axis_tuser,
  input logic            desc_valid,
  input logic            desc_ready,
  input logic [5:0]      desc_carrier,
  input logic [63:0]     carrier_active,
  input logic [63:0]     carrier_has_data,
  input logic [2:0]      loading_valid,
  input logic [2:0][5:0] loading_carrier
);

  localparam int CARRIERS = 64;
  localparam int SHOWN_MAX = 20;         // error lines printed, the rest only counted

  // BLOCKS FROM THE WEST PORT
  int unsigned block_queue [$];          // carriers of blocks without a descriptor, oldest first
  int beats_left = 0;
  int open_blocks [CARRIERS];            // accepted, descriptor not yet taken
  int handed_blocks [CARRIERS];          // descriptor taken, not yet active or holding data
  bit just_handed [CARRIERS];
  bit buffer_only_before [CARRIERS];
  longint beats = 0;
  longint blocks = 0;

  // COUNTS
  longint judged = 0;
  longint buffer_only_hits = 0;
  longint second_only_hits = 0;          // the buffer's second beat alone
  longint load_handoff_hits = 0;
  longint load_alone_hits = 0;           // no later beat of the carrier in the buffer
  longint desc_handoff_hits = 0;
  int errors = 0;

  initial
    forget_all();

  function automatic void report(input string text);
    errors++;
    if (errors <= SHOWN_MAX)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit in_buffer(input int c);
    return (loading_valid[1] && loading_carrier[1] == 6'(c)) || (loading_valid[2] && loading_carrier[2] == 6'(c));
  endfunction

  function automatic bit in_block(input int c);
    return loading_valid[0] && loading_carrier[0] == 6'(c);
  endfunction

  function automatic bit handed_on(input int c);
    return carrier_active[c] || carrier_has_data[c];
  endfunction

  function automatic string entry_text(input int i);
    return loading_valid[i] ? $sformatf("%0d", loading_carrier[i]) : "-";
  endfunction

  function automatic void forget_all();
    block_queue.delete();
    beats_left = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      open_blocks[c] = 0;
      handed_blocks[c] = 0;
      just_handed[c] = 1'b0;
      buffer_only_before[c] = 1'b0;
    end
  endfunction

  // BUSY WHILE HELD
  // An edge samples the cycle that it ends, so a beat accepted at one edge is judged from the
  // next edge on. A block moves from the open to the handed count on the edge that takes its
  // descriptor, and is released on the first later edge at which the carrier is active or has data.
  always @(posedge clk) begin
    int unsigned carrier;
    bit busy;
    if (!rst_n) begin
      forget_all();
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (open_blocks[c] + handed_blocks[c] > 0) begin
          busy = handed_on(c) || in_block(c) || in_buffer(c);
          judged++;
          if (!busy)
            report({$sformatf("carrier %0d held but not busy (blocks open %0d, handed on %0d, ", c, open_blocks[c],
                              handed_blocks[c]),
                    $sformatf("active %0b, data %0b, ingest block %s, buffer %s %s)", carrier_active[c],
                              carrier_has_data[c], entry_text(0), entry_text(1), entry_text(2))});

          // hand-offs
          if (buffer_only_before[c] && in_block(c) && !handed_on(c)) begin
            load_handoff_hits++;
            if (!in_buffer(c))
              load_alone_hits++;
          end
          if (just_handed[c] && handed_on(c) && !in_block(c) && !in_buffer(c))
            desc_handoff_hits++;
          buffer_only_before[c] = in_buffer(c) && !in_block(c) && !handed_on(c);
          if (buffer_only_before[c])
            buffer_only_hits++;
          if (buffer_only_before[c] && !(loading_valid[1] && loading_carrier[1] == 6'(c)))
            second_only_hits++;

          if (handed_on(c))
            handed_blocks[c] = 0;
        end else begin
          buffer_only_before[c] = 1'b0;
        end
        just_handed[c] = 1'b0;
      end

      // A block ends on the beat that its K counts, as in the ingest, whatever tlast says.
      if (s_axis_tvalid && s_axis_tready) begin
        beats++;
        if (beats_left == 0) begin
          carrier = int'(s_axis_tuser[5:0]);
          block_queue.push_back(carrier);
          open_blocks[carrier]++;
          blocks++;
          beats_left = int'((14'(s_axis_tuser[18:6]) + 14'd19) >> 4);
        end
        beats_left--;
      end

      if (desc_valid && desc_ready) begin
        if (block_queue.size() == 0) begin
          report($sformatf("descriptor of carrier %0d taken with no block from the west port", desc_carrier));
        end else begin
          carrier = block_queue.pop_front();
          if (6'(carrier) != desc_carrier)
            report($sformatf("descriptor of carrier %0d taken for a block of carrier %0d from the west port",
                             desc_carrier, carrier));
          open_blocks[carrier]--;
          handed_blocks[carrier]++;
          just_handed[carrier] = 1'b1;
        end
      end
    end
  end

  // SUMMARY
  // Each cover stands for a hand-off in which a lost cycle would leave the carrier uncovered, so a
  // run with traffic that never reaches one has not tested the rule there.
  final begin
    $display("LOADING beats %0d blocks %0d judged %0d", beats, blocks, judged);
    $display("LOADING cover buffer_only %0d load_handoff %0d desc_handoff %0d", buffer_only_hits, load_handoff_hits,
             desc_handoff_hits);
    $display("LOADING seen second_only %0d load_alone %0d", second_only_hits, load_alone_hits);
    if (beats > 0 && (buffer_only_hits == 0 || load_handoff_hits == 0 || desc_handoff_hits == 0))
      report("a loading cover never fired, so the busy check missed a hand-off");
    $display("LOADING errors %0d", errors);
  end

endmodule

bind rmm rmm_loading_monitor loading_monitor (
  .clk              (clk_core),
  .rst_n            (core_rst_n),
  .s_axis_tvalid    (s_axis_tvalid),
  .s_axis_tready    (s_axis_tready),
  .s_axis_tuser     (s_axis_tuser),
  .desc_valid       (desc_valid),
  .desc_ready       (desc_ready),
  .desc_carrier     (desc_carrier),
  .carrier_active   (carrier_active),
  .carrier_has_data (carrier_has_data),
  .loading_valid    (loading_valid),
  .loading_carrier  (loading_carrier)
);
