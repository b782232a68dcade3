// ----------------------------------------------------------------------------
// amf_hm_request.sv : memory-request arbiter and east output register
// ----------------------------------------------------------------------------

module amf_hm_request
  import amf_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [COUNT-1:0]   mreq_valid,
  input  slice_mreq_t        mreq_data [COUNT],
  output logic [COUNT-1:0]   mreq_take,
  output logic               hm_req_valid,
  output hm_req_word_t       hm_req_data,
  input  logic               hm_req_ready
);

  logic [COUNT-1:0] grant;
  logic             pick_valid;
  slice_mreq_t      pick_mreq;
  logic [2:0]       pick_slice;
  hm_req_word_t     pick_word;
  logic             hold_valid;
  hm_req_word_t     hold_word;
  logic             advance;
  logic             hold_clk;
  logic             output_clk;

  // ------------------------------------------------------------------ slice pick
  // A head is taken only while the hold register is empty, so the late
  // hm_req_ready never reaches mreq_take.
  amf_round_robin #(
    .N (COUNT)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mreq_valid),
    .advance (!hold_valid),
    .grant   (grant)
  );

  assign mreq_take  = grant & {COUNT{!hold_valid}};
  assign pick_valid = (|mreq_valid) & !hold_valid;

  always_comb begin
    pick_mreq  = '0;
    pick_slice = 3'd0;
    for (int i = 0; i < COUNT; i++) begin
      pick_mreq  = pick_mreq | (mreq_data[i] & {SLICE_MREQ_W{grant[i]}});
      pick_slice = pick_slice | (3'(FIRST + i) & {3{grant[i]}});
    end
  end

  always_comb begin
    pick_word          = '0;
    pick_word.opcode   = pick_mreq.opcode;
    pick_word.tag      = {pick_slice, pick_mreq.entry};
    pick_word.addr     = pick_mreq.addr;
    pick_word.mask     = pick_mreq.mask;
  end

  // ------------------------------------------------------------------ hold register
  // Holds a pick that found the output register stalled.
  assign advance = !hm_req_valid | hm_req_ready;

  amf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold_valid),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= pick_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid | pick_valid) & !advance;
    end
  end

  // ------------------------------------------------------------------ east output register
  amf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (hold_valid) begin
      hm_req_data <= hold_word;
    end else begin
      hm_req_data <= pick_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hm_req_valid <= 1'b0;
    end else if (advance) begin
      hm_req_valid <= hold_valid | pick_valid;
    end
  end

endmodule
