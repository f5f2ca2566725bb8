// Output FIFO from clk_core to clk_mod, with the registered east stream port on its read side.
module rmm_async_fifo (
  // WRITE SIDE, CLK_CORE
  input  logic        wr_clk,
  input  logic        wr_valid,
  input  logic [48:0] wr_data,        // {tlast, tag, Q, I}
  output logic        wr_ready,

  // READ SIDE, CLK_MOD
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic [48:0] entries [16];

  // WRITE SIDE
  logic       read_running;           // read side out of reset, as seen on clk_core
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic       full;
  logic       push;

  // The core reset does not touch the FIFO. The readout's own valid flop is cleared by it, and
  // an asynchronously asserted reset on the push enable could split a pointer update.
  rmm_sync #(
    .WIDTH (1)
  ) u_read_running_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (read_running)
  );

  rmm_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (read_running),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full           = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign wr_ready       = read_running & ~full;
  assign push           = wr_valid & wr_ready;
  assign write_bin_next = write_bin + 5'd1;

  // The write pointer is cleared only while the read side is held in reset, so the read side
  // never sees it jump.
  always_ff @(posedge wr_clk) begin
    if (!read_running) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push)
      entries[write_bin[3:0]] <= wr_data;
  end

  // READ SIDE
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_sync;
  logic       empty;
  logic       load;

  rmm_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // m_axis_tready drives the load enable directly, so a beat can leave in every clk_mod cycle
  assign empty         = read_gray == write_gray_sync;
  assign load          = ~empty & (~m_axis_tvalid | m_axis_tready);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // EAST OUTPUT REGISTER
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      m_axis_tvalid <= 1'b0;
    else if (load)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  // tlast is a control output, so it is cleared by the reset, and the data bits are not
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      m_axis_tlast <= 1'b0;
    else if (load)
      m_axis_tlast <= entries[read_bin[3:0]][48];
  end

  always_ff @(posedge rd_clk) begin
    if (load)
      m_axis_tdata <= entries[read_bin[3:0]][47:0];
  end

endmodule
