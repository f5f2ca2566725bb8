// Reset synchronizer: asserts at once, releases two clock edges later.
module rmm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic release_q;

  // Asynchronous clear here only, so the rest of the domain can use scan flops
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta      <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_q <= meta;
    end
  end

  // Scan shift keeps the domain out of reset
  assign rst_out_n = release_q | test_mode;

endmodule
