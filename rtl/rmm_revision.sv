// Revision byte of the ID register, one tie cell a bit in the layout.
module rmm_revision (
  output logic [7:0] revision
);

  localparam logic [3:0] BASE_LAYERS = 4'd3;
  localparam logic [3:0] METAL       = 4'd0;

  assign revision = {BASE_LAYERS, METAL};

endmodule
