// ----------------------------------------------------------------------------
// amf_slice_input.sv : input buffer with Bloom indices
// ----------------------------------------------------------------------------

module amf_slice_input
  import amf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     req_valid,
  input  slice_req_t               req_data,
  input  logic                     take,
  output logic                     head_valid,
  output slice_req_t               head,
  output logic [BLOOM_INDEX_W-1:0] head_index_a,
  output logic [BLOOM_INDEX_W-1:0] head_index_b,
  output logic                     req_credit
);

  localparam int BUFFER_W = SLICE_REQ_W + 2 * BLOOM_INDEX_W;

  logic [BLOOM_INDEX_W-1:0] index_a;
  logic [BLOOM_INDEX_W-1:0] index_b;
  logic [BUFFER_W-1:0]      head_entry;
  logic                     credit_q;

  // indices at entry
  amf_bloom_hash u_hash (
    .addr    (req_data.addr),
    .index_a (index_a),
    .index_b (index_b)
  );

  amf_slice_queue #(
    .WIDTH (BUFFER_W),
    .DEPTH (SLICE_INPUT_DEPTH)
  ) u_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (req_valid),
    .push_data   ({req_data, index_a, index_b}),
    .take        (take),
    .head_valid  (head_valid),
    .head_data   (head_entry)
  );

  assign {head, head_index_a, head_index_b} = head_entry;

  // credit back to the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= take;
    end
  end

  assign req_credit = credit_q;

endmodule
