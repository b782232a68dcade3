// ----------------------------------------------------------------------------
// amf_fence_counter.sv : outstanding requests of one initiator and epoch
// ----------------------------------------------------------------------------

module amf_fence_counter
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] stamped,
  input  logic [NUM_LANES-1:0] left,
  output logic                 zero
);

  // Holds every request that can be in flight, which is under 600.
  localparam int WIDTH = 10;

  logic [WIDTH-1:0] count;
  logic [2:0]       added;
  logic [2:0]       removed;

  always_comb begin
    added   = 3'd0;
    removed = 3'd0;
    for (int p = 0; p < NUM_LANES; p++) begin
      added   = added + 3'(stamped[p]);
      removed = removed + 3'(left[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(added) - WIDTH'(removed);
    end
  end

  assign zero = (count == '0);

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, count} + (WIDTH+1)'(added) - (WIDTH+1)'(removed) < (WIDTH+1)'(1 << WIDTH));

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, count} + (WIDTH+1)'(added) >= (WIDTH+1)'(removed));

endmodule
