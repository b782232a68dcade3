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
  input  logic [1:0] mark_status,
  input  logic       mark_epoch,
  input  logic       take,
  output logic       head_valid,
  output logic       head_valid_next,
  output logic       head_fresh,
  output slice_req_t head_word,
  output logic       room
);

  // The head register holds one request and the ring the other four.
  localparam int DEPTH      = 5;
  localparam int RING_DEPTH = DEPTH - 1;
  localparam int BODY_W     = SLICE_REQ_W - 5;
  localparam int MARK_W     = 3;

  typedef logic [1:0] point_t;

  logic [BODY_W-1:0] write_body;
  logic [MARK_W-1:0] mark;

  logic [BODY_W-1:0] ring_body [RING_DEPTH];
  logic [MARK_W-1:0] ring_mark [RING_DEPTH];
  point_t            write_point;
  point_t            read_point;
  logic [2:0]        ring_count;
  logic [2:0]        count_if_write;
  logic [2:0]        count_if_idle;
  logic              ring_empty;

  logic              head_free;
  logic              head_from_ring;
  logic              head_from_write;
  logic              head_load;
  logic              head_valid_q;
  logic [BODY_W-1:0] head_body;
  logic [MARK_W-1:0] head_mark;
  logic [BODY_W-1:0] head_body_next;
  logic [MARK_W-1:0] head_mark_next;
  logic              head_clk;
  logic              mark_clk;

  logic              fresh;
  point_t            fresh_point;
  logic              fresh_in_head;
  logic              front_is_fresh;

  logic [2:0]        used_after_take;
  logic              room_if_write;
  logic              room_if_idle;

  // ------------------------------------------------------------------ words
  // The body is written in the steer cycle. Status and epoch, the mark,
  // come from the mark inputs a cycle later, and the lane is the port of
  // the queue, so neither is in the write word.
  assign write_body = write_word[BODY_W-1:0];
  assign mark       = {mark_status, mark_epoch};

  // ------------------------------------------------------------------ head
  // A head that is taken, or empty, reloads from the ring front, or straight
  // from the write when the ring is empty.
  assign ring_empty      = (ring_count == 3'd0);
  assign head_free       = !head_valid_q | take;
  assign head_from_ring  = head_free & !ring_empty;
  assign head_from_write = head_free & ring_empty & write;
  assign head_load       = head_from_ring | head_from_write;

  assign head_body_next = ring_empty ? write_body : ring_body[read_point];

  amf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_body <= head_body_next;
  end

  assign head_valid_next = !head_free | !ring_empty | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  // ------------------------------------------------------------------ ring
  // Every write goes through the ring, also one that loads the head at
  // once, so a ring entry's enable never waits for the arbiter.
  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [BODY_W-1:0] body;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_point == point_t'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body <= write_body;
    end

    assign ring_body[e] = body;
  end

  // The write arrives late from the steer stage, so the next count is
  // chosen by it from two counts made ready without it.
  assign count_if_write = ring_count + 3'd1 - 3'(head_free);
  assign count_if_idle  = ring_count - 3'(head_from_ring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_point <= '0;
      read_point  <= '0;
      ring_count  <= 3'd0;
    end else begin
      if (write) begin
        write_point <= write_point + 1'b1;
      end
      if (head_load) begin
        read_point <= read_point + 1'b1;
      end
      ring_count <= write ? count_if_write : count_if_idle;
    end
  end

  // ------------------------------------------------------------------ marks
  // The request written last cycle is fresh: its mark is on the mark
  // inputs now and is written into its ring entry, and into the head if it
  // is there or moves there at this edge. Until then the slice arbiter
  // reads the mark of a fresh head from the mark inputs itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh         <= 1'b0;
      fresh_in_head <= 1'b0;
    end else begin
      fresh         <= write;
      fresh_in_head <= head_from_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fresh_point <= write_point;
    end
  end

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_mark
    logic              mark_entry_clk;
    logic [MARK_W-1:0] entry_mark;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fresh && fresh_point == point_t'(e)),
      .test_enable (test_mode),
      .gated_clk   (mark_entry_clk)
    );

    always_ff @(posedge mark_entry_clk) begin
      entry_mark <= mark;
    end

    assign ring_mark[e] = entry_mark;
  end

  assign front_is_fresh = fresh & (read_point == fresh_point);
  assign head_mark_next = (head_from_ring && !front_is_fresh) ? ring_mark[read_point] : mark;

  amf_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (head_load | fresh_in_head),
    .test_enable (test_mode),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    head_mark <= head_mark_next;
  end

  // ------------------------------------------------------------------ room
  // Room tells the same as a compare of the next count, from two registers
  // made ready without the late write and chosen by the registered write.
  assign used_after_take = 3'(head_valid_q) + ring_count - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_if_write <= 1'b1;
      room_if_idle  <= 1'b1;
    end else begin
      room_if_write <= (used_after_take <= 3'd1);
      room_if_idle  <= (used_after_take <= 3'd2);
    end
  end

  // ------------------------------------------------------------------ outputs
  assign head_valid = head_valid_q;
  assign head_fresh = fresh_in_head;
  assign room       = fresh ? room_if_write : room_if_idle;

  always_comb begin
    head_word        = '0;
    head_word.status = head_mark[2:1];
    head_word.lane   = LANE;
    head_word.epoch  = head_mark[0];
    head_word[BODY_W-1:0] = head_body;
  end

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    write && !take |-> 3'(head_valid_q) + ring_count < 3'(DEPTH));

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> head_valid_q);

  ring_behind_head : assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid_q |-> ring_empty);

endmodule
