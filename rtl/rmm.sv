// Rate-matching and resource-grid slice: ports, resets, memories and unit wiring.
module rmm #(
  parameter int COMPACT_WIDTH = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mod,
  input  logic        rst_mod_n,
  input  logic        hclk,
  input  logic        hresetn,

  // WEST, CODED BLOCKS
  input  logic [47:0] s_axis_tdata,
  input  logic [47:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // EAST, I/Q AND TAG
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // NORTH, AHB-LITE
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic mod_rst_n;
  logic core_run_hclk;
  logic hclk_run_core;

  rmm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rmm_reset_sync u_mod_reset_sync (
    .clk       (clk_mod),
    .rst_in_n  (rst_mod_n),
    .test_mode (test_mode),
    .rst_out_n (mod_rst_n)
  );

  // Reset levels crossing into another domain are synchronised on both edges, so no
  // running logic there sees an asynchronous assertion.
  rmm_sync #(.WIDTH(1)) u_core_run_hclk_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_run_hclk)
  );

  rmm_sync #(.WIDTH(1)) u_hclk_run_core_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (hresetn),
    .q     (hclk_run_core)
  );

  // CIRCULAR BUFFER
  logic [3:0]   cb_rd_req;
  logic [31:0]  cb_rd_row;
  logic [3:0]   cb_in_req;
  logic [3:0]   cb_in_we;
  logic [31:0]  cb_in_row;
  logic [255:0] cb_in_wdata;
  logic [3:0]   cb_in_grant;
  logic [255:0] cb_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_cbuf
    logic       req;
    logic       we;
    logic [7:0] row;

    // Reader first: a write waits, a read of the window cannot
    assign req = cb_rd_req[bank] | cb_in_req[bank];
    assign we  = cb_in_we[bank] & ~cb_rd_req[bank];
    assign row = cb_rd_req[bank] ? cb_rd_row[8*bank +: 8] : cb_in_row[8*bank +: 8];
    assign cb_in_grant[bank] = cb_in_req[bank] & ~cb_rd_req[bank];
  end

  rmm_ram_256x64 u_cbuf_bank0 (
    .clk   (clk_core),
    .req   (g_cbuf[0].req),
    .we    (g_cbuf[0].we),
    .addr  (g_cbuf[0].row),
    .wdata (cb_in_wdata[63:0]),
    .rdata (cb_rdata[63:0])
  );

  rmm_ram_256x64 u_cbuf_bank1 (
    .clk   (clk_core),
    .req   (g_cbuf[1].req),
    .we    (g_cbuf[1].we),
    .addr  (g_cbuf[1].row),
    .wdata (cb_in_wdata[127:64]),
    .rdata (cb_rdata[127:64])
  );

  rmm_ram_256x64 u_cbuf_bank2 (
    .clk   (clk_core),
    .req   (g_cbuf[2].req),
    .we    (g_cbuf[2].we),
    .addr  (g_cbuf[2].row),
    .wdata (cb_in_wdata[191:128]),
    .rdata (cb_rdata[191:128])
  );

  rmm_ram_256x64 u_cbuf_bank3 (
    .clk   (clk_core),
    .req   (g_cbuf[3].req),
    .we    (g_cbuf[3].we),
    .addr  (g_cbuf[3].row),
    .wdata (cb_in_wdata[255:192]),
    .rdata (cb_rdata[255:192])
  );

  // RESOURCE GRID
  logic [3:0]   gr_wr_req;
  logic [31:0]  gr_wr_row;
  logic [511:0] gr_wr_data;
  logic [3:0]   gr_rd_req;
  logic [31:0]  gr_rd_row;
  logic [3:0]   gr_rd_grant;
  logic [511:0] gr_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_grid
    logic       req;
    logic [7:0] row;

    // Writer first, so a slot never waits on the readout
    assign req = gr_wr_req[bank] | gr_rd_req[bank];
    assign row = gr_wr_req[bank] ? gr_wr_row[8*bank +: 8] : gr_rd_row[8*bank +: 8];
    assign gr_rd_grant[bank] = gr_rd_req[bank] & ~gr_wr_req[bank];
  end

  rmm_ram_256x128 u_grid_bank0 (
    .clk   (clk_core),
    .req   (g_grid[0].req),
    .we    (gr_wr_req[0]),
    .addr  (g_grid[0].row),
    .wdata (gr_wr_data[127:0]),
    .rdata (gr_rdata[127:0])
  );

  rmm_ram_256x128 u_grid_bank1 (
    .clk   (clk_core),
    .req   (g_grid[1].req),
    .we    (gr_wr_req[1]),
    .addr  (g_grid[1].row),
    .wdata (gr_wr_data[255:128]),
    .rdata (gr_rdata[255:128])
  );

  rmm_ram_256x128 u_grid_bank2 (
    .clk   (clk_core),
    .req   (g_grid[2].req),
    .we    (gr_wr_req[2]),
    .addr  (g_grid[2].row),
    .wdata (gr_wr_data[383:256]),
    .rdata (gr_rdata[383:256])
  );

  rmm_ram_256x128 u_grid_bank3 (
    .clk   (clk_core),
    .req   (g_grid[3].req),
    .we    (gr_wr_req[3]),
    .addr  (g_grid[3].row),
    .wdata (gr_wr_data[511:384]),
    .rdata (gr_rdata[511:384])
  );

  // CARRIER CONTEXTS
  logic         ctx_req;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic [255:0] ctx_rdata;

  rmm_ram_64x256 u_context_ram (
    .clk   (clk_core),
    .req   (ctx_req),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  // INGEST
  logic        s_axis_tready_q;
  logic        region_free_valid;
  logic [1:0]  region_free;
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_carrier;
  logic [1:0]  desc_region;
  logic [12:0] desc_k;
  logic [7:0]  desc_r;
  logic [4:0]  desc_nd;
  logic [5:0]  desc_f;
  logic [16:0] desc_e;
  logic [1:0]  desc_rv;
  logic        desc_first;
  logic        desc_last;
  logic [2:0]       loading_valid;
  logic [2:0][5:0]  loading_carrier;
  logic        framing_error;
  logic        framing_flag;

  rmm_ingest u_ingest (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready_q   (s_axis_tready_q),
    .cb_in_req         (cb_in_req),
    .cb_in_we          (cb_in_we),
    .cb_in_row         (cb_in_row),
    .cb_in_wdata       (cb_in_wdata),
    .cb_in_grant       (cb_in_grant),
    .cb_rdata          (cb_rdata),
    .region_free_valid (region_free_valid),
    .region_free       (region_free),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_carrier      (desc_carrier),
    .desc_region       (desc_region),
    .desc_k            (desc_k),
    .desc_r            (desc_r),
    .desc_nd           (desc_nd),
    .desc_f            (desc_f),
    .desc_e            (desc_e),
    .desc_rv           (desc_rv),
    .desc_first        (desc_first),
    .desc_last         (desc_last),
    .loading_valid     (loading_valid),
    .loading_carrier   (loading_carrier),
    .framing_error     (framing_error)
  );

  // No transfer is accepted while the core is in reset, not even on the reset's first edge
  assign s_axis_tready = s_axis_tready_q & core_rst_n;

  // SEQUENCER
  logic [1:0]   offer_valid;
  logic [11:0]  offer_carrier;
  logic [3:0]   offer_region;
  logic [25:0]  offer_k;
  logic [15:0]  offer_r;
  logic [9:0]   offer_nd;
  logic [11:0]  offer_f;
  logic [33:0]  offer_e;
  logic [3:0]   offer_rv;
  logic [1:0]   offer_first;
  logic [1:0]   offer_last;
  logic [1:0]   offer_keep_state;
  logic [61:0]  offer_x1;
  logic [61:0]  offer_x2;
  logic [61:0]  offer_c_init;
  logic [3:0]   offer_mod;
  logic [1:0]   offer_take;
  logic [1:0]   slot_busy;
  logic [11:0]  slot_carrier;
  logic [1:0]   slot_end;
  logic [1:0]   slot_stall;
  logic         final_valid;
  logic         final_slot;
  logic [5:0]   final_carrier;
  logic [30:0]  final_x1;
  logic [30:0]  final_x2;
  logic [1:0]   final_mod;
  logic [5:0]   cfg_seq_carrier;
  logic [30:0]  cfg_seq_c_init;
  logic [1:0]   cfg_seq_mod;
  logic [63:0]  carrier_active;
  logic [3:0]   grid_labels_written;
  logic [31:0]  perf_cycles;
  logic [31:0]  perf_data_res;

  rmm_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_carrier        (desc_carrier),
    .desc_region         (desc_region),
    .desc_k              (desc_k),
    .desc_r              (desc_r),
    .desc_nd             (desc_nd),
    .desc_f              (desc_f),
    .desc_e              (desc_e),
    .desc_rv             (desc_rv),
    .desc_first          (desc_first),
    .desc_last           (desc_last),
    .offer_valid         (offer_valid),
    .offer_carrier       (offer_carrier),
    .offer_region        (offer_region),
    .offer_k             (offer_k),
    .offer_r             (offer_r),
    .offer_nd            (offer_nd),
    .offer_f             (offer_f),
    .offer_e             (offer_e),
    .offer_rv            (offer_rv),
    .offer_first         (offer_first),
    .offer_last          (offer_last),
    .offer_keep_state    (offer_keep_state),
    .offer_x1            (offer_x1),
    .offer_x2            (offer_x2),
    .offer_c_init        (offer_c_init),
    .offer_mod           (offer_mod),
    .offer_take          (offer_take),
    .slot_busy           (slot_busy),
    .slot_carrier        (slot_carrier),
    .slot_end            (slot_end),
    .final_valid         (final_valid),
    .final_slot          (final_slot),
    .final_carrier       (final_carrier),
    .final_x1            (final_x1),
    .final_x2            (final_x2),
    .final_mod           (final_mod),
    .ctx_req             (ctx_req),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_rdata           (ctx_rdata),
    .cfg_seq_carrier     (cfg_seq_carrier),
    .cfg_seq_c_init      (cfg_seq_c_init),
    .cfg_seq_mod         (cfg_seq_mod),
    .carrier_active      (carrier_active),
    .grid_labels_written (grid_labels_written),
    .perf_cycles         (perf_cycles),
    .perf_data_res       (perf_data_res)
  );

  // READER
  logic        rd_out_valid;
  logic        rd_out_slot;
  logic [5:0]  rd_out_carrier;
  logic [7:0]  rd_out_bits;
  logic [3:0]  rd_out_count;
  logic        rd_out_block_first;
  logic        rd_out_block_last;
  logic        rd_out_cw_first;
  logic        rd_out_tb_last;

  rmm_reader #(
    .COMPACT_WIDTH (COMPACT_WIDTH)
  ) u_reader (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cb_rd_req          (cb_rd_req),
    .cb_rd_row          (cb_rd_row),
    .cb_rdata           (cb_rdata),
    .offer_valid        (offer_valid),
    .offer_carrier      (offer_carrier),
    .offer_region       (offer_region),
    .offer_k            (offer_k),
    .offer_r            (offer_r),
    .offer_nd           (offer_nd),
    .offer_f            (offer_f),
    .offer_e            (offer_e),
    .offer_rv           (offer_rv),
    .offer_first        (offer_first),
    .offer_last         (offer_last),
    .offer_take         (offer_take),
    .slot_busy          (slot_busy),
    .slot_carrier       (slot_carrier),
    .slot_end           (slot_end),
    .region_free_valid  (region_free_valid),
    .region_free        (region_free),
    .slot_stall         (slot_stall),
    .rd_out_valid       (rd_out_valid),
    .rd_out_slot        (rd_out_slot),
    .rd_out_carrier     (rd_out_carrier),
    .rd_out_bits        (rd_out_bits),
    .rd_out_count       (rd_out_count),
    .rd_out_block_first (rd_out_block_first),
    .rd_out_block_last  (rd_out_block_last),
    .rd_out_cw_first    (rd_out_cw_first),
    .rd_out_tb_last     (rd_out_tb_last)
  );

  // SCRAMBLER
  logic        sc_valid;
  logic        sc_slot;
  logic [5:0]  sc_carrier;
  logic [7:0]  sc_bits;
  logic [3:0]  sc_count;
  logic        sc_block_first;
  logic        sc_block_last;
  logic        sc_tb_last;
  logic [1:0]  sc_mod;

  rmm_scrambler u_scrambler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rd_out_valid       (rd_out_valid),
    .rd_out_slot        (rd_out_slot),
    .rd_out_carrier     (rd_out_carrier),
    .rd_out_bits        (rd_out_bits),
    .rd_out_count       (rd_out_count),
    .rd_out_block_first (rd_out_block_first),
    .rd_out_block_last  (rd_out_block_last),
    .rd_out_cw_first    (rd_out_cw_first),
    .rd_out_tb_last     (rd_out_tb_last),
    .offer_take         (offer_take),
    .offer_keep_state   (offer_keep_state),
    .offer_x1           (offer_x1),
    .offer_x2           (offer_x2),
    .offer_c_init       (offer_c_init),
    .offer_mod          (offer_mod),
    .sc_valid           (sc_valid),
    .sc_slot            (sc_slot),
    .sc_carrier         (sc_carrier),
    .sc_bits            (sc_bits),
    .sc_count           (sc_count),
    .sc_block_first     (sc_block_first),
    .sc_block_last      (sc_block_last),
    .sc_tb_last         (sc_tb_last),
    .sc_mod             (sc_mod),
    .final_valid        (final_valid),
    .final_slot         (final_slot),
    .final_carrier      (final_carrier),
    .final_x1           (final_x1),
    .final_x2           (final_x2),
    .final_mod          (final_mod)
  );

  // CARRIER TABLE
  logic         cmd_req;
  logic [3:0]   cmd_opcode;
  logic [5:0]   cmd_carrier;
  logic [127:0] cmd_data;
  logic         cmd_ack;
  logic [127:0] cmd_result;
  logic [5:0]   cfg_wr_carrier;
  logic [9:0]   cfg_wr_seg_offset;
  logic [10:0]  cfg_wr_seg_length;
  logic [5:0]   cfg_ro_carrier;
  logic [11:0]  cfg_ro_scale;
  logic [11:0]  cfg_ro_symbol_length;
  logic [3:0]   cfg_ro_rs_spacing;
  logic [3:0]   cfg_ro_rs_offset;
  logic [9:0]   cfg_ro_seg_offset;
  logic [10:0]  cfg_ro_seg_length;
  logic         seg_reset_valid;
  logic [5:0]   seg_reset_carrier;
  logic [63:0]  carrier_has_data;

  rmm_carrier_table u_carrier_table (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .cmd_req              (cmd_req),
    .cmd_opcode           (cmd_opcode),
    .cmd_carrier          (cmd_carrier),
    .cmd_data             (cmd_data),
    .cmd_ack              (cmd_ack),
    .cmd_result           (cmd_result),
    .hclk_reset_core      (~hclk_run_core),
    .cfg_seq_carrier      (cfg_seq_carrier),
    .cfg_seq_c_init       (cfg_seq_c_init),
    .cfg_seq_mod          (cfg_seq_mod),
    .cfg_wr_carrier       (cfg_wr_carrier),
    .cfg_wr_seg_offset    (cfg_wr_seg_offset),
    .cfg_wr_seg_length    (cfg_wr_seg_length),
    .cfg_ro_carrier       (cfg_ro_carrier),
    .cfg_ro_scale         (cfg_ro_scale),
    .cfg_ro_symbol_length (cfg_ro_symbol_length),
    .cfg_ro_rs_spacing    (cfg_ro_rs_spacing),
    .cfg_ro_rs_offset     (cfg_ro_rs_offset),
    .cfg_ro_seg_offset    (cfg_ro_seg_offset),
    .cfg_ro_seg_length    (cfg_ro_seg_length),
    .seg_reset_valid      (seg_reset_valid),
    .seg_reset_carrier    (seg_reset_carrier),
    .carrier_active       (carrier_active),
    .carrier_has_data     (carrier_has_data),
    .loading_valid        (loading_valid),
    .loading_carrier      (loading_carrier),
    .perf_cycles          (perf_cycles),
    .perf_data_res        (perf_data_res),
    .framing_error        (framing_error),
    .framing_flag         (framing_flag)
  );

  // GRID WRITER
  logic [63:0] fill_nonzero;
  logic [63:0] readout_holding;
  logic        word_consumed_valid;
  logic [5:0]  word_consumed_carrier;

  rmm_grid_writer u_grid_writer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .sc_valid              (sc_valid),
    .sc_slot               (sc_slot),
    .sc_carrier            (sc_carrier),
    .sc_bits               (sc_bits),
    .sc_count              (sc_count),
    .sc_block_first        (sc_block_first),
    .sc_block_last         (sc_block_last),
    .sc_tb_last            (sc_tb_last),
    .sc_mod                (sc_mod),
    .slot_stall            (slot_stall),
    .slot_carrier          (slot_carrier),
    .slot_busy             (slot_busy),
    .cfg_wr_carrier        (cfg_wr_carrier),
    .cfg_wr_seg_offset     (cfg_wr_seg_offset),
    .cfg_wr_seg_length     (cfg_wr_seg_length),
    .seg_reset_valid       (seg_reset_valid),
    .seg_reset_carrier     (seg_reset_carrier),
    .gr_wr_req             (gr_wr_req),
    .gr_wr_row             (gr_wr_row),
    .gr_wr_data            (gr_wr_data),
    .fill_nonzero          (fill_nonzero),
    .readout_holding       (readout_holding),
    .carrier_has_data      (carrier_has_data),
    .word_consumed_valid   (word_consumed_valid),
    .word_consumed_carrier (word_consumed_carrier),
    .grid_labels_written   (grid_labels_written)
  );

  // READOUT
  logic        fifo_wr_valid;
  logic [48:0] fifo_wr_data;
  logic        fifo_wr_ready;

  rmm_readout u_readout (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .fill_nonzero          (fill_nonzero),
    .readout_holding       (readout_holding),
    .word_consumed_valid   (word_consumed_valid),
    .word_consumed_carrier (word_consumed_carrier),
    .gr_rd_req             (gr_rd_req),
    .gr_rd_row             (gr_rd_row),
    .gr_rd_grant           (gr_rd_grant),
    .gr_rdata              (gr_rdata),
    .cfg_ro_carrier        (cfg_ro_carrier),
    .cfg_ro_scale          (cfg_ro_scale),
    .cfg_ro_symbol_length  (cfg_ro_symbol_length),
    .cfg_ro_rs_spacing     (cfg_ro_rs_spacing),
    .cfg_ro_rs_offset      (cfg_ro_rs_offset),
    .cfg_ro_seg_offset     (cfg_ro_seg_offset),
    .cfg_ro_seg_length     (cfg_ro_seg_length),
    .seg_reset_valid       (seg_reset_valid),
    .seg_reset_carrier     (seg_reset_carrier),
    .fifo_wr_valid         (fifo_wr_valid),
    .fifo_wr_data          (fifo_wr_data),
    .fifo_wr_ready         (fifo_wr_ready)
  );

  // OUTPUT FIFO AND EAST REGISTER
  logic        m_axis_tvalid_q;

  rmm_async_fifo u_fifo (
    .wr_clk        (clk_core),
    .wr_valid      (fifo_wr_valid),
    .wr_data       (fifo_wr_data),
    .wr_ready      (fifo_wr_ready),
    .rd_clk        (clk_mod),
    .rd_rst_n      (mod_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid_q),
    .m_axis_tready (m_axis_tready)
  );

  // No beat is offered from logic in reset, not even on the reset's first edge
  assign m_axis_tvalid = m_axis_tvalid_q & mod_rst_n;

  // HOST REGISTERS
  rmm_ahb_regs u_ahb (
    .hclk            (hclk),
    .rst_n           (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_burst       (ahb_burst),
    .ahb_prot        (ahb_prot),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .core_reset_hclk (~core_run_hclk),
    .framing_flag    (framing_flag),
    .cmd_req         (cmd_req),
    .cmd_opcode      (cmd_opcode),
    .cmd_carrier     (cmd_carrier),
    .cmd_data        (cmd_data),
    .cmd_ack         (cmd_ack),
    .cmd_result      (cmd_result)
  );

  // SCAN
  // Chains are stitched into these ports after synthesis.
  assign scan_out = '0;

endmodule
