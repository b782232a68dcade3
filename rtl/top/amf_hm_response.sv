// ----------------------------------------------------------------------------
// amf_hm_response.sv : east response registers and routing by tag
// ----------------------------------------------------------------------------

module amf_hm_response
  import amf_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             hm_rsp_valid,
  input  hm_rsp_word_t     hm_rsp_data,
  output logic             hm_rsp_ready,
  output logic [COUNT-1:0] rsp_valid,
  output slice_rsp_t       rsp_data,
  input  logic [COUNT-1:0] rsp_credit
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic               accept;
  logic               head_valid;
  hm_rsp_word_t       head_word;
  logic               spare_valid;
  hm_rsp_word_t       spare_word;
  logic               spare_valid_next;
  logic [COUNT-1:0]   head_select;
  logic [2:0]         credits [COUNT];
  logic [COUNT-1:0]   credit_ok;
  logic               leave;
  logic               head_clk;
  logic               spare_clk;

  // ------------------------------------------------------------------ routing
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      head_select[i] = (head_word.tag[7:5] == 3'(FIRST + i));
      credit_ok[i]   = (credits[i] != 3'd0);
    end
  end

  assign leave     = head_valid & (|(head_select & credit_ok));
  assign rsp_valid = head_select & credit_ok & {COUNT{head_valid}};

  always_comb begin
    rsp_data.entry    = head_word.tag[4:0];
    rsp_data.status   = head_word.status;
    rsp_data.old_word = head_word.old_word;
  end

  // ------------------------------------------------------------------ response queue credits
  for (genvar i = 0; i < COUNT; i++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[i] <= CREDITS;
      end else begin
        credits[i] <= credits[i] - 3'(rsp_valid[i]) + 3'(rsp_credit[i]);
      end
    end

    no_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      rsp_credit[i] && !rsp_valid[i] |-> credits[i] < CREDITS);

    no_response_without_credit : assert property (@(posedge clk) disable iff (!rst_n)
      rsp_valid[i] |-> credits[i] != 3'd0);
  end

  // ------------------------------------------------------------------ head and spare registers
  // The head is the east input register. The spare takes a response that
  // arrives while the head waits for a credit, so ready can be a register.
  assign accept = hm_rsp_valid & hm_rsp_ready;

  amf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid | leave),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_word <= spare_word;
    end else begin
      head_word <= hm_rsp_data;
    end
  end

  amf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= hm_rsp_data;
  end

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !leave;
    end else begin
      spare_valid_next = head_valid & !leave & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      hm_rsp_ready <= 1'b0;
    end else begin
      head_valid   <= (head_valid & !leave) | spare_valid | accept;
      spare_valid  <= spare_valid_next;
      hm_rsp_ready <= !spare_valid_next;
    end
  end

  // ------------------------------------------------------------------ checks
  no_response_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !spare_valid);

  tag_in_port : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> |head_select);

endmodule
