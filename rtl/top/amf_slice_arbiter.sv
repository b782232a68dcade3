// ----------------------------------------------------------------------------
// amf_slice_arbiter.sv : picks one port's request for a slice
// ----------------------------------------------------------------------------

module amf_slice_arbiter
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] head_valid,
  input  logic [NUM_LANES-1:0] head_valid_next,
  input  logic [NUM_LANES-1:0] head_fresh,
  input  slice_req_t           head_word   [NUM_LANES],
  input  logic [1:0]           mark_status [NUM_LANES],
  input  logic [NUM_LANES-1:0] mark_epoch,
  output logic [NUM_LANES-1:0] take,
  output logic                 req_valid,
  output slice_req_t           req_data,
  input  logic                 req_credit
);

  localparam logic [1:0] CREDITS      = 2'(SLICE_INPUT_DEPTH);
  localparam int         GRANT_COPIES = 8;

  logic [NUM_LANES-1:0] grant;
  logic [NUM_LANES-1:0] grant_next;
  logic [NUM_LANES-1:0] grant_copy  [GRANT_COPIES];
  logic                 send;
  logic [1:0]           credits;
  logic [1:0]           credits_next;
  logic [NUM_LANES-1:0] first;
  logic [NUM_LANES-1:0] first_next;
  logic [NUM_LANES-1:0] ahead       [NUM_LANES];
  slice_req_t           head_marked [NUM_LANES];

  // ------------------------------------------------------------------ registered grant
  // The pick for the next cycle is made from the heads and credits that the
  // queues and the counter will hold then, so the select to req_data starts
  // at a register. A credit pulse is counted at the end of its cycle and
  // reaches only this register, never req_valid of the same cycle.
  assign credits_next = credits - 2'(send) + 2'(req_credit);
  assign first_next   = send ? {grant[NUM_LANES-2:0], grant[NUM_LANES-1]} : first;

  // Port q is ahead of p when it lies in [first, p) going round.
  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      ahead[p] = '0;
      for (int q = 0; q < NUM_LANES; q++) begin
        for (int k = 0; k < NUM_LANES; k++) begin
          if (q != p && ((q - k + NUM_LANES) % NUM_LANES) < ((p - k + NUM_LANES) % NUM_LANES)) begin
            ahead[p][q] = ahead[p][q] | first_next[k];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      grant_next[p] = head_valid_next[p] & ~|(head_valid_next & ahead[p]) & (credits_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      send    <= 1'b0;
      credits <= CREDITS;
      first   <= NUM_LANES'(1);
    end else begin
      grant   <= grant_next;
      send    <= |grant_next;
      credits <= credits_next;
      first   <= first_next;
    end
  end

  // ------------------------------------------------------------------ slice request
  // The select of 131 bits reads eight copies of the grant, each loading
  // an eighth of the bits, so that the select starts close to a register.
  always_ff @(posedge clk) begin
    for (int c = 0; c < GRANT_COPIES; c++) begin
      if (!rst_n) begin
        grant_copy[c] <= '0;
      end else begin
        grant_copy[c] <= grant_next;
      end
    end
  end

  // A head written in the last cycle has its status and epoch on the mark
  // inputs only. They are put in here, beside the slice's pins, rather than
  // in the queue, so that the mark walks once from the steer stage.
  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      head_marked[p] = head_word[p];
      if (head_fresh[p]) begin
        head_marked[p].status = mark_status[p];
        head_marked[p].epoch  = mark_epoch[p];
      end
    end
  end

  always_comb begin
    req_data = '0;
    for (int b = 0; b < SLICE_REQ_W; b++) begin
      for (int p = 0; p < NUM_LANES; p++) begin
        req_data[b] = req_data[b] | (head_marked[p][b] & grant_copy[b * GRANT_COPIES / SLICE_REQ_W][p]);
      end
    end
  end

  assign req_valid = send;
  assign take      = grant;

  // ------------------------------------------------------------------ checks
  no_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    req_credit && !send |-> credits < CREDITS);

  no_credit_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    send |-> credits != 2'd0);

  grant_of_head : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~head_valid) == '0);

endmodule
