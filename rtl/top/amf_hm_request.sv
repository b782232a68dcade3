// ----------------------------------------------------------------------------
// amf_hm_request.sv : memory-request buffers, arbiter and east output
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
  output logic [COUNT-1:0]   mreq_credit,
  output logic               hm_req_valid,
  output hm_req_word_t       hm_req_data,
  input  logic               hm_req_ready
);

  logic [COUNT-1:0] head_valid;
  slice_mreq_t      head_word [COUNT];
  logic [COUNT-1:0] grant;
  logic [COUNT-1:0] take;
  slice_mreq_t      grant_mreq;
  logic [2:0]       grant_slice;
  hm_req_word_t     grant_word;

  logic             room;
  logic             push;
  logic             pop;
  logic [1:0]       queue_count;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  hm_req_word_t     queue_entry [2];
  hm_req_word_t     queue_head;
  logic             advance;
  logic             output_clk;

  // ------------------------------------------------------------------ buffers
  // Each slice sends only with a credit, so its buffer never holds more
  // than MREQ_CREDITS words.
  for (genvar i = 0; i < COUNT; i++) begin : g_buffer
    logic [MREQ_CREDITS-1:0] write_point;
    logic [MREQ_CREDITS-1:0] read_point;
    logic [1:0]              count;
    slice_mreq_t             entry [MREQ_CREDITS];

    for (genvar e = 0; e < MREQ_CREDITS; e++) begin : g_entry
      logic        entry_clk;
      slice_mreq_t word;

      amf_clock_gate u_gate (
        .clk         (clk),
        .enable      (mreq_valid[i] & write_point[e]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= mreq_data[i];
      end

      assign entry[e] = word;
    end

    always_comb begin
      head_word[i] = '0;
      for (int e = 0; e < MREQ_CREDITS; e++) begin
        head_word[i] = head_word[i] | (entry[e] & {SLICE_MREQ_W{read_point[e]}});
      end
    end

    assign head_valid[i] = (count != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_point    <= MREQ_CREDITS'(1);
        read_point     <= MREQ_CREDITS'(1);
        count          <= 2'd0;
        mreq_credit[i] <= 1'b0;
      end else begin
        if (mreq_valid[i]) begin
          write_point <= {write_point[MREQ_CREDITS-2:0], write_point[MREQ_CREDITS-1]};
        end
        if (take[i]) begin
          read_point <= {read_point[MREQ_CREDITS-2:0], read_point[MREQ_CREDITS-1]};
        end
        count          <= count + 2'(mreq_valid[i]) - 2'(take[i]);
        mreq_credit[i] <= take[i];
      end
    end

    no_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      mreq_valid[i] && !take[i] |-> count < 2'(MREQ_CREDITS));

    no_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      3'(mreq_valid[i]) + 3'(count) + 3'(mreq_credit[i]) <= 3'(MREQ_CREDITS));

    no_buffer_underflow : assert property (@(posedge clk) disable iff (!rst_n)
      take[i] |-> head_valid[i]);
  end

  // ------------------------------------------------------------------ slice pick
  // A head is taken while the pick queue had room at the start of the
  // cycle, so the late hm_req_ready and the east strip never reach the
  // buffers or their credits.
  assign room = (queue_count <= 2'd1);
  assign push = room & (|head_valid);
  assign take = grant & {COUNT{room}};

  amf_round_robin #(
    .N (COUNT)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (room),
    .grant   (grant)
  );

  always_comb begin
    grant_mreq  = '0;
    grant_slice = 3'd0;
    for (int i = 0; i < COUNT; i++) begin
      grant_mreq  = grant_mreq | (head_word[i] & {SLICE_MREQ_W{grant[i]}});
      grant_slice = grant_slice | (3'(FIRST + i) & {3{grant[i]}});
    end
  end

  always_comb begin
    grant_word        = '0;
    grant_word.opcode = grant_mreq.opcode;
    grant_word.tag    = {grant_slice, grant_mreq.entry};
    grant_word.addr   = grant_mreq.addr;
    grant_word.mask   = grant_mreq.mask;
  end

  // ------------------------------------------------------------------ pick queue
  // Two entries in the spine between the arbiter and the east output
  // register. With room read from the count alone, one pick a cycle still
  // passes while the output advances in every cycle.
  for (genvar e = 0; e < 2; e++) begin : g_pick
    logic         pick_clk;
    hm_req_word_t word;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & queue_write[e]),
      .test_enable (test_mode),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      word <= grant_word;
    end

    assign queue_entry[e] = word;
  end

  assign queue_head = queue_read[1] ? queue_entry[1] : queue_entry[0];
  assign pop        = advance & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'b01;
      queue_read  <= 2'b01;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= {queue_write[0], queue_write[1]};
      end
      if (pop) begin
        queue_read <= {queue_read[0], queue_read[1]};
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // ------------------------------------------------------------------ east output register
  // The output advances when it is empty or taken, so valid and data stay
  // stable until the transfer. Valid sits behind the same clock gate as the
  // data, opened in reset too, so the late hm_req_ready reaches only the
  // gate beside the register.
  assign advance = !hm_req_valid | hm_req_ready;

  amf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hm_req_data <= queue_head;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      hm_req_valid <= 1'b0;
    end else begin
      hm_req_valid <= (queue_count != 2'd0);
    end
  end

  // ------------------------------------------------------------------ checks
  no_queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> queue_count < 2'd2 || pop);

endmodule
