// ----------------------------------------------------------------------------
// amf_slice_pending.sv : pending table of forwarded and waiting requests
// ----------------------------------------------------------------------------

module amf_slice_pending
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  // S0 set indices of the queue heads
  input  logic [ENTRY_W-1:0]   response_entry,
  output logic [SET_W-1:0]     response_set,
  input  logic [ENTRY_W-1:0]   replay_entry,
  output logic [SET_W-1:0]     replay_set,
  // S0 read
  input  logic                 read_enable,
  input  logic [ENTRY_W-1:0]   read_entry,
  output logic [ADDR_W-1:0]    read_addr,
  output logic [PAYLOAD_W-1:0] read_payload,
  // S2 match
  input  logic [ADDR_W-1:0]    match_addr,
  output logic                 match,
  // S2 entry state
  input  logic [ENTRY_W-1:0]   update_entry,
  output logic                 update_marked,
  output logic                 update_has_next,
  output logic [ENTRY_W-1:0]   update_next,
  // S2 commands
  input  logic                 allocate,
  input  logic [PAYLOAD_W-1:0] write_payload,
  output logic [ENTRY_W-1:0]   alloc_entry,
  input  logic                 promote,
  input  logic                 retire,
  input  logic                 mark,
  // put completion
  input  logic                 ack_push,
  input  logic                 ack_credit,
  output logic                 put_done
);

  localparam int HIGH_W = PAYLOAD_W - 46;
  localparam int HELD_W = $clog2(SLICE_ACK_DEPTH + ACK_CREDITS + 1);

  logic [NUM_ENTRIES-1:0]              busy;
  logic [NUM_ENTRIES-1:0]              forwarded;
  logic [NUM_ENTRIES-1:0]              tail;
  logic [NUM_ENTRIES-1:0]              has_next;
  logic [NUM_ENTRIES-1:0]              marked;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0] next;
  logic [NUM_ENTRIES-1:0][ADDR_W-1:0]  entry_addr;
  logic [NUM_ENTRIES-1:0]              addr_equal;
  logic [NUM_ENTRIES-1:0]              tail_match;
  logic [NUM_ENTRIES-1:0]              mark_match;

  logic                                alloc_valid_q;
  logic [NUM_ENTRIES-1:0]              alloc_onehot_q;
  logic [ENTRY_W-1:0]                  alloc_index_q;
  logic [NUM_ENTRIES-1:0]              candidates;
  logic [ENTRY_W-1:0]                  pick_index;

  logic                                put_waiting_q;
  logic                                put_done_q;
  logic                                marked_any;
  logic                                drained;
  logic [HELD_W-1:0]                   acks_held_q;
  logic [HELD_W-1:0]                   put_acks_q;

  logic [45:0]                         low_read;
  logic [45:0]                         high_read;

  // ------------------------------------------------ address match
  for (genvar i = 0; i < NUM_ENTRIES; i++) begin : gen_match
    assign addr_equal[i] = entry_addr[i] == match_addr;
  end

  assign tail_match = busy & tail & addr_equal;
  assign mark_match = busy & forwarded & addr_equal;
  assign match      = |tail_match;

  // ------------------------------------------------ entries
  for (genvar i = 0; i < NUM_ENTRIES; i++) begin : gen_entry
    logic               alloc_here;
    logic               link_here;
    logic               retire_here;
    logic               promote_here;
    logic               mark_here;
    logic               address_clk;
    logic               control_clk;
    logic [ADDR_W-1:0]  address_q;
    logic               busy_q;
    logic               forwarded_q;
    logic               tail_q;
    logic               has_next_q;
    logic               marked_q;
    logic [ENTRY_W-1:0] next_q;

    assign alloc_here   = allocate && alloc_onehot_q[i];
    assign link_here    = allocate && tail_match[i];
    assign retire_here  = retire && update_entry == ENTRY_W'(i);
    assign promote_here = promote && update_entry == ENTRY_W'(i);
    assign mark_here    = mark && mark_match[i];

    amf_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= match_addr;
    end

    amf_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (reset || alloc_here || link_here || retire_here || promote_here || mark_here),
      .test_enable (test_enable),
      .gated_clk   (control_clk)
    );

    // A new entry waits when its word has a tail, else it is forwarded.
    always_ff @(posedge control_clk) begin
      if (reset || retire_here) begin
        busy_q      <= 1'b0;
        forwarded_q <= 1'b0;
        tail_q      <= 1'b0;
        has_next_q  <= 1'b0;
        marked_q    <= 1'b0;
        next_q      <= '0;
      end else if (alloc_here) begin
        busy_q      <= 1'b1;
        forwarded_q <= !match;
        tail_q      <= 1'b1;
        has_next_q  <= 1'b0;
        marked_q    <= 1'b0;
      end else if (link_here) begin
        tail_q      <= 1'b0;
        has_next_q  <= 1'b1;
        next_q      <= alloc_index_q;
      end else if (promote_here) begin
        forwarded_q <= 1'b1;
      end else if (mark_here) begin
        marked_q    <= 1'b1;
      end
    end

    assign entry_addr[i] = address_q;
    assign busy[i]       = busy_q;
    assign forwarded[i]  = forwarded_q;
    assign tail[i]       = tail_q;
    assign has_next[i]   = has_next_q;
    assign marked[i]     = marked_q;
    assign next[i]       = next_q;
  end

  assign response_set    = entry_addr[response_entry][SET_W-1:0];
  assign replay_set      = entry_addr[replay_entry][SET_W-1:0];
  assign read_addr       = entry_addr[read_entry];
  assign update_marked   = marked[update_entry];
  assign update_has_next = has_next[update_entry];
  assign update_next     = next[update_entry];

  // ------------------------------------------------ allocation
  // The next free entry is picked a cycle ahead, leaving out the one that may
  // be taken in this cycle, so an allocation never waits for the encoder.
  assign candidates = ~busy & ~(alloc_valid_q ? alloc_onehot_q : '0);

  always_comb begin
    pick_index = '0;
    for (int i = NUM_ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        pick_index = ENTRY_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= 1'b0;
    end else if (!alloc_valid_q || allocate) begin
      alloc_valid_q <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (!alloc_valid_q || allocate) begin
      alloc_onehot_q <= NUM_ENTRIES'(1) << pick_index;
      alloc_index_q  <= pick_index;
    end
  end

  assign alloc_entry = alloc_index_q;

  // ------------------------------------------------ payload
  // The top three bits of the second file are spare.
  amf_regfile_32x46 u_payload_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_entry),
    .read_data     (low_read),
    .write_enable  (allocate),
    .write_address (alloc_index_q),
    .write_data    (write_payload[45:0])
  );

  amf_regfile_32x46 u_payload_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_entry),
    .read_data     (high_read),
    .write_enable  (allocate),
    .write_address (alloc_index_q),
    .write_data    ({{(46 - HIGH_W){1'b0}}, write_payload[PAYLOAD_W-1:46]})
  );

  assign read_payload = {high_read[HIGH_W-1:0], low_read};

  // ------------------------------------------------ put completion
  assign marked_any = |marked;
  assign drained    = put_waiting_q && !marked_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      put_waiting_q <= 1'b0;
    end else if (mark) begin
      put_waiting_q <= 1'b1;
    end else if (!marked_any) begin
      put_waiting_q <= 1'b0;
    end
  end

  // acknowledges pushed and not yet credited
  always_ff @(posedge clk) begin
    if (reset) begin
      acks_held_q <= '0;
    end else if (ack_push != ack_credit) begin
      acks_held_q <= ack_push ? acks_held_q + 1'b1 : acks_held_q - 1'b1;
    end
  end

  // The drain shows a cycle after the S2 that freed the last marked entry, or
  // after the put's own S2, so the held count includes the acknowledge pushed
  // there and none pushed since. A credit in the cycle of the drain is taken
  // off at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      put_acks_q <= '0;
      put_done_q <= 1'b0;
    end else begin
      put_done_q <= drained ? acks_held_q == HELD_W'(ack_credit) : ack_credit && put_acks_q == HELD_W'(1);
      if (drained) begin
        put_acks_q <= acks_held_q - HELD_W'(ack_credit);
      end else if (ack_credit && put_acks_q != '0) begin
        put_acks_q <= put_acks_q - 1'b1;
      end
    end
  end

  assign put_done = put_done_q;

  // ------------------------------------------------ checks
  pending_overflow : assert property (@(posedge clk) disable iff (reset)
    !(allocate && !alloc_valid_q));

  pending_underflow : assert property (@(posedge clk) disable iff (reset)
    !((retire || promote) && !busy[update_entry]));

  pending_one_tail : assert property (@(posedge clk) disable iff (reset)
    (tail_match & (tail_match - 1'b1)) == '0);

  pending_second_put : assert property (@(posedge clk) disable iff (reset)
    !(mark && put_waiting_q));

  ack_held_underflow : assert property (@(posedge clk) disable iff (reset)
    !(ack_credit && acks_held_q == '0));

  put_ack_underflow : assert property (@(posedge clk) disable iff (reset)
    put_acks_q <= acks_held_q);

endmodule
