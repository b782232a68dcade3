// ----------------------------------------------------------------------------
// amf_request_xbar.sv : virtual output queues and slice arbiters
// ----------------------------------------------------------------------------

module amf_request_xbar
  import amf_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [NUM_LANES-1:0]         steer_valid,
  input  logic [NUM_SLICES-1:0]        steer_select [NUM_LANES],
  input  slice_req_t                   steer_word [NUM_LANES],
  input  logic [1:0]                   mark_status [NUM_LANES],
  input  logic [NUM_LANES-1:0]         mark_epoch,
  output logic [NUM_LANES-1:0]         room,
  output logic [NUM_SLICES-1:0]        req_valid,
  output slice_req_t                   req_data [NUM_SLICES],
  input  logic [NUM_SLICES-1:0]        req_credit
);

  logic [NUM_SLICES-1:0] voq_write      [NUM_LANES];
  logic [NUM_SLICES-1:0] voq_take       [NUM_LANES];
  logic [NUM_SLICES-1:0] voq_valid      [NUM_LANES];
  logic [NUM_SLICES-1:0] voq_valid_next [NUM_LANES];
  logic [NUM_SLICES-1:0] voq_fresh      [NUM_LANES];
  logic [NUM_SLICES-1:0] voq_room       [NUM_LANES];
  slice_req_t            voq_head       [NUM_LANES][NUM_SLICES];

  // ------------------------------------------------------------------ queues
  for (genvar p = 0; p < NUM_LANES; p++) begin : g_port
    assign voq_write[p] = steer_select[p] & {NUM_SLICES{steer_valid[p]}};
    assign room[p]      = &voq_room[p];

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_voq
      amf_voq #(
        .LANE (2'(p))
      ) u_voq (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .write           (voq_write[p][s]),
        .write_word      (steer_word[p]),
        .mark_status     (mark_status[p]),
        .mark_epoch      (mark_epoch[p]),
        .take            (voq_take[p][s]),
        .head_valid      (voq_valid[p][s]),
        .head_valid_next (voq_valid_next[p][s]),
        .head_fresh      (voq_fresh[p][s]),
        .head_word       (voq_head[p][s]),
        .room            (voq_room[p][s])
      );
    end
  end

  // ------------------------------------------------------------------ slice arbiters
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arbiter
    logic [NUM_LANES-1:0] head_valid;
    logic [NUM_LANES-1:0] head_valid_next;
    logic [NUM_LANES-1:0] head_fresh;
    logic [NUM_LANES-1:0] take;
    slice_req_t           head_word [NUM_LANES];

    for (genvar p = 0; p < NUM_LANES; p++) begin : g_port
      assign head_valid[p]      = voq_valid[p][s];
      assign head_valid_next[p] = voq_valid_next[p][s];
      assign head_fresh[p]      = voq_fresh[p][s];
      assign head_word[p]       = voq_head[p][s];
      assign voq_take[p][s]     = take[p];
    end

    amf_slice_arbiter u_arbiter (
      .clk             (clk),
      .rst_n           (rst_n),
      .head_valid      (head_valid),
      .head_valid_next (head_valid_next),
      .head_fresh      (head_fresh),
      .head_word       (head_word),
      .mark_status     (mark_status),
      .mark_epoch      (mark_epoch),
      .take            (take),
      .req_valid       (req_valid[s]),
      .req_data        (req_data[s]),
      .req_credit      (req_credit[s])
    );
  end

endmodule
