// ----------------------------------------------------------------------------
// amf_hm_model.sv : host memory behind both memory ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module amf_hm_model
  import amf_pkg::*;
  import amf_ref_model::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        req_valid,
  input  logic [1:0][127:0] req_data,
  output logic [1:0]        req_ready,
  output logic [1:0]        rsp_valid,
  output logic [1:0][79:0]  rsp_data,
  input  logic [1:0]        rsp_ready
);

  // ---------------------------------------------------------------- settings
  int latency_min     = 4;
  int latency_max     = 12;
  int ready_per_mille = 1000;
  int gap_per_mille   = 0;
  int error_per_mille = 0;
  bit hold_ready_low  = 0;
  bit garble          = 0;
  int error_next[bit [ADDR_W-1:0]];
  int latency_of[bit [ADDR_W-1:0]];

  // ---------------------------------------------------------------- contents and counts
  logic [WORD_W-1:0] words[bit [ADDR_W-1:0]];
  int unsigned       requests_to[bit [ADDR_W-1:0]];
  int unsigned       requests_total  = 0;
  int unsigned       responses_total = 0;
  int unsigned       errors_total    = 0;

  function automatic logic [WORD_W-1:0] peek(bit [ADDR_W-1:0] addr);
    if (words.exists(addr))
      return words[addr];
    return default_word(addr);
  endfunction

  function automatic void poke(bit [ADDR_W-1:0] addr, logic [WORD_W-1:0] value);
    words[addr] = value;
  endfunction

  function automatic int unsigned count_of(bit [ADDR_W-1:0] addr);
    if (requests_to.exists(addr))
      return requests_to[addr];
    return 0;
  endfunction

  function automatic void force_errors(bit [ADDR_W-1:0] addr, int count);
    error_next[addr] = count;
  endfunction

  function automatic void set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endfunction

  function automatic void fix_latency(bit [ADDR_W-1:0] addr, int cycles);
    latency_of[addr] = cycles;
  endfunction

  // ---------------------------------------------------------------- pending responses
  typedef struct {
    bit [7:0]        tag;
    bit [1:0]        status;
    bit [WORD_W-1:0] old_word;
    bit [ADDR_W-1:0] addr;
    longint          due;
  } reply_t;

  reply_t            replies[2][$];
  reply_t            presented[2];
  bit   [1:0]        presenting    = '0;
  longint            cycle         = 0;
  logic [1:0]        waiting_valid = '0;
  logic [1:0][127:0] waiting_data  = '0;

  // The mask is applied when the request is taken, so the old word of every
  // request to one word follows the order of the requests.
  function automatic void take(int port, hm_req_word_t word);
    reply_t reply;
    bit     error;
    requests_total++;
    if (requests_to.exists(word.addr))
      requests_to[word.addr]++;
    else
      requests_to[word.addr] = 1;

    error = 0;
    if (error_next.exists(word.addr) && error_next[word.addr] > 0) begin
      error_next[word.addr]--;
      error = 1;
    end else if (error_per_mille > 0 && chance(error_per_mille)) begin
      error = 1;
    end

    reply.tag  = word.tag;
    reply.addr = word.addr;
    if (error) begin
      errors_total++;
      reply.status   = 2'(1 + errors_total % 3);
      reply.old_word = random64();
    end else begin
      reply.status   = RSP_OK;
      reply.old_word = peek(word.addr);
      poke(word.addr, reply.old_word | word.mask);
    end

    if (latency_of.exists(word.addr))
      reply.due = cycle + latency_of[word.addr];
    else
      reply.due = cycle + random_range(latency_min, latency_max);
    for (int index = 0; index < replies[port].size(); index++)
      if (replies[port][index].addr == word.addr && replies[port][index].due > reply.due)
        reply.due = replies[port][index].due;
    replies[port].push_back(reply);
  endfunction

  // Earliest due reply. Replies to one word are queued with rising due
  // cycles, so the first of equal ones keeps their order.
  function automatic void choose(int port);
    int     best;
    longint best_due;
    best     = -1;
    best_due = 0;
    for (int index = 0; index < replies[port].size(); index++)
      if (replies[port][index].due <= cycle && (best < 0 || replies[port][index].due < best_due)) begin
        best     = index;
        best_due = replies[port][index].due;
      end
    if (best >= 0) begin
      presented[port]  = replies[port][best];
      presenting[port] = 1'b1;
      replies[port].delete(best);
    end
  endfunction

  function automatic logic [79:0] reply_word(int port);
    hm_rsp_word_t word;
    word.tag      = presented[port].tag;
    word.status   = presented[port].status;
    word.reserved = garble ? 6'(random64()) : 6'd0;
    word.old_word = presented[port].old_word;
    return word;
  endfunction

  // ---------------------------------------------------------------- ports
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replies[0].delete();
      replies[1].delete();
      presenting    = '0;
      waiting_valid = '0;
      req_ready    <= '0;
      rsp_valid    <= '0;
      rsp_data     <= '0;
    end else begin
      cycle++;
      for (int port = 0; port < 2; port++) begin
        // held request keeps its data
        if (waiting_valid[port] && (req_valid[port] !== 1'b1 || req_data[port] !== waiting_data[port]))
          fail($sformatf("memory request on port %0d changed before it was taken: %h, then %h",
                         port, waiting_data[port], req_data[port]));

        if (rsp_valid[port] && rsp_ready[port] === 1'b1) begin
          presenting[port] = 1'b0;
          responses_total++;
        end

        if (req_valid[port] === 1'b1 && req_ready[port])
          take(port, req_data[port]);

        waiting_valid[port] = (req_valid[port] === 1'b1) && !req_ready[port];
        waiting_data[port]  = req_data[port];

        if (!presenting[port] && !(gap_per_mille > 0 && chance(gap_per_mille)))
          choose(port);

        rsp_valid[port] <= presenting[port];
        if (presenting[port])
          rsp_data[port] <= reply_word(port);
        else
          rsp_data[port] <= garble ? {random64(), 16'(random64())} : '0;
        req_ready[port] <= !hold_ready_low && (ready_per_mille >= 1000 || chance(ready_per_mille));
      end
    end
  end

endmodule
