// ----------------------------------------------------------------------------
// amf_sync.sv : two-flop synchronizer for one level
// ----------------------------------------------------------------------------

module amf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
