// ----------------------------------------------------------------------------
// amf_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module amf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage;

  // These two are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage      <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage      <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule
