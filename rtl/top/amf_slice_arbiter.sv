// ----------------------------------------------------------------------------
// amf_slice_arbiter.sv : picks one port's request for a slice
// ----------------------------------------------------------------------------

module amf_slice_arbiter
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] head_valid,
  input  slice_req_t           head_word [NUM_LANES],
  output logic [NUM_LANES-1:0] take,
  output logic                 req_valid,
  output slice_req_t           req_data,
  input  logic                 req_credit
);

  localparam logic [1:0] CREDITS = 2'd2;

  logic [NUM_LANES-1:0] grant;
  logic [1:0]           credits;
  logic                 credit_ok;
  logic                 send;

  // ------------------------------------------------------------------ port pick
  amf_round_robin #(
    .N (NUM_LANES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (send),
    .grant   (grant)
  );

  // The data path does not wait for the credit, so the credit only gates
  // the valid and the take.
  always_comb begin
    req_data = '0;
    for (int p = 0; p < NUM_LANES; p++) begin
      req_data = req_data | (head_word[p] & {SLICE_REQ_W{grant[p]}});
    end
  end

  // ------------------------------------------------------------------ input buffer credits
  // A credit returned in this cycle is spent at once, so two credits carry
  // one request a cycle.
  assign credit_ok = (credits != 2'd0) | req_credit;
  assign send      = (|head_valid) & credit_ok;
  assign req_valid = send;
  assign take      = grant & {NUM_LANES{credit_ok}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 2'(send) + 2'(req_credit);
    end
  end

  // ------------------------------------------------------------------ checks
  no_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    req_credit && !send |-> credits < CREDITS);

  no_credit_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    send && !req_credit |-> credits != 2'd0);

endmodule
