// ----------------------------------------------------------------------------
// amf_voq.sv : virtual output queue of five requests
// ----------------------------------------------------------------------------

module amf_voq
  import amf_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       write,
  input  slice_req_t write_word,
  input  logic       take,
  output logic       head_valid,
  output slice_req_t head_word,
  output logic       room
);

  localparam int DEPTH    = 5;
  localparam int STORED_W = SLICE_REQ_W - LANE_W;

  logic [DEPTH-1:0]    write_pointer;
  logic [DEPTH-1:0]    read_pointer;
  logic [2:0]          count;
  logic [STORED_W-1:0] stored_word;
  logic [STORED_W-1:0] masked [DEPTH];
  logic [STORED_W-1:0] head_stored;

  // ------------------------------------------------------------------ entries
  // The lane is the port of the queue, so it is not stored.
  assign stored_word = {write_word.status, write_word[SLICE_REQ_W-LANE_W-3:0]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                load;
    logic                entry_clk;
    logic [STORED_W-1:0] entry;

    assign load = write & write_pointer[e];

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stored_word;
    end

    assign masked[e] = entry & {STORED_W{read_pointer[e]}};
  end

  // ------------------------------------------------------------------ pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= 3'd0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (take) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + 3'(write) - 3'(take);
    end
  end

  assign head_valid = (count != 3'd0);
  assign room       = (count <= 3'd2);

  // ------------------------------------------------------------------ head
  always_comb begin
    head_stored = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_stored = head_stored | masked[e];
    end
  end

  assign head_word = {head_stored[STORED_W-1 -: 2], LANE, head_stored[STORED_W-3:0]};

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    write && !take |-> count < 3'(DEPTH));

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> head_valid);

endmodule
