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
  logic [1:0]         write_point;
  logic [1:0]         read_point;
  logic [1:0]         held;
  logic [1:0]         kept;
  logic [1:0]         full_worst;
  hm_rsp_word_t       entry [2];
  logic               head_valid;
  hm_rsp_word_t       head_word;
  logic [COUNT-1:0]   head_select;
  logic [2:0]         credits [COUNT];
  logic [COUNT-1:0]   credit_ok;
  logic [COUNT-1:0]   send;
  logic               leave;
  logic               stage_clk;

  // ------------------------------------------------------------------ east input registers
  // Two entries take the port's data with nothing in front of them, so that
  // the input's late arrival meets only their setup. They form a queue of
  // two, read by a pointer. While ready is high the entry at the write
  // pointer is free, so it loads in every such cycle, whether or not a
  // response transfers.
  assign accept = hm_rsp_valid & hm_rsp_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    hm_rsp_word_t word;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hm_rsp_ready & write_point[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= hm_rsp_data;
    end

    assign entry[e] = word;
  end

  assign head_valid = |(held & read_point);
  assign head_word  = read_point[1] ? entry[1] : entry[0];

  // Each entry has a flag of its own, so that hm_rsp_valid meets only one
  // gate before the flags and the write pointer, which stand beside the
  // port. Ready is registered and falls whenever a response arriving now
  // would leave no free entry after the next edge.
  assign kept       = held & ~(read_point & {2{leave}});
  assign full_worst = kept | (write_point & {2{hm_rsp_ready}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_point  <= 2'b01;
      read_point   <= 2'b01;
      held         <= 2'b00;
      hm_rsp_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_point <= {write_point[0], write_point[1]};
      end
      if (leave) begin
        read_point <= {read_point[0], read_point[1]};
      end
      held         <= kept | (write_point & {2{accept}});
      hm_rsp_ready <= !(&full_worst);
    end
  end

  // ------------------------------------------------------------------ routing
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      head_select[i] = (head_word.tag[7:5] == 3'(FIRST + i));
      credit_ok[i]   = (credits[i] != 3'd0);
    end
  end

  assign send  = head_select & credit_ok & {COUNT{head_valid}};
  assign leave = |send;

  // ------------------------------------------------------------------ stage register
  // The east strip is up to 430 um of wire from a slice's pins, too far for
  // the decode and the wire in one cycle, so a response leaves through a
  // register in the spine. Its credit is spent as it leaves the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= send;
    end
  end

  amf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (leave),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    rsp_data.entry    <= head_word.tag[4:0];
    rsp_data.status   <= head_word.status;
    rsp_data.old_word <= head_word.old_word;
  end

  // ------------------------------------------------------------------ response queue credits
  for (genvar i = 0; i < COUNT; i++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[i] <= CREDITS;
      end else begin
        credits[i] <= credits[i] - 3'(send[i]) + 3'(rsp_credit[i]);
      end
    end

    no_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      rsp_credit[i] && !send[i] |-> credits[i] < CREDITS);

    no_response_without_credit : assert property (@(posedge clk) disable iff (!rst_n)
      send[i] |-> credits[i] != 3'd0);
  end

  // ------------------------------------------------------------------ checks
  no_response_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !(|(held & write_point)));

  tag_in_port : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> |head_select);

endmodule
