// ----------------------------------------------------------------------------
// amf_slice_select.sv : S0 arbitration, admission and write window
// ----------------------------------------------------------------------------

module amf_slice_select
  import amf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  // candidates
  input  logic response_ready,
  input  logic replay_ready,
  input  logic put_ready,
  input  logic request_ready,
  input  logic request_marked,
  // resources returned
  input  logic ack_leave,
  input  logic mreq_leave,
  input  logic entry_freed,
  input  logic entry_unused,
  input  logic mreq_unused,
  input  logic ack_unused,
  // S0 choice
  output logic take_response,
  output logic take_replay,
  output logic take_put,
  output logic take_request
);

  localparam int ENTRY_CREDIT_W = $clog2(NUM_ENTRIES + 1);
  localparam int MREQ_CREDIT_W  = $clog2(SLICE_MREQ_DEPTH + 1);
  localparam int ACK_CREDIT_W   = $clog2(SLICE_ACK_DEPTH + 1);

  localparam logic [ENTRY_CREDIT_W-1:0] ENTRY_SLOTS = ENTRY_CREDIT_W'(NUM_ENTRIES);
  localparam logic [MREQ_CREDIT_W-1:0]  MREQ_SLOTS  = MREQ_CREDIT_W'(SLICE_MREQ_DEPTH);
  localparam logic [ACK_CREDIT_W-1:0]   ACK_SLOTS   = ACK_CREDIT_W'(SLICE_ACK_DEPTH);

  logic [ENTRY_CREDIT_W-1:0] entry_credit_q;
  logic [MREQ_CREDIT_W-1:0]  mreq_credit_q;
  logic [ACK_CREDIT_W-1:0]   ack_credit_q;
  logic                      entry_ok_q;
  logic                      mreq_ok_q;
  logic                      ack_ok_q;
  logic                      mreq_unused_q;
  logic                      window_first_q;
  logic                      window_q;

  logic                      response_ok;
  logic                      replay_ok;
  logic                      put_ok;
  logic                      request_ok;
  logic                      entry_down;
  logic                      mreq_down;
  logic                      ack_down;
  logic [ENTRY_CREDIT_W:0]   entry_credit_next;
  logic [MREQ_CREDIT_W:0]    mreq_credit_next;
  logic [ACK_CREDIT_W:0]     ack_credit_next;

  // ------------------------------------------------ eligibility
  // Each credit counts free slots less the worst-case needs of the operations
  // in S1 and S2, so an operation that gets in always finds its slots.
  assign response_ok = response_ready && ack_ok_q && !window_q;
  assign replay_ok   = replay_ready && ack_ok_q && mreq_ok_q && !window_q;
  assign put_ok      = put_ready && !window_q;
  assign request_ok  = request_ready && ack_ok_q && (request_marked || (entry_ok_q && mreq_ok_q && !window_q));

  // ------------------------------------------------ priority
  assign take_response = response_ok;
  assign take_replay   = replay_ok && !response_ok;
  assign take_put      = put_ok && !response_ok && !replay_ok;
  assign take_request  = request_ok && !response_ok && !replay_ok && !put_ok;

  // ------------------------------------------------ read-to-write window
  // The two cycles after a response or put enters S0 carry no macro read.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_first_q <= 1'b0;
      window_q       <= 1'b0;
    end else begin
      window_first_q <= take_response || take_put;
      window_q       <= take_response || take_put || window_first_q;
    end
  end

  // ------------------------------------------------ returns
  // The unused memory-request slot comes after the S2 match, so it returns
  // its slot a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      mreq_unused_q <= 1'b0;
    end else begin
      mreq_unused_q <= mreq_unused;
    end
  end

  // ------------------------------------------------ credits
  assign entry_down = take_request && !request_marked;
  assign mreq_down  = take_replay || (take_request && !request_marked);
  assign ack_down   = take_response || take_replay || take_request;

  // one bit wider, so that a wrap shows in the checks
  assign entry_credit_next = {1'b0, entry_credit_q} + entry_freed + entry_unused - entry_down;
  assign mreq_credit_next  = {1'b0, mreq_credit_q} + mreq_leave + mreq_unused_q - mreq_down;
  assign ack_credit_next   = {1'b0, ack_credit_q} + ack_leave + ack_unused - ack_down;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_credit_q <= ENTRY_SLOTS;
      mreq_credit_q  <= MREQ_SLOTS;
      ack_credit_q   <= ACK_SLOTS;
      entry_ok_q     <= 1'b1;
      mreq_ok_q      <= 1'b1;
      ack_ok_q       <= 1'b1;
    end else begin
      entry_credit_q <= entry_credit_next[ENTRY_CREDIT_W-1:0];
      mreq_credit_q  <= mreq_credit_next[MREQ_CREDIT_W-1:0];
      ack_credit_q   <= ack_credit_next[ACK_CREDIT_W-1:0];
      entry_ok_q     <= entry_credit_next != '0;
      mreq_ok_q      <= mreq_credit_next != '0;
      ack_ok_q       <= ack_credit_next != '0;
    end
  end

  // ------------------------------------------------ checks
  entry_credit_range : assert property (@(posedge clk) disable iff (reset)
    entry_credit_next <= {1'b0, ENTRY_SLOTS});

  mreq_credit_range : assert property (@(posedge clk) disable iff (reset)
    mreq_credit_next <= {1'b0, MREQ_SLOTS});

  ack_credit_range : assert property (@(posedge clk) disable iff (reset)
    ack_credit_next <= {1'b0, ACK_SLOTS});

endmodule
