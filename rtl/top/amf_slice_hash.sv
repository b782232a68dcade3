// ----------------------------------------------------------------------------
// amf_slice_hash.sv : slice of a word address
// ----------------------------------------------------------------------------

module amf_slice_hash #(
  parameter int NUM_SLICES = 8
) (
  input  logic [39:0] addr,
  output logic [2:0]  slice
);

  logic [7:0] folded;

  assign folded = addr[7:0] ^ addr[15:8] ^ addr[23:16] ^ addr[31:24] ^ addr[39:32];
  assign slice  = 3'(folded % 8'(NUM_SLICES));

endmodule
