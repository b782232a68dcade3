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
  logic [3:0]       delta;

  // ------------------------------------------------------------------ change
  // The stamps and leaves come from registers at the far ends of the spine,
  // so their sum is registered here and added to the count a cycle later.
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
      delta <= '0;
    end else begin
      delta <= 4'(added) - 4'(removed);
    end
  end

  // ------------------------------------------------------------------ count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {{(WIDTH-4){delta[3]}}, delta};
    end
  end

  assign zero = (count == '0);

  // ------------------------------------------------------------------ checks
  // One bit wider, a count that would pass the top or fall below zero sets
  // the top bit.
  logic [WIDTH:0] count_wide;

  assign count_wide = {1'b0, count} + {{(WIDTH-3){delta[3]}}, delta};

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !delta[3] |-> !count_wide[WIDTH]);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    delta[3] |-> !count_wide[WIDTH]);

endmodule
