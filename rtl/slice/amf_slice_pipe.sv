// ----------------------------------------------------------------------------
// amf_slice_pipe.sv : S0 to S2 datapath and decisions
// ----------------------------------------------------------------------------

module amf_slice_pipe
  import amf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  // S0 choice
  input  logic                     take_response,
  input  logic                     take_replay,
  input  logic                     take_put,
  input  logic                     take_request,
  // S0 sources
  input  slice_req_t               request,
  input  logic                     bloom_hit,
  input  logic                     response_valid,
  input  slice_rsp_t               response,
  input  logic [ENTRY_W-1:0]       replay_entry,
  input  logic [ADDR_W-1:0]        put_addr,
  // pending table reads
  input  logic [SET_W-1:0]         response_set,
  input  logic [SET_W-1:0]         replay_set,
  output logic                     pending_read,
  output logic [ENTRY_W-1:0]       pending_entry,
  input  logic [ADDR_W-1:0]        pending_addr,
  input  logic [PAYLOAD_W-1:0]     pending_payload,
  // cache access
  output logic                     cache_read_tags,
  output logic                     cache_read_data,
  output logic [SET_W-1:0]         cache_read_set,
  output logic [ADDR_W-1:0]        lookup_addr,
  input  logic [NUM_WAYS-1:0]      lookup_hit,
  input  logic [WORD_W-1:0]        lookup_word,
  input  logic [1:0]               lookup_way,
  // S2 cache updates
  output logic                     write_slot,
  output logic [ADDR_W-1:0]        update_addr,
  output logic [1:0]               update_way,
  output logic                     fill,
  output logic [WORD_W-1:0]        fill_word,
  output logic                     invalidate,
  output logic                     touch,
  output logic [BLOOM_INDEX_W-1:0] insert_index_a,
  output logic [BLOOM_INDEX_W-1:0] insert_index_b,
  // S2 pending table
  input  logic                     match,
  input  logic                     update_marked,
  input  logic                     update_has_next,
  input  logic [ENTRY_W-1:0]       update_next,
  input  logic [ENTRY_W-1:0]       alloc_entry,
  output logic [ENTRY_W-1:0]       update_entry,
  output logic                     allocate,
  output logic [PAYLOAD_W-1:0]     write_payload,
  output logic                     promote,
  output logic                     retire,
  output logic                     mark,
  // S2 queues
  output logic                     replay_push,
  output logic [ENTRY_W-1:0]       replay_push_entry,
  output logic                     ack_push,
  output slice_ack_t               ack_word,
  output logic                     mreq_push,
  output slice_mreq_t              mreq_word,
  // unused reservations
  output logic                     entry_unused,
  output logic                     mreq_unused,
  output logic                     ack_unused,
  // response queue credit
  output logic                     response_credit
);

  typedef struct packed {
    logic [1:0]        opcode;
    logic [LANE_W-1:0] lane;
    logic [INIT_W-1:0] initiator;
    logic [TAG_W-1:0]  tag;
    logic              epoch;
  } info_t;

  // ------------------------------------------------ S0
  logic              request_marked;
  logic              probe;
  logic              s0_take;
  logic [ADDR_W-1:0] s0_addr;

  assign request_marked  = request.status != 2'd0;
  assign probe           = take_replay || (take_request && !request_marked && bloom_hit);
  assign s0_take         = take_response || take_replay || take_put || take_request;

  // A queued response that cannot go also holds back every replay, so the
  // entry is chosen before the arbitration settles.
  assign pending_read    = take_response || take_replay;
  assign pending_entry   = response_valid ? response.entry : replay_entry;
  assign s0_addr         = pending_read ? pending_addr : take_put ? put_addr : request.addr;

  // The macros take the set straight from the heads, not from the full read.
  assign cache_read_tags = probe || take_response || take_put;
  assign cache_read_data = probe;
  assign cache_read_set  = take_response ? response_set
                         : take_replay ? replay_set
                         : take_put ? put_addr[SET_W-1:0]
                         : request.addr[SET_W-1:0];

  // ------------------------------------------------ S1 register
  logic               s1_response_q;
  logic               s1_replay_q;
  logic               s1_put_q;
  logic               s1_request_q;
  logic               s1_marked_q;
  logic               s1_probe_q;
  logic               s1_clk;
  logic [ADDR_W-1:0]  s1_addr_q;
  logic [ENTRY_W-1:0] s1_entry_q;
  logic [WORD_W-1:0]  s1_word_q;
  logic               s1_response_ok_q;
  logic [1:0]         s1_status_q;
  info_t              s1_info_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_response_q <= 1'b0;
      s1_replay_q   <= 1'b0;
      s1_put_q      <= 1'b0;
      s1_request_q  <= 1'b0;
      s1_marked_q   <= 1'b0;
      s1_probe_q    <= 1'b0;
    end else begin
      s1_response_q <= take_response;
      s1_replay_q   <= take_replay;
      s1_put_q      <= take_put;
      s1_request_q  <= take_request && !request_marked;
      s1_marked_q   <= take_request && request_marked;
      s1_probe_q    <= probe;
    end
  end

  amf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_take),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_addr_q        <= s0_addr;
    s1_entry_q       <= pending_entry;
    s1_word_q        <= take_response ? response.old_word : request.operand;
    s1_response_ok_q <= response.status == RSP_OK;
    s1_status_q      <= request.status;
    s1_info_q        <= {request.opcode, request.lane, request.initiator, request.tag, request.epoch};
  end

  // a response in S1 has left its queue
  assign response_credit = s1_response_q;

  // ------------------------------------------------ S1
  logic                     s1_valid;
  logic                     s1_from_request;
  info_t                    s1_info;
  logic [WORD_W-1:0]        s1_operand;
  logic [WORD_W-1:0]        s1_mask;
  logic                     s1_tag_read;
  logic                     s1_hit;
  logic                     s1_local;
  logic [WORD_W-1:0]        s1_word;
  logic [BLOOM_INDEX_W-1:0] s1_index_a;
  logic [BLOOM_INDEX_W-1:0] s1_index_b;

  assign s1_valid        = s1_response_q || s1_replay_q || s1_put_q || s1_request_q || s1_marked_q;
  assign s1_from_request = s1_request_q || s1_marked_q;

  // payload of a response or replay, fields of a request
  assign s1_info    = s1_from_request ? s1_info_q : pending_payload[PAYLOAD_W-1:WORD_W];
  assign s1_operand = s1_from_request ? s1_word_q : pending_payload[WORD_W-1:0];
  assign s1_mask    = (s1_info.opcode == OP_TAS) ? (WORD_W'(1) << s1_operand[5:0]) : s1_operand;

  assign lookup_addr = s1_addr_q;
  assign s1_tag_read = s1_probe_q || s1_put_q || s1_response_q;
  assign s1_hit      = (s1_probe_q || s1_put_q) && (|lookup_hit);
  assign s1_local    = s1_probe_q && (|lookup_hit) && ((lookup_word & s1_mask) == s1_mask);
  assign s1_word     = s1_response_q ? s1_word_q : lookup_word;

  // summary indices of a fill, a stage ahead of its insert
  amf_bloom_hash u_hash (
    .addr    (s1_addr_q),
    .index_a (s1_index_a),
    .index_b (s1_index_b)
  );

  // ------------------------------------------------ S2 register
  logic                     s2_response_q;
  logic                     s2_replay_q;
  logic                     s2_put_q;
  logic                     s2_request_q;
  logic                     s2_marked_q;
  logic                     s2_clk;
  logic                     s2_local_q;
  logic                     s2_hit_q;
  logic [1:0]               s2_way_q;
  logic                     s2_response_ok_q;
  logic [ADDR_W-1:0]        s2_addr_q;
  logic [ENTRY_W-1:0]       s2_entry_q;
  logic [WORD_W-1:0]        s2_word_q;
  logic [WORD_W-1:0]        s2_mask_q;
  logic [WORD_W-1:0]        s2_operand_q;
  logic [1:0]               s2_status_q;
  info_t                    s2_info_q;
  logic [BLOOM_INDEX_W-1:0] s2_index_a_q;
  logic [BLOOM_INDEX_W-1:0] s2_index_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_response_q <= 1'b0;
      s2_replay_q   <= 1'b0;
      s2_put_q      <= 1'b0;
      s2_request_q  <= 1'b0;
      s2_marked_q   <= 1'b0;
    end else begin
      s2_response_q <= s1_response_q;
      s2_replay_q   <= s1_replay_q;
      s2_put_q      <= s1_put_q;
      s2_request_q  <= s1_request_q;
      s2_marked_q   <= s1_marked_q;
    end
  end

  amf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_local_q       <= s1_local;
    s2_hit_q         <= s1_hit;
    s2_way_q         <= lookup_way;
    s2_response_ok_q <= s1_response_ok_q;
    s2_addr_q        <= s1_addr_q;
    s2_entry_q       <= s1_entry_q;
    s2_word_q        <= s1_word;
    s2_mask_q        <= s1_mask;
    s2_operand_q     <= s1_operand;
    s2_status_q      <= s1_status_q;
    s2_info_q        <= s1_info;
    s2_index_a_q     <= s1_index_a;
    s2_index_b_q     <= s1_index_b;
  end

  // ------------------------------------------------ S2 cache and summary
  // Only a response in S2 can write the macros, and S0 reads nothing then.
  assign write_slot  = s2_response_q;
  assign update_addr = s2_addr_q;
  assign update_way  = s2_way_q;
  assign fill        = s2_response_q && s2_response_ok_q && !update_marked;
  assign fill_word   = s2_word_q | s2_mask_q;
  assign invalidate  = s2_put_q && s2_hit_q;
  assign touch       = (s2_request_q || s2_replay_q) && s2_hit_q;

  assign insert_index_a = s2_index_a_q;
  assign insert_index_b = s2_index_b_q;

  // ------------------------------------------------ S2 pending table
  assign update_entry  = s2_entry_q;
  assign allocate      = s2_request_q && !s2_local_q;
  assign write_payload = {s2_info_q, s2_operand_q};
  assign promote       = s2_replay_q && !s2_local_q;
  assign retire        = s2_response_q || (s2_replay_q && s2_local_q);
  assign mark          = s2_put_q;

  assign replay_push       = retire && update_has_next;
  assign replay_push_entry = update_next;

  // ------------------------------------------------ S2 acknowledge
  logic              zero_old;
  logic [WORD_W-1:0] old_value;
  logic [1:0]        ack_status;

  assign ack_push   = s2_response_q || s2_marked_q || ((s2_request_q || s2_replay_q) && s2_local_q);
  assign zero_old   = s2_marked_q || (s2_response_q && !s2_response_ok_q);
  assign old_value  = zero_old ? '0
                    : (s2_info_q.opcode == OP_TAS) ? WORD_W'(|(s2_word_q & s2_mask_q))
                    : s2_word_q;
  assign ack_status = s2_marked_q ? s2_status_q
                    : !s2_response_q ? ST_LOCAL
                    : s2_response_ok_q ? ST_FORWARDED
                    : ST_ERROR;

  assign ack_word.epoch         = s2_info_q.epoch;
  assign ack_word.ack.status    = ack_status;
  assign ack_word.ack.lane      = s2_info_q.lane;
  assign ack_word.ack.initiator = s2_info_q.initiator;
  assign ack_word.ack.tag       = s2_info_q.tag;
  assign ack_word.ack.reserved  = '0;
  assign ack_word.ack.old_value = old_value;

  // ------------------------------------------------ S2 memory request
  assign mreq_push        = (allocate && !match) || promote;
  assign mreq_word.opcode = s2_info_q.opcode;
  assign mreq_word.entry  = s2_replay_q ? s2_entry_q : alloc_entry;
  assign mreq_word.addr   = s2_addr_q;
  assign mreq_word.mask   = s2_mask_q;

  // ------------------------------------------------ reservations left unused
  assign entry_unused = s2_request_q && s2_local_q;
  assign mreq_unused  = (s2_request_q || s2_replay_q) && !mreq_push;
  assign ack_unused   = (s2_request_q || s2_replay_q) && !s2_local_q;

  // ------------------------------------------------ checks
  replay_behind_response : assert property (@(posedge clk) disable iff (reset)
    !(take_replay && response_valid));

  one_way_hit : assert property (@(posedge clk) disable iff (reset)
    !(s1_tag_read && (lookup_hit & (lookup_hit - 1'b1)) != '0));

endmodule
