// Carrier-context memory of 64 words of 256 bits, registered on both sides.
module rmm_ram_64x256 (
  input  logic         clk,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // INPUT REGISTERS
  logic         req_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;

  // Every macro pin is driven straight from a flop, so that the flow can place these at the pin edge
  always_ff @(posedge clk) begin
    req_q   <= req;
    we_q    <= req & we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // OUTPUT CAPTURE
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= req_q & ~we_q;
    if (read_q)
      rdata <= macro_rdata;
  end

endmodule
