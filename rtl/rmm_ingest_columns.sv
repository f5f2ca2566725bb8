// Interleaver column registers of the ingest, one per systematic column and one per parity column pair.
module rmm_ingest_columns (
  input  logic        clk,
  input  logic        test_mode,

  // ROW INPUT
  input  logic        shift,
  input  logic [31:0] row_systematic,
  input  logic [31:0] row_parity1,
  input  logic [31:0] row_parity2,

  // UNIT READ
  input  logic [63:0] read_select,      // one-hot, systematic columns first
  output logic [63:0] read_data         // latest bit at the top
);

  // COLUMN REGISTERS
  logic [63:0] systematic [0:31];
  logic [63:0] parity     [0:31];

  // The registers move only on a row and sit behind clock gates instead of hold
  // multiplexers. Each gate drives four columns of each kind.
  logic [7:0]  group_clk;

  for (genvar group = 0; group < 8; group++) begin : g_gate
    rmm_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (test_mode),
      .gated_clk   (group_clk[group])
    );
  end

  // Column c of the permuted matrix is input column P(c), the 5-bit reverse of c.
  for (genvar column = 0; column < 32; column++) begin : g_column
    localparam logic [4:0] SOURCE = {column[0], column[1], column[2], column[3], column[4]};

    logic [63:0] systematic_bits;
    logic [63:0] parity_bits;

    always_ff @(posedge group_clk[column / 4]) begin
      systematic_bits <= {row_systematic[SOURCE], systematic_bits[63:1]};
      parity_bits     <= {row_parity2[SOURCE], row_parity1[SOURCE], parity_bits[63:2]};
    end

    assign systematic[column] = systematic_bits;
    assign parity[column]     = parity_bits;
  end

  // READ
  always_comb begin
    read_data = 64'd0;
    for (int column = 0; column < 32; column++) begin
      if (read_select[column])
        read_data = read_data | systematic[column];
      if (read_select[32 + column])
        read_data = read_data | parity[column];
    end
  end

endmodule
