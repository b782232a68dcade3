// ----------------------------------------------------------------------------
// amf_ref_model.sv : transaction-level reference model and checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package amf_ref_model;

  import amf_pkg::*;

  localparam int MAX_SLICES  = 8;
  localparam int NUM_REGIONS = 16;
  localparam int ANY_STATUS  = -1;

  // ---------------------------------------------------------------- reporting
  int unsigned failures      = 0;
  int unsigned failure_limit = 25;
  longint      now_cycle     = 0;
  int          num_slices    = 8;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", now_cycle, $realtime, message);
  endfunction

  // ---------------------------------------------------------------- random numbers
  // The bench draws from its own generator so that a seed gives the same
  // stimulus in every simulator.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = mix64({32'h414D_4601, seed});
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return mix64(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = random64();
    return int'(value[31:0] % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // ---------------------------------------------------------------- word functions
  function automatic int slice_of(bit [ADDR_W-1:0] addr);
    bit [7:0] folded;
    folded = addr[7:0] ^ addr[15:8] ^ addr[23:16] ^ addr[31:24] ^ addr[39:32];
    return int'(folded) % num_slices;
  endfunction

  function automatic int port_of(bit [ADDR_W-1:0] addr);
    return (slice_of(addr) < (num_slices + 1) / 2) ? 0 : 1;
  endfunction

  function automatic bit [WORD_W-1:0] default_word(bit [ADDR_W-1:0] addr);
    return mix64({24'h5A5A5A, addr}) & mix64({24'hC3C3C3, addr});
  endfunction

  function automatic bit [WORD_W-1:0] mask_of(bit [1:0] opcode, bit [WORD_W-1:0] operand);
    if (opcode == OP_TAS)
      return 64'd1 << operand[5:0];
    return operand;
  endfunction

  function automatic bit [WORD_W-1:0] answer_of(bit [1:0] opcode, bit [WORD_W-1:0] operand,
                                                bit [WORD_W-1:0] word);
    if (opcode == OP_TAS)
      return {63'd0, word[operand[5:0]]};
    return word;
  endfunction

  // one to three set bits
  function automatic bit [WORD_W-1:0] set_bits_of(bit [WORD_W-1:0] word);
    bit [WORD_W-1:0] mask;
    int              count;
    int              tries;
    mask  = 0;
    count = random_range(1, 3);
    if (word == 0)
      return 0;
    for (tries = 0; tries < 64 && count > 0; tries++) begin
      int index;
      index = int'(random_below(64));
      if (word[index] && !mask[index]) begin
        mask[index] = 1'b1;
        count--;
      end
    end
    if (mask == 0)
      mask = word & -word;
    return mask;
  endfunction

  function automatic int set_bit_of(bit [WORD_W-1:0] word);
    bit [WORD_W-1:0] mask;
    mask = set_bits_of(word);
    for (int index = 0; index < WORD_W; index++)
      if (mask[index])
        return index;
    return -1;
  endfunction

  function automatic int clear_bit_of(bit [WORD_W-1:0] word);
    return set_bit_of(~word);
  endfunction

  // ---------------------------------------------------------------- records
  class request_record;
    int              lane;
    ing_word_t       word;
    bit [WORD_W-1:0] mask;
    longint          accept_cycle;
    longint          ack_cycle;
    bit              acked;
    bit [1:0]        status;
    bit [WORD_W-1:0] old_value;
    bit              may_register;
    bit              may_unregister;
    bit              in_history;
    int              expect_status;
    bit              expect_old_valid;
    bit [WORD_W-1:0] expect_old;
    bit              measure;
  endclass

  class put_event;
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] value;
    longint          write_cycle;
    longint          accept_cycle;
    longint          done_cycle;
    bit              accepted;
    bit              done;
  endclass

  class memory_transaction;
    int              port;
    bit [7:0]        tag;
    bit [1:0]        opcode;
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] mask;
    longint          request_cycle;
    bit              responded;
    bit [1:0]        status;
    bit [WORD_W-1:0] old_word;
  endclass

  class word_history;
    bit [ADDR_W-1:0]   addr;
    bit [WORD_W-1:0]   initial_value;
    bit [WORD_W-1:0]   memory_values[$];
    request_record     requests[$];
    put_event          puts[$];
    memory_transaction transactions[$];
    int                outstanding;
  endclass

  class pf_record;
    pf_word_t  word;
    longint    accept_cycle;
    longint    done_cycle;
    bit        done;
    put_event  put;
    pf_record  previous_fence;
    int        done_within;
  endclass

  // ---------------------------------------------------------------- model
  class reference_model;

    request_record     outstanding[bit [21:0]];
    word_history       words[bit [ADDR_W-1:0]];
    memory_transaction memory_open[bit [7:0]];
    pf_record          pf_open[bit [19:0]];
    pf_record          pf_blocked[$];
    pf_record          last_fence[NUM_INITS];
    int                port_of_word[bit [ADDR_W-1:0]];

    // region registers by field
    bit [31:0] region_regs[NUM_REGIONS][4];
    bit [31:0] region_regs_before[NUM_REGIONS][4];
    bit        region_window_open;
    longint    region_window_end;

    // counters since core reset
    bit [31:0] count_local;
    bit [31:0] count_forwarded;
    bit [31:0] count_error;

    // run statistics
    longint    total_accepted;
    longint    total_acked;
    longint    total_by_status[4];
    longint    total_memory_requests;
    longint    total_memory_errors;
    longint    total_pf_done;
    int        open_memory_by_slice[MAX_SLICES];
    int        most_memory_by_slice[MAX_SLICES];
    longint    last_latency;

    function new();
      clear_all();
      total_accepted        = 0;
      total_acked           = 0;
      total_memory_requests = 0;
      total_memory_errors   = 0;
      total_pf_done         = 0;
      last_latency          = -1;
      foreach (total_by_status[status])
        total_by_status[status] = 0;
      foreach (most_memory_by_slice[slice])
        most_memory_by_slice[slice] = 0;
    endfunction

    function void clear_all();
      outstanding.delete();
      words.delete();
      memory_open.delete();
      pf_open.delete();
      pf_blocked.delete();
      port_of_word.delete();
      foreach (last_fence[initiator])
        last_fence[initiator] = null;
      foreach (region_regs[region, field]) begin
        region_regs[region][field]        = 0;
        region_regs_before[region][field] = 0;
      end
      region_window_open = 0;
      region_window_end  = -1;
      count_local        = 0;
      count_forwarded    = 0;
      count_error        = 0;
      foreach (open_memory_by_slice[slice])
        open_memory_by_slice[slice] = 0;
    endfunction

    // ------------------------------------------------------------ core reset
    // Everything in flight is lost. Word histories are dropped, so the next
    // request to a word starts again from the value in host memory.
    function void core_reset();
      clear_all();
    endfunction

    function bit quiet();
      return outstanding.size() == 0 && pf_open.size() == 0;
    endfunction

    // ------------------------------------------------------------ regions
    function bit registered_in(bit [ADDR_W-1:0] addr, bit earlier);
      for (int region = 0; region < NUM_REGIONS; region++) begin
        bit [31:0]       base_low, base_high, limit_low, limit_high;
        bit [ADDR_W-1:0] base, limit;
        base_low   = earlier ? region_regs_before[region][0] : region_regs[region][0];
        base_high  = earlier ? region_regs_before[region][1] : region_regs[region][1];
        limit_low  = earlier ? region_regs_before[region][2] : region_regs[region][2];
        limit_high = earlier ? region_regs_before[region][3] : region_regs[region][3];
        base       = {base_high[7:0], base_low};
        limit      = {limit_high[7:0], limit_low};
        if (limit_high[31] && base <= addr && addr <= limit)
          return 1;
      end
      return 0;
    endfunction

    function bit [31:0] region_field_mask(int field);
      case (field)
        1:       return 32'h0000_00FF;
        3:       return 32'h8000_00FF;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    function void region_write_begin(int region, int field, bit [31:0] value);
      region_regs_before        = region_regs;
      region_regs[region][field] = value & region_field_mask(field);
      region_window_open        = 1;
    endfunction

    function void region_write_end();
      region_window_open = 0;
      region_window_end  = now_cycle;
    endfunction

    // ------------------------------------------------------------ histories
    function word_history history_of(bit [ADDR_W-1:0] addr, bit [WORD_W-1:0] memory_value);
      word_history history;
      if (words.exists(addr))
        return words[addr];
      history               = new();
      history.addr          = addr;
      history.initial_value = memory_value;
      history.outstanding   = 0;
      history.memory_values.push_back(memory_value);
      words[addr]           = history;
      return history;
    endfunction

    function bit puts_pending(word_history history);
      foreach (history.puts[index])
        if (!history.puts[index].done)
          return 1;
      return 0;
    endfunction

    // A word with nothing in flight is dropped: host memory then holds its
    // value. With no put in its history, acknowledged requests that every
    // later request must follow are folded into the initial value.
    function void tidy(word_history history);
      longint oldest_open;
      if (history.outstanding == 0 && !puts_pending(history)) begin
        foreach (history.transactions[index])
          fail($sformatf("memory request to %h (mask %h, tag %h) matches no acknowledge",
                         history.addr, history.transactions[index].mask, history.transactions[index].tag));
        words.delete(history.addr);
        return;
      end
      if (history.puts.size() != 0)
        return;
      oldest_open = now_cycle + 1;
      foreach (history.requests[index])
        if (!history.requests[index].acked && history.requests[index].accept_cycle < oldest_open)
          oldest_open = history.requests[index].accept_cycle;
      for (int index = history.requests.size() - 1; index >= 0; index--) begin
        request_record record;
        record = history.requests[index];
        if (record.acked && record.ack_cycle < oldest_open) begin
          history.initial_value |= record.mask;
          history.requests.delete(index);
        end
      end
    endfunction

    // ------------------------------------------------------------ acceptance
    function bit [21:0] key_of(int lane, bit [INIT_W-1:0] initiator, bit [TAG_W-1:0] tag);
      return {lane[1:0], initiator, tag};
    endfunction

    function request_record accept(int lane, ing_word_t word, bit [WORD_W-1:0] memory_value,
                                   int expect_status, bit expect_old_valid,
                                   bit [WORD_W-1:0] expect_old, bit measure);
      request_record record;
      bit [21:0]     key;
      bit            now_registered, earlier_registered;
      key = key_of(lane, word.initiator, word.tag);
      if (outstanding.exists(key))
        fail($sformatf("bench reused lane %0d initiator %0d tag %h while outstanding",
                       lane, word.initiator, word.tag));
      record                  = new();
      record.lane             = lane;
      record.word             = word;
      record.mask             = mask_of(word.opcode, word.operand);
      record.accept_cycle     = now_cycle;
      record.ack_cycle        = -1;
      record.acked            = 0;
      record.expect_status    = expect_status;
      record.expect_old_valid = expect_old_valid;
      record.expect_old       = expect_old;
      record.measure          = measure;
      now_registered          = registered_in(word.addr, 0);
      earlier_registered      = (region_window_open || now_cycle <= region_window_end)
                                ? registered_in(word.addr, 1) : now_registered;
      record.may_register     = now_registered || earlier_registered;
      record.may_unregister   = !now_registered || !earlier_registered;
      record.in_history       = 0;
      if (word.opcode <= OP_FOR && record.may_register) begin
        word_history history;
        history = history_of(word.addr, memory_value);
        history.requests.push_back(record);
        history.outstanding++;
        record.in_history = 1;
      end
      outstanding[key] = record;
      total_accepted++;
      return record;
    endfunction

    // ------------------------------------------------------------ ordering rule
    // An old value is legal when it equals a base value (the initial word, or
    // the write of a put that the request may follow) ORed with the masks of
    // a set of other requests to the word. The set holds every request
    // acknowledged before this one was accepted and no request accepted
    // after this one was acknowledged.
    function bit old_value_legal(word_history history, request_record record,
                                 bit [WORD_W-1:0] old_value, output string reason);
      int first_base;
      first_base = 0;
      foreach (history.puts[index])
        if (history.puts[index].done && history.puts[index].done_cycle < record.accept_cycle)
          first_base = index + 1;
      reason = "";
      for (int base = first_base; base <= history.puts.size(); base++) begin
        bit [WORD_W-1:0] must, may, touched;
        longint          base_write, base_done;
        bit              base_finished;
        bit              legal;
        if (base == 0) begin
          must          = history.initial_value;
          base_write    = -1;
          base_done     = -1;
          base_finished = 1;
        end else begin
          must          = history.puts[base-1].value;
          base_write    = history.puts[base-1].write_cycle;
          base_done     = history.puts[base-1].done_cycle;
          base_finished = history.puts[base-1].done;
        end
        may     = 0;
        touched = 0;
        foreach (history.requests[index]) begin
          request_record other;
          bit            surely_after, maybe_after;
          other = history.requests[index];
          if (other == record)
            continue;
          if (other.acked && other.status > ST_FORWARDED)
            continue;
          surely_after = (base == 0) || (base_finished && other.accept_cycle > base_done);
          maybe_after  = (base == 0) || !(other.acked && other.ack_cycle < base_write);
          if (!maybe_after)
            continue;
          if (other.acked && other.ack_cycle < record.accept_cycle && surely_after)
            must |= other.mask;
          else if (!(other.accept_cycle > now_cycle)) begin
            touched |= other.mask;
            if (record.word.opcode == OP_TAS || (other.mask & ~old_value) == 0)
              may |= other.mask;
          end
        end
        if (record.word.opcode == OP_TAS) begin
          int index;
          index = record.word.operand[5:0];
          legal = (old_value[WORD_W-1:1] == 0) &&
                  (old_value[0] == must[index] || (old_value[0] && touched[index]));
        end else begin
          legal = ((must & ~old_value) == 0) && ((must | may) == old_value);
        end
        if (legal)
          return 1;
        reason = {reason, $sformatf(" [base %0d: must %h may %h]", base, must, touched)};
      end
      return 0;
    endfunction

    // ------------------------------------------------------------ acknowledge
    function request_record ack(int port, ack_word_t word);
      bit [21:0]     key;
      request_record record;
      word_history   history;
      string         what;
      key = key_of(word.lane, word.initiator, word.tag);
      if (!outstanding.exists(key)) begin
        fail($sformatf("acknowledge on port %0d for no outstanding request: %h", port, word));
        return null;
      end
      record = outstanding[key];
      outstanding.delete(key);
      record.acked     = 1;
      record.ack_cycle = now_cycle;
      record.status    = word.status;
      record.old_value = word.old_value;
      total_acked++;
      total_by_status[word.status]++;
      what = $sformatf("lane %0d init %0d tag %h op %0d addr %h operand %h accepted %0d: status %0d old %h",
                       record.lane, record.word.initiator, record.word.tag, record.word.opcode,
                       record.word.addr, record.word.operand, record.accept_cycle, word.status,
                       word.old_value);

      if (word.reserved != 0)
        fail({"reserved acknowledge bits set, ", what});
      if (record.measure)
        last_latency = now_cycle - record.accept_cycle;
      case (word.status)
        ST_LOCAL:     count_local++;
        ST_FORWARDED: count_forwarded++;
        default:      count_error++;
      endcase

      if (record.expect_status != ANY_STATUS && word.status != record.expect_status)
        fail($sformatf("expected status %0d, %s", record.expect_status, what));
      if (record.expect_old_valid && word.old_value != record.expect_old)
        fail($sformatf("expected old value %h, %s", record.expect_old, what));

      history = null;
      if (record.in_history && words.exists(record.word.addr))
        history = words[record.word.addr];

      if (record.word.opcode > OP_FOR) begin
        if (word.status != ST_ERROR || word.old_value != 0)
          fail({"reserved opcode needs status 3 and old value 0, ", what});
      end else if (word.status == ST_UNREG) begin
        if (!record.may_unregister || word.old_value != 0)
          fail({"unexpected unregistered status, ", what});
      end else if (!record.may_register) begin
        fail({"unregistered address answered with another status, ", what});
      end else if (word.status == ST_ERROR) begin
        if (word.old_value != 0)
          fail({"error acknowledge with nonzero old value, ", what});
        if (!consume_transaction(history, record, 1, 0))
          fail({"error acknowledge without an error response, ", what});
      end else begin
        string reason;
        if (record.word.opcode == OP_TAS && word.old_value[WORD_W-1:1] != 0)
          fail({"test-and-set old value wider than one bit, ", what});
        if (word.status == ST_LOCAL) begin
          bit all_set;
          all_set = (record.word.opcode == OP_TAS) ? word.old_value[0]
                                                    : ((word.old_value & record.mask) == record.mask);
          if (!all_set)
            fail({"local acknowledge whose bits were not all set, ", what});
          if (history != null && !held_in_memory(history, record, word.old_value))
            fail({"local old value that the word never held in host memory, ", what});
        end else if (!consume_transaction(history, record, 0, word.old_value)) begin
          fail({"forwarded acknowledge matches no memory response with its old value, ", what});
        end
        if (!old_value_legal(history, record, word.old_value, reason))
          fail({"old value breaks the ordering rule, ", what, reason});
      end

      if (history != null) begin
        history.outstanding--;
        if (word.status > ST_FORWARDED)
          foreach (history.requests[index])
            if (history.requests[index] == record) begin
              history.requests.delete(index);
              break;
            end
        tidy(history);
      end
      return record;
    endfunction

    // A cached word is the initial word, a put's write, or the word that a
    // memory response reported before or after its mask.
    function bit held_in_memory(word_history history, request_record record, bit [WORD_W-1:0] old_value);
      foreach (history.memory_values[index])
        if (answer_of(record.word.opcode, record.word.operand, history.memory_values[index]) == old_value)
          return 1;
      return 0;
    endfunction

    function bit consume_transaction(word_history history, request_record record, bit error,
                                     bit [WORD_W-1:0] old_value);
      if (history == null)
        return 0;
      foreach (history.transactions[index]) begin
        memory_transaction transaction;
        transaction = history.transactions[index];
        if (!transaction.responded || transaction.mask != record.mask ||
            transaction.opcode != record.word.opcode)
          continue;
        if (error != (transaction.status != RSP_OK))
          continue;
        if (!error && answer_of(record.word.opcode, record.word.operand, transaction.old_word) != old_value)
          continue;
        history.transactions.delete(index);
        return 1;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------ host memory
    function void memory_request(int port, hm_req_word_t word);
      memory_transaction transaction;
      word_history       history;
      int                waiting, open;
      int                slice;
      total_memory_requests++;
      if (word.reserved != 0)
        fail($sformatf("reserved memory request bits set: %h", word));
      if (word.opcode > OP_FOR)
        fail($sformatf("memory request with opcode %0d: %h", word.opcode, word));
      if (port != port_of(word.addr))
        fail($sformatf("memory request for %h on port %0d, its column's port is %0d",
                       word.addr, port, port_of(word.addr)));
      if (port_of_word.exists(word.addr) && port_of_word[word.addr] != port)
        fail($sformatf("word %h used both memory ports", word.addr));
      port_of_word[word.addr] = port;
      if (memory_open.exists(word.tag))
        fail($sformatf("memory tag %h reused while outstanding", word.tag));
      if (!words.exists(word.addr)) begin
        fail($sformatf("memory request for %h with no request outstanding: %h", word.addr, word));
        return;
      end
      history = words[word.addr];
      waiting = 0;
      foreach (history.requests[index])
        if (!history.requests[index].acked && history.requests[index].mask == word.mask &&
            history.requests[index].word.opcode == word.opcode)
          waiting++;
      open = 1;
      foreach (history.transactions[index])
        if (history.transactions[index].mask == word.mask &&
            history.transactions[index].opcode == word.opcode)
          open++;
      if (open > waiting)
        fail($sformatf("memory request %h has no outstanding request left to serve", word));
      transaction               = new();
      transaction.port          = port;
      transaction.tag           = word.tag;
      transaction.opcode        = word.opcode;
      transaction.addr          = word.addr;
      transaction.mask          = word.mask;
      transaction.request_cycle = now_cycle;
      transaction.responded     = 0;
      history.transactions.push_back(transaction);
      memory_open[word.tag]     = transaction;
      slice                     = slice_of(word.addr);
      open_memory_by_slice[slice]++;
      if (open_memory_by_slice[slice] > most_memory_by_slice[slice])
        most_memory_by_slice[slice] = open_memory_by_slice[slice];
    endfunction

    function void memory_response(int port, hm_rsp_word_t word);
      memory_transaction transaction;
      if (!memory_open.exists(word.tag)) begin
        fail($sformatf("bench answered tag %h that is not outstanding", word.tag));
        return;
      end
      transaction = memory_open[word.tag];
      memory_open.delete(word.tag);
      transaction.responded = 1;
      transaction.status    = word.status;
      transaction.old_word  = word.old_word;
      if (word.status != RSP_OK)
        total_memory_errors++;
      else if (words.exists(transaction.addr)) begin
        words[transaction.addr].memory_values.push_back(word.old_word);
        words[transaction.addr].memory_values.push_back(word.old_word | transaction.mask);
      end
      open_memory_by_slice[slice_of(transaction.addr)]--;
    endfunction

    // ------------------------------------------------------------ puts and fences
    // put write before pf_valid
    function put_event put_write(bit [ADDR_W-1:0] addr, bit [WORD_W-1:0] old_value,
                                 bit [WORD_W-1:0] new_value);
      word_history history;
      put_event    put;
      history         = history_of(addr, old_value);
      put             = new();
      put.addr        = addr;
      put.value       = new_value;
      put.write_cycle = now_cycle;
      put.accepted    = 0;
      put.done        = 0;
      put.done_cycle  = -1;
      history.puts.push_back(put);
      history.memory_values.push_back(new_value);
      return put;
    endfunction

    function void pf_accept(pf_word_t word, put_event put, int done_within);
      pf_record  record;
      bit [19:0] key;
      key = {word.initiator, word.tag};
      if (pf_open.exists(key))
        fail($sformatf("bench reused put/fence initiator %0d tag %h", word.initiator, word.tag));
      record              = new();
      record.word         = word;
      record.accept_cycle = now_cycle;
      record.done         = 0;
      record.done_cycle   = -1;
      record.put          = put;
      record.done_within  = done_within;
      record.previous_fence = null;
      if (put != null) begin
        put.accepted     = 1;
        put.accept_cycle = now_cycle;
      end
      if (word.kind == PF_FENCE) begin
        pf_record previous;
        previous = last_fence[word.initiator];
        // Test the handle on its own first. The coverage build evaluates
        // both sides of a joined test and reads the null handle.
        if (previous != null) begin
          if (!previous.done) begin
            record.previous_fence = previous;
            pf_blocked.push_back(record);
          end
        end
        last_fence[word.initiator] = record;
      end
      pf_open[key] = record;
    endfunction

    function void pf_done(pf_done_word_t word);
      pf_record  record;
      bit [19:0] key;
      string     what;
      key = {word.initiator, word.tag};
      if (!pf_open.exists(key)) begin
        fail($sformatf("completion for no open put or fence: initiator %0d tag %h",
                       word.initiator, word.tag));
        return;
      end
      record = pf_open[key];
      pf_open.delete(key);
      record.done       = 1;
      record.done_cycle = now_cycle;
      total_pf_done++;
      what = $sformatf("type %0d initiator %0d tag %h addr %h accepted %0d",
                       record.word.kind, record.word.initiator, record.word.tag,
                       record.word.addr, record.accept_cycle);

      if (record.done_within >= 0 && now_cycle - record.accept_cycle > record.done_within)
        fail($sformatf("completion after %0d cycles, at most %0d expected, %s",
                       now_cycle - record.accept_cycle, record.done_within, what));

      // port held by a fence
      foreach (pf_blocked[index]) begin
        pf_record blocked;
        blocked = pf_blocked[index];
        if (blocked.accept_cycle > record.accept_cycle)
          continue;
        if (blocked != record && blocked.accept_cycle == record.accept_cycle)
          continue;
        if (!blocked.previous_fence.done)
          fail({"completion while a second fence of one initiator waits at the port, ", what});
      end

      if (record.word.kind == PF_FENCE) begin
        foreach (outstanding[request_key]) begin
          request_record request;
          request = outstanding[request_key];
          if (request.word.initiator == record.word.initiator &&
              request.accept_cycle <= record.accept_cycle)
            fail($sformatf("fence completed before request tag %h of lane %0d (accepted %0d) was acknowledged, %s",
                           request.word.tag, request.lane, request.accept_cycle, what));
        end
      end

      if (record.put != null) begin
        word_history history;
        record.put.done       = 1;
        record.put.done_cycle = now_cycle;
        if (words.exists(record.word.addr)) begin
          history = words[record.word.addr];
          foreach (history.transactions[index])
            if (history.transactions[index].request_cycle <= record.accept_cycle)
              fail($sformatf("put completed before the forwarded request of tag %h (sent %0d) was acknowledged, %s",
                             history.transactions[index].tag, history.transactions[index].request_cycle, what));
          tidy(history);
        end
      end

      if (pf_open.size() == 0)
        pf_blocked.delete();
    endfunction

    // ------------------------------------------------------------ end of test
    function void report_open();
      foreach (outstanding[key])
        fail($sformatf("request never acknowledged: lane %0d init %0d tag %h op %0d addr %h accepted %0d",
                       outstanding[key].lane, outstanding[key].word.initiator, outstanding[key].word.tag,
                       outstanding[key].word.opcode, outstanding[key].word.addr,
                       outstanding[key].accept_cycle));
      foreach (pf_open[key])
        fail($sformatf("put or fence never completed: type %0d init %0d tag %h accepted %0d",
                       pf_open[key].word.kind, pf_open[key].word.initiator, pf_open[key].word.tag,
                       pf_open[key].accept_cycle));
      foreach (memory_open[tag])
        fail($sformatf("memory request tag %h never answered", tag));
    endfunction

  endclass

  // ---------------------------------------------------------------- cache and summary
  // Valid ways, tree pseudo-LRU state and summary generations of every
  // slice. Directed runs apply each request's outcome in the order that the
  // slice sees it. A word is positive only while its last insert lives, so
  // the model knows no false positive of the summary.
  class cache_model;

    bit              valid[MAX_SLICES][256][4];
    bit [ADDR_W-1:0] word_of[MAX_SLICES][256][4];
    bit [2:0]        lru[MAX_SLICES][256];
    bit              current[MAX_SLICES];
    int              inserts[MAX_SLICES];
    int              epoch[MAX_SLICES][2];
    int              threshold;
    bit [ADDR_W-1:0] evicted[MAX_SLICES][256];
    bit              has_evicted[MAX_SLICES][256];

    // generation and epoch of each word's last insert
    bit              insert_generation[bit [ADDR_W-1:0]];
    int              insert_epoch[bit [ADDR_W-1:0]];

    function new();
      threshold = 512;
      flush();
    endfunction

    function void flush();
      foreach (valid[slice, set, way])
        valid[slice][set][way] = 0;
      foreach (lru[slice, set]) begin
        lru[slice][set]         = 3'd0;
        has_evicted[slice][set] = 0;
      end
      foreach (current[slice]) begin
        current[slice]  = 0;
        inserts[slice]  = 0;
        epoch[slice][0] = epoch[slice][0] + 1;
        epoch[slice][1] = epoch[slice][1] + 1;
      end
    endfunction

    function int find(bit [ADDR_W-1:0] addr);
      int slice, set;
      slice = slice_of(addr);
      set   = addr[7:0];
      for (int way = 0; way < 4; way++)
        if (valid[slice][set][way] && word_of[slice][set][way] == addr)
          return way;
      return -1;
    endfunction

    function bit positive(bit [ADDR_W-1:0] addr);
      int slice;
      slice = slice_of(addr);
      return insert_epoch.exists(addr) &&
             insert_epoch[addr] == epoch[slice][insert_generation[addr]];
    endfunction

    // The three bits form a tree: bit 0 names the half of the victim, bit 1
    // the victim in ways 0 and 1, bit 2 the victim in ways 2 and 3.
    function int victim(int slice, int set);
      bit [2:0] state;
      state = lru[slice][set];
      return state[0] ? (state[2] ? 3 : 2) : (state[1] ? 1 : 0);
    endfunction

    function void touch(int slice, int set, int way);
      lru[slice][set][0] = !way[1];
      if (way[1])
        lru[slice][set][2] = !way[0];
      else
        lru[slice][set][1] = !way[0];
    endfunction

    function void switch_generation(int slice);
      current[slice] = !current[slice];
      epoch[slice][current[slice]]++;
      inserts[slice] = 0;
    endfunction

    function void fence();
      for (int slice = 0; slice < num_slices; slice++)
        switch_generation(slice);
    endfunction

    function void insert(bit [ADDR_W-1:0] addr);
      int slice;
      slice                   = slice_of(addr);
      insert_generation[addr] = current[slice];
      insert_epoch[addr]      = epoch[slice][current[slice]];
      inserts[slice]++;
      if (inserts[slice] >= (threshold == 0 ? 1 : threshold))
        switch_generation(slice);
    endfunction

    // the way that holds the word, else the lowest free way, else the victim
    function int fill_way(bit [ADDR_W-1:0] addr);
      int slice, set, way;
      slice = slice_of(addr);
      set   = addr[7:0];
      way   = find(addr);
      if (way >= 0)
        return way;
      for (way = 0; way < 4; way++)
        if (!valid[slice][set][way])
          return way;
      return victim(slice, set);
    endfunction

    function void fill(bit [ADDR_W-1:0] addr);
      int slice, set, way;
      slice = slice_of(addr);
      set   = addr[7:0];
      way   = fill_way(addr);
      if (valid[slice][set][way] && word_of[slice][set][way] != addr) begin
        evicted[slice][set]     = word_of[slice][set][way];
        has_evicted[slice][set] = 1;
      end
      valid[slice][set][way]   = 1;
      word_of[slice][set][way] = addr;
      touch(slice, set, way);
      insert(addr);
    endfunction

    function void invalidate(bit [ADDR_W-1:0] addr);
      int way;
      way = find(addr);
      if (way >= 0)
        valid[slice_of(addr)][addr[7:0]][way] = 0;
    endfunction

    // Status of a request to a word that host memory holds as value, and
    // the model after it. A hit touches its way, a forwarded request fills.
    function int request(bit [ADDR_W-1:0] addr, bit [WORD_W-1:0] mask, bit [WORD_W-1:0] value);
      int way;
      way = find(addr);
      if (way >= 0 && positive(addr) && (value & mask) == mask) begin
        touch(slice_of(addr), addr[7:0], way);
        return ST_LOCAL;
      end
      fill(addr);
      return ST_FORWARDED;
    endfunction

  endclass

endpackage
