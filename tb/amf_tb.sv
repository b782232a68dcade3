// ----------------------------------------------------------------------------
// amf_tb.sv : self-checking testbench of amf_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module amf_tb;

  import amf_pkg::*;
  import amf_ref_model::*;

  // ---------------------------------------------------------------- address plan
  // One main region holds the pool, the storm working set and the words
  // that are never used twice, so that most runs set up two regions.
  localparam bit [ADDR_W-1:0] MAIN_BASE     = 40'h00_1000_0000;
  localparam bit [ADDR_W-1:0] MAIN_LIMIT    = 40'h00_3FFF_FFFF;
  localparam bit [ADDR_W-1:0] POOL_BASE     = 40'h00_1000_0000;
  localparam bit [ADDR_W-1:0] STORM_BASE    = 40'h00_2000_0000;
  localparam bit [ADDR_W-1:0] FRESH_BASE    = 40'h00_3800_0000;
  localparam bit [ADDR_W-1:0] HIGH_BASE     = 40'hC5_A000_0000;
  localparam bit [ADDR_W-1:0] HIGH_LIMIT    = 40'hC5_A000_FFFF;
  localparam bit [ADDR_W-1:0] REWRITE_BASE  = 40'h00_4800_0000;
  localparam bit [ADDR_W-1:0] REWRITE_LIMIT = 40'h00_4800_00FF;
  localparam bit [ADDR_W-1:0] UNREG_BASE    = 40'h77_0000_0000;
  localparam bit [ADDR_W-1:0] SWEEP_BASE    = 40'h00_3000_0000;
  localparam bit [ADDR_W-1:0] ROUNDS_BASE   = 40'h00_3100_0000;
  localparam bit [ADDR_W-1:0] TABLE_BASE    = 40'h00_3200_0000;

  localparam int REGION_MAIN    = 0;
  localparam int REGION_HIGH    = 1;
  localparam int REGION_REWRITE = 3;

  // ---------------------------------------------------------------- registers
  localparam bit [15:0] REG_ID     = 16'h0000;
  localparam bit [15:0] REG_GENTH  = 16'h0004;
  localparam bit [15:0] REG_FLUSH  = 16'h0008;
  localparam bit [15:0] REG_NLOCAL = 16'h0010;
  localparam bit [15:0] REG_NFWD   = 16'h0014;
  localparam bit [15:0] REG_NERR   = 16'h0018;
  localparam bit [15:0] REG_REGION = 16'h0100;
  localparam bit [31:0] ID_VALUE   = 32'h414D_4601;

  // ---------------------------------------------------------------- lane generators
  localparam int GEN_NONE         = 0;
  localparam int GEN_STORM        = 1;
  localparam int GEN_MIX          = 2;
  localparam int GEN_STORM_ERRORS = 3;
  localparam int GEN_MISSES       = 4;

  // ---------------------------------------------------------------- clocks and resets
  real    period_ns     = 0.833;
  real    clk_high_ns   = 0.416;
  real    clk_low_ns    = 0.417;
  string  test_name     = "workload_hit_storm";
  int     seed          = 1;
  longint cycle_limit   = 200000;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  // ---------------------------------------------------------------- design ports
  logic [3:0]        ing_valid = '0;
  logic [3:0][127:0] ing_data  = '0;
  wire  [3:0]        ing_ready;
  wire  [3:0]        ack_valid;
  wire  [3:0][95:0]  ack_data;
  wire  [1:0]        hm_req_valid;
  wire  [1:0][127:0] hm_req_data;
  wire  [1:0]        hm_req_ready;
  wire  [1:0]        hm_rsp_valid;
  wire  [1:0][79:0]  hm_rsp_data;
  wire  [1:0]        hm_rsp_ready;
  logic              pf_valid  = 1'b0;
  logic [63:0]       pf_data   = '0;
  wire               pf_ready;
  wire               pf_done_valid;
  wire  [19:0]       pf_done_data;
  logic              reg_req   = 1'b0;
  logic              reg_write = 1'b0;
  logic [15:0]       reg_addr  = '0;
  logic [31:0]       reg_wdata = '0;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [15:0]       scan_in   = '0;
  wire  [15:0]       scan_out;

`ifdef AMF_NUM_SLICES
  amf_top #(.NUM_SLICES(`AMF_NUM_SLICES)) dut (
`else
  amf_top dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_data      (ing_data[0]),
    .ing0_ready     (ing_ready[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_data      (ing_data[1]),
    .ing1_ready     (ing_ready[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_data      (ing_data[2]),
    .ing2_ready     (ing_ready[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_data      (ing_data[3]),
    .ing3_ready     (ing_ready[3]),
    .ack0_valid     (ack_valid[0]),
    .ack0_data      (ack_data[0]),
    .ack1_valid     (ack_valid[1]),
    .ack1_data      (ack_data[1]),
    .ack2_valid     (ack_valid[2]),
    .ack2_data      (ack_data[2]),
    .ack3_valid     (ack_valid[3]),
    .ack3_data      (ack_data[3]),
    .hm0_req_valid  (hm_req_valid[0]),
    .hm0_req_data   (hm_req_data[0]),
    .hm0_req_ready  (hm_req_ready[0]),
    .hm0_rsp_valid  (hm_rsp_valid[0]),
    .hm0_rsp_data   (hm_rsp_data[0]),
    .hm0_rsp_ready  (hm_rsp_ready[0]),
    .hm1_req_valid  (hm_req_valid[1]),
    .hm1_req_data   (hm_req_data[1]),
    .hm1_req_ready  (hm_req_ready[1]),
    .hm1_rsp_valid  (hm_rsp_valid[1]),
    .hm1_rsp_data   (hm_rsp_data[1]),
    .hm1_rsp_ready  (hm_rsp_ready[1]),
    .pf_valid       (pf_valid),
    .pf_data        (pf_data),
    .pf_ready       (pf_ready),
    .pf_done_valid  (pf_done_valid),
    .pf_done_data   (pf_done_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  amf_hm_model u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (hm_req_valid),
    .req_data  (hm_req_data),
    .req_ready (hm_req_ready),
    .rsp_valid (hm_rsp_valid),
    .rsp_data  (hm_rsp_data),
    .rsp_ready (hm_rsp_ready)
  );

  reference_model model = new();
  cache_model     cache = new();

  // ---------------------------------------------------------------- lane state
  typedef struct {
    ing_word_t       word;
    int              expect_status;
    bit              expect_old_valid;
    bit [WORD_W-1:0] expect_old;
    bit              measure;
  } lane_item_t;

  lane_item_t      lane_queue[4][$];
  lane_item_t      lane_current[4];
  int              lane_generator[4]  = '{default: GEN_NONE};
  int              offer_per_mille[4] = '{default: 1000};
  bit              tags_in_use[bit [21:0]];
  bit [21:0]       last_key;
  longint          ack_cycle_of[bit [21:0]];
  longint          pf_accept_cycle_of[bit [19:0]];
  bit              garble             = 0;

  bit [ADDR_W-1:0] storm_words[$];
  int              storm_expect         = ST_LOCAL;
  int              unreg_per_mille      = 0;
  int              reserved_per_mille   = 0;
  bit [ADDR_W-1:0] mix_words[$];
  int              misses_left          = 0;
  bit [ADDR_W-1:0] fresh_next           = FRESH_BASE;

  // ---------------------------------------------------------------- put/fence state
  typedef struct {
    pf_word_t        word;
    bit [WORD_W-1:0] value;
    int              done_within;
  } pf_item_t;

  pf_item_t        pf_queue[$];
  pf_item_t        pf_current;
  put_event        pf_put;
  bit              pf_waiting[bit [19:0]];
  bit [TAG_W-1:0]  pf_tag             = 16'h8000;
  bit              pf_generator       = 0;
  int              pf_per_mille       = 20;

  // ---------------------------------------------------------------- statistics
  longint cycle                 = 0;
  longint local_acks            = 0;
  longint ready_lane_cycles     = 0;
  longint all_acks              = 0;
  bit     armed                 = 0;
  int     reset_low_edges       = 0;
  int     edges_after_reset     = 1000;
  bit     rst_sampled_high      = 0;
  int     inflight_by_slice[MAX_SLICES] = '{default: 0};
  int     most_inflight_by_slice[MAX_SLICES] = '{default: 0};
  bit [31:0] local_history[64];
  bit [31:0] forwarded_history[64];
  bit [31:0] error_history[64];

  // ---------------------------------------------------------------- clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns  = period_ns - clk_high_ns;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------- request generation
  function automatic bit [WORD_W-1:0] sparse_mask();
    bit [WORD_W-1:0] mask;
    mask = random64() & random64() & random64() & random64();
    if (mask == 0)
      mask = 64'd1 << random_below(64);
    return mask;
  endfunction

  function automatic bit [INIT_W-1:0] random_initiator();
    return INIT_W'(random_below(NUM_INITS));
  endfunction

  function automatic ing_word_t make_word(int lane, bit [1:0] opcode, bit [INIT_W-1:0] initiator,
                                          bit [ADDR_W-1:0] addr, bit [WORD_W-1:0] operand);
    ing_word_t word;
    word.opcode    = opcode;
    word.initiator = initiator;
    do
      word.tag = TAG_W'(random64());
    while (tags_in_use.exists({2'(lane), initiator, word.tag}));
    tags_in_use[{2'(lane), initiator, word.tag}] = 1;
    last_key = {2'(lane), initiator, word.tag};
    word.reserved  = garble ? 2'(random64()) : 2'd0;
    word.addr      = addr;
    word.operand   = operand;
    if (garble && opcode == OP_TAS)
      word.operand[WORD_W-1:6] = 58'(random64());
    return word;
  endfunction

  function automatic lane_item_t plain_item(ing_word_t word, int expect_status);
    lane_item_t item;
    item.word             = word;
    item.expect_status    = expect_status;
    item.expect_old_valid = 0;
    item.expect_old       = 0;
    item.measure          = 0;
    return item;
  endfunction

  function automatic lane_item_t storm_item(int lane);
    bit [ADDR_W-1:0] addr;
    int              draw;
    draw = int'(random_below(1000));
    if (draw < unreg_per_mille) begin
      addr = UNREG_BASE + 40'(random_below(32'h0100_0000));
      return plain_item(make_word(lane, random_below(2) ? OP_FOR : OP_TAS, random_initiator(), addr,
                                  sparse_mask()), ST_UNREG);
    end
    addr = storm_words[random_below(storm_words.size())];
    if (draw < unreg_per_mille + reserved_per_mille)
      return plain_item(make_word(lane, 2'(2 + random_below(2)), random_initiator(), addr, random64()),
                        ST_ERROR);
    return plain_item(make_word(lane, OP_FOR, random_initiator(), addr, set_bits_of(u_memory.peek(addr))),
                      storm_expect);
  endfunction

  function automatic lane_item_t mix_item(int lane);
    bit [ADDR_W-1:0] addr;
    bit [1:0]        opcode;
    bit [WORD_W-1:0] operand, value;
    int              draw;
    addr   = mix_words[random_below(mix_words.size())];
    value  = u_memory.peek(addr);
    draw   = int'(random_below(1000));
    opcode = (draw < 30) ? 2'(2 + random_below(2)) : (draw < 510 ? OP_TAS : OP_FOR);
    if (opcode == OP_TAS)
      operand = 64'(random_below(2) ? set_bit_of(value) : random_below(64));
    else if (random_below(2))
      operand = set_bits_of(value);
    else
      operand = sparse_mask();
    if (opcode == OP_TAS && operand[63])
      operand = 64'(random_below(64));
    return plain_item(make_word(lane, opcode, 4'(random_below(NUM_INITS)), addr, operand), ANY_STATUS);
  endfunction

  function automatic lane_item_t miss_item(int lane);
    bit [ADDR_W-1:0] addr;
    addr       = fresh_next;
    fresh_next = fresh_next + 1'b1;
    misses_left--;
    if (random_below(2))
      return plain_item(make_word(lane, OP_TAS, random_initiator(), addr, 64'(random_below(64))),
                        ST_FORWARDED);
    return plain_item(make_word(lane, OP_FOR, random_initiator(), addr, sparse_mask()), ST_FORWARDED);
  endfunction

  function automatic bit next_item(int lane, output lane_item_t item);
    if (lane_queue[lane].size() != 0) begin
      item = lane_queue[lane].pop_front();
      return 1;
    end
    if (lane_generator[lane] == GEN_NONE)
      return 0;
    if (offer_per_mille[lane] < 1000 && !chance(offer_per_mille[lane]))
      return 0;
    case (lane_generator[lane])
      GEN_STORM, GEN_STORM_ERRORS: item = storm_item(lane);
      GEN_MIX:                     item = mix_item(lane);
      default: begin
        if (misses_left <= 0)
          return 0;
        item = miss_item(lane);
      end
    endcase
    return 1;
  endfunction

  function automatic bit [ADDR_W-1:0] pick_mix_word();
    return mix_words[random_below(mix_words.size())];
  endfunction

  function automatic void generate_pf();
    pf_item_t        item;
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] value;
    int              draw;
    draw  = int'(random_below(100));
    addr  = pick_mix_word();
    value = u_memory.peek(addr);
    item.done_within    = -1;
    item.word.initiator = 4'(random_below(NUM_INITS));
    item.word.tag       = pf_tag;
    item.word.reserved  = garble ? 2'(random64()) : 2'd0;
    item.word.addr      = addr;
    pf_tag              = pf_tag + 1'b1;
    if (draw < 55) begin
      item.word.kind = PF_PUT;
      case (random_below(3))
        0:       item.value = value & random64();
        1:       item.value = value | sparse_mask();
        default: item.value = random64() & random64();
      endcase
    end else if (draw < 92) begin
      item.word.kind = PF_FENCE;
      item.value     = 0;
    end else begin
      item.word.kind = 2'(2 + random_below(2));
      item.value     = 0;
    end
    pf_queue.push_back(item);
    pf_waiting[{item.word.initiator, item.word.tag}] = 1;
  endfunction

  // ---------------------------------------------------------------- monitor and drivers
  function automatic bit outputs_quiet();
    return ing_ready === 4'b0 && pf_ready === 1'b0 && hm_rsp_ready === 2'b0 &&
           ack_valid === 4'b0 && hm_req_valid === 2'b0 && pf_done_valid === 1'b0;
  endfunction

  always @(posedge clk) begin
    now_cycle = cycle;

    // quiet outputs around reset
    if (rst_n !== 1'b1) begin
      if (rst_sampled_high)
        reset_low_edges = 0;
      reset_low_edges++;
      edges_after_reset = 0;
      rst_sampled_high  = 0;
    end else begin
      rst_sampled_high = 1;
      if (edges_after_reset < 1000)
        edges_after_reset++;
    end
    if (((rst_n !== 1'b1 && reset_low_edges >= 2) || (rst_n === 1'b1 && reset_low_edges >= 1 && edges_after_reset <= 2))
        && !outputs_quiet())
      fail($sformatf("outputs not quiet around a core reset: ready %b pf_ready %b rsp_ready %b ack %b req %b done %b",
                     ing_ready, pf_ready, hm_rsp_ready, ack_valid, hm_req_valid, pf_done_valid));

    if (armed) begin
      if ($isunknown({ing_ready, ack_valid, hm_req_valid, hm_rsp_ready, pf_ready, pf_done_valid}))
        fail($sformatf("unknown control output: ready %b ack %b req %b rsp_ready %b pf_ready %b done %b",
                       ing_ready, ack_valid, hm_req_valid, hm_rsp_ready, pf_ready, pf_done_valid));

      for (int lane = 0; lane < 4; lane++)
        if (ing_ready[lane] === 1'b1)
          ready_lane_cycles++;

      // host memory
      for (int port = 0; port < 2; port++) begin
        if (hm_rsp_valid[port] && hm_rsp_ready[port] === 1'b1)
          model.memory_response(port, hm_rsp_data[port]);
        if (hm_req_valid[port] === 1'b1 && $isunknown(hm_req_data[port]))
          fail($sformatf("unknown memory request data on port %0d", port));
        if (hm_req_valid[port] === 1'b1 && hm_req_ready[port])
          model.memory_request(port, hm_req_data[port]);
      end

      // acknowledge ports
      for (int port = 0; port < 4; port++) begin
        if (ack_valid[port] === 1'b1) begin
          request_record record;
          if ($isunknown(ack_data[port]))
            fail($sformatf("unknown acknowledge data on port %0d: %h", port, ack_data[port]));
          record = model.ack(port, ack_data[port]);
          tags_in_use.delete(ack_data[port][93:72]);
          ack_cycle_of[ack_data[port][93:72]] = cycle;
          all_acks++;
          if (ack_data[port][95:94] == ST_LOCAL)
            local_acks++;
          if (record != null && record.in_history) begin
            int slice;
            slice = slice_of(record.word.addr);
            if (inflight_by_slice[slice] > 0)
              inflight_by_slice[slice]--;
          end
        end
      end

      // put/fence completions
      if (pf_done_valid === 1'b1) begin
        if ($isunknown(pf_done_data))
          fail("unknown completion data");
        model.pf_done(pf_done_data);
        pf_waiting.delete(pf_done_data);
      end

      // ingress transfers
      for (int lane = 0; lane < 4; lane++) begin
        if (ing_valid[lane] && ing_ready[lane] === 1'b1) begin
          request_record record;
          lane_item_t    item;
          item   = lane_current[lane];
          record = model.accept(lane, item.word, u_memory.peek(item.word.addr), item.expect_status,
                                item.expect_old_valid, item.expect_old, item.measure);
          if (record.in_history) begin
            int slice;
            slice = slice_of(item.word.addr);
            inflight_by_slice[slice]++;
            if (inflight_by_slice[slice] > most_inflight_by_slice[slice])
              most_inflight_by_slice[slice] = inflight_by_slice[slice];
          end
        end
      end

      // put/fence transfer
      if (pf_valid && pf_ready === 1'b1) begin
        model.pf_accept(pf_current.word, pf_put, pf_current.done_within);
        pf_accept_cycle_of[{pf_current.word.initiator, pf_current.word.tag}] = cycle;
      end

      if (rst_n !== 1'b1 && reset_low_edges == 1) begin
        model.core_reset();
        foreach (inflight_by_slice[slice])
          inflight_by_slice[slice] = 0;
        pf_waiting.delete();
      end
    end else if (rst_n !== 1'b1) begin
      armed = 1;
      model.core_reset();
    end

    local_history[cycle % 64]     = model.count_local;
    forwarded_history[cycle % 64] = model.count_forwarded;
    error_history[cycle % 64]     = model.count_error;

    // next ingress words
    for (int lane = 0; lane < 4; lane++) begin
      if (!ing_valid[lane] || ing_ready[lane] === 1'b1) begin
        lane_item_t item;
        if (next_item(lane, item)) begin
          lane_current[lane] = item;
          ing_valid[lane]   <= 1'b1;
          ing_data[lane]    <= item.word;
        end else begin
          ing_valid[lane]   <= 1'b0;
          ing_data[lane]    <= garble ? {random64(), random64()} : '0;
        end
      end
    end

    // next put or fence
    if (pf_generator && rst_n === 1'b1 && chance(pf_per_mille))
      generate_pf();
    if (!pf_valid || pf_ready === 1'b1) begin
      if (pf_queue.size() != 0) begin
        pf_current = pf_queue.pop_front();
        pf_put     = null;
        // The ordering engine writes host memory before it raises pf_valid.
        if (pf_current.word.kind == PF_PUT) begin
          pf_put = model.put_write(pf_current.word.addr, u_memory.peek(pf_current.word.addr),
                                   pf_current.value);
          u_memory.poke(pf_current.word.addr, pf_current.value);
        end
        pf_valid <= 1'b1;
        pf_data  <= pf_current.word;
      end else begin
        pf_valid <= 1'b0;
        pf_data  <= garble ? random64() : '0;
      end
    end

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles without an end", cycle_limit));
      report_and_finish();
    end
  end

  // ---------------------------------------------------------------- register port
  bit        reg_abandon     = 0;
  int        reg_reset_edges = 0;
  bit        reg_prev_ack    = 0;
  bit        reg_prev_req    = 0;
  bit [31:0] reg_prev_rdata  = '0;
  bit        core_reset_seen = 0;
  int        reg_timeout     = 600;
  int        reg_hold        = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during a register reset");
    end else begin
      reg_reset_edges = 0;
    end
    if (armed && reg_rst_n === 1'b1 && reg_reset_edges == 0) begin
      if ($isunknown(reg_ack))
        fail("unknown reg_ack");
      if (reg_ack === 1'b1 && reg_prev_ack && reg_rdata !== reg_prev_rdata)
        fail($sformatf("reg_rdata changed while reg_ack was high: %h, then %h", reg_prev_rdata, reg_rdata));
      if (reg_ack === 1'b1 && !reg_prev_ack && reg_req !== 1'b1 && !reg_prev_req)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && reg_prev_ack && reg_req === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && !reg_prev_ack && core_reset_seen && rst_n !== 1'b1)
        fail("reg_ack rose while the core was in reset");
    end
    core_reset_seen = (rst_n !== 1'b1);
    reg_prev_ack    = (reg_ack === 1'b1);
    reg_prev_req    = (reg_req === 1'b1);
    reg_prev_rdata  = reg_rdata;
  end

  // The host drives and samples on the falling edge of reg_clk, half a
  // period away from the edge on which the port registers act.
  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    int waited;
    bit region_write;
    region_write = write && addr >= REG_REGION && addr < REG_REGION + 16'h0100;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    if (region_write)
      model.region_write_begin((addr - REG_REGION) >> 4, (addr >> 2) & 3, wdata);
    done   = 0;
    waited = 0;
    rdata  = 0;
    while (!done) begin
      @(negedge reg_clk);
      if (reg_abandon)
        break;
      if (reg_ack === 1'b1)
        done = 1;
      else if (++waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = reg_rdata;
    if (region_write && done)
      model.region_write_end();
    repeat (reg_hold) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 && !reg_abandon)
        fail("reg_ack fell while reg_req was held");
    end
    if (!reg_abandon)
      reg_req = 1'b0;
    if (done) begin
      waited = 0;
      do begin
        @(negedge reg_clk);
        if (++waited > reg_timeout) begin
          fail($sformatf("reg_ack stayed high after %h", addr));
          break;
        end
      end while (reg_ack === 1'b1 && !reg_abandon);
    end
  endtask

  task automatic reg_write_word(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    bit        done;
    reg_access(1, addr, data, ignored, done);
  endtask

  task automatic reg_read_word(input bit [15:0] addr, output bit [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] data;
    reg_read_word(addr, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  function automatic bit [15:0] region_addr(int region, int field);
    return REG_REGION + 16'(region * 16 + field * 4);
  endfunction

  // Fields that already hold their value are not written again. The limit
  // high word, with the valid bit, is always written last.
  task automatic set_region(input int region, input bit [ADDR_W-1:0] base, input bit [ADDR_W-1:0] limit,
                            input bit valid);
    bit [31:0] fields[3];
    fields = '{base[31:0], {24'd0, base[39:32]}, limit[31:0]};
    foreach (fields[field])
      if (model.region_regs[region][field] != fields[field])
        reg_write_word(region_addr(region, field), fields[field]);
    reg_write_word(region_addr(region, 3), {valid, 23'd0, limit[39:32]});
  endtask

  task automatic clear_region(input int region);
    reg_write_word(region_addr(region, 3), 32'd0);
  endtask

  task automatic setup_regions(input bit with_high = 1);
    set_region(REGION_MAIN, MAIN_BASE, MAIN_LIMIT, 1);
    if (with_high)
      set_region(REGION_HIGH, HIGH_BASE, HIGH_LIMIT, 1);
  endtask

  // A counter read while traffic runs lies between the counts of the bench
  // some cycles before the request and some cycles after the acknowledge.
  task automatic check_counter_range(input bit [15:0] addr);
    bit [31:0] data, low, high;
    bit        done;
    low = (addr == REG_NLOCAL) ? local_history[(cycle - 24) % 64] :
          (addr == REG_NFWD)   ? forwarded_history[(cycle - 24) % 64] : error_history[(cycle - 24) % 64];
    reg_access(0, addr, 0, data, done);
    wait_cycles(24);
    high = (addr == REG_NLOCAL) ? model.count_local :
           (addr == REG_NFWD)   ? model.count_forwarded : model.count_error;
    if (done && (data < low || data > high))
      fail($sformatf("counter %h reads %0d during traffic, outside %0d to %0d", addr, data, low, high));
  endtask

  task automatic check_counters();
    reg_expect(REG_NLOCAL, model.count_local);
    reg_expect(REG_NFWD,   model.count_forwarded);
    reg_expect(REG_NERR,   model.count_error);
  endtask

  // ---------------------------------------------------------------- test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() != 0 || ing_valid[lane] || lane_generator[lane] != GEN_NONE)
        return 0;
    return 1;
  endfunction

  function automatic bit all_quiet();
    return lanes_idle() && pf_queue.size() == 0 && !pf_valid && !pf_generator && model.quiet();
  endfunction

  task automatic wait_quiet(input int limit = 30000);
    int waited;
    waited = 0;
    wait_cycles(1);
    while (!all_quiet()) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        model.report_open();
        finish_test();
      end
    end
  endtask

  task automatic stop_generators();
    for (int lane = 0; lane < 4; lane++)
      lane_generator[lane] = GEN_NONE;
    pf_generator = 0;
  endtask

  task automatic send(input int lane, input bit [1:0] opcode, input bit [INIT_W-1:0] initiator,
                      input bit [ADDR_W-1:0] addr, input bit [WORD_W-1:0] operand,
                      input int expect_status = ANY_STATUS, input bit expect_old_valid = 0,
                      input bit [WORD_W-1:0] expect_old = 0, input bit measure = 0);
    lane_item_t item;
    item                  = plain_item(make_word(lane, opcode, initiator, addr, operand), expect_status);
    item.expect_old_valid = expect_old_valid;
    item.expect_old       = expect_old;
    item.measure          = measure;
    lane_queue[lane].push_back(item);
  endtask

  task automatic send_for(input int lane, input bit [ADDR_W-1:0] addr, input bit [WORD_W-1:0] mask,
                          input int expect_status = ANY_STATUS, input bit expect_old_valid = 0,
                          input bit [WORD_W-1:0] expect_old = 0);
    send(lane, OP_FOR, random_initiator(), addr, mask, expect_status, expect_old_valid, expect_old);
  endtask

  task automatic send_tas(input int lane, input bit [ADDR_W-1:0] addr, input int index,
                          input int expect_status = ANY_STATUS, input bit expect_old_valid = 0,
                          input bit expect_old = 0);
    send(lane, OP_TAS, random_initiator(), addr, 64'(index), expect_status, expect_old_valid, {63'd0, expect_old});
  endtask

  // known word into the cache
  task automatic cache_word(input bit [ADDR_W-1:0] addr, input bit [WORD_W-1:0] value,
                            input int expect_status = ST_FORWARDED);
    u_memory.poke(addr, value);
    send_for(0, addr, set_bits_of(value), expect_status, 1, value);
    wait_quiet();
  endtask

  task automatic send_pf(input bit [1:0] kind, input bit [INIT_W-1:0] initiator,
                         input bit [ADDR_W-1:0] addr, input bit [WORD_W-1:0] value = 0,
                         input int done_within = -1, output bit [19:0] key);
    pf_item_t item;
    item.word.kind      = kind;
    item.word.initiator = initiator;
    item.word.tag       = pf_tag;
    item.word.reserved  = 2'd0;
    item.word.addr      = addr;
    item.value          = value;
    item.done_within    = done_within;
    key                 = {initiator, pf_tag};
    pf_tag              = pf_tag + 1'b1;
    pf_queue.push_back(item);
    pf_waiting[key] = 1;
  endtask

  task automatic put_word(input bit [ADDR_W-1:0] addr, input bit [WORD_W-1:0] value,
                          input int done_within = -1);
    bit [19:0] key;
    send_pf(PF_PUT, 4'd9, addr, value, done_within, key);
  endtask

  task automatic fence(input bit [INIT_W-1:0] initiator, input int done_within = -1);
    bit [19:0] key;
    send_pf(PF_FENCE, initiator, 0, 0, done_within, key);
  endtask

  task automatic wait_pf(input bit [19:0] key, input int limit = 20000);
    int waited;
    waited = 0;
    while (pf_waiting.exists(key)) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("put or fence %h did not complete", key));
        break;
      end
    end
  endtask

  task automatic wait_pf_all(input int limit = 20000);
    int waited;
    waited = 0;
    while (pf_waiting.size() != 0 || pf_queue.size() != 0 || pf_valid) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail("puts and fences did not complete");
        break;
      end
    end
  endtask

  // Word of one slice in set index mod 256. The base is aligned to 2,048
  // words, and bits 10:8 steer the word into the slice: their eight values
  // give eight consecutive hash values, which reach every slice.
  function automatic bit [ADDR_W-1:0] slice_word(bit [ADDR_W-1:0] base, int slice, int index);
    bit [ADDR_W-1:0] addr;
    addr = base + (40'(index / 256) << 11) + 40'(index % 256);
    for (int step = 0; step < 8; step++) begin
      addr[10:8] = 3'(step);
      if (slice_of(addr) == slice)
        break;
    end
    return addr;
  endfunction

  task automatic warm_words(input int count, input bit [ADDR_W-1:0] base);
    storm_words.delete();
    for (int index = 0; index < count; index++) begin
      bit [ADDR_W-1:0] addr;
      addr = base + 40'(index);
      storm_words.push_back(addr);
      send_for(index % 4, addr, sparse_mask(), ST_FORWARDED);
    end
    wait_quiet();
  endtask

  task automatic storm(input int cycles, input int lanes = 4, input int generator = GEN_STORM);
    for (int lane = 0; lane < lanes; lane++) begin
      offer_per_mille[lane] = 1000;
      lane_generator[lane]  = generator;
    end
    wait_cycles(cycles);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic core_reset(input int cycles, input real offset_ns = 0.3);
    @(negedge clk);
    #(offset_ns) rst_n = 1'b0;
    wait_cycles(cycles);
    #(offset_ns) rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit = 200);
    int waited;
    waited = 0;
    while (ing_ready !== 4'hF || pf_ready !== 1'b1) begin
      wait_cycles(1);
      if (++waited > limit) begin
        fail("ready did not rise after reset");
        break;
      end
    end
  endtask

  // Both resets fall after time 0, so that every simulator sees the edge.
  // The design's assertions are judged only once the reset has reached every
  // register: from a random power-up state, a slice's credit counters hold
  // any value until the reset, carried through the top's synchronizer and the
  // slice's own reset register, takes them at the second clock edge.
  task automatic start_up();
    $assertoff;
    #0.05;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    $asserton;
    #0.21 reg_rst_n = 1'b1;
    wait_cycles(4);
    #0.13 rst_n = 1'b1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------- end of test
  task automatic finish_test();
    wait_cycles(4);
    report_and_finish();
  endtask

  function automatic void report_and_finish();
    model.report_open();
    $display("summary: %0d cycles, %0d accepted, %0d acknowledged (local %0d, forwarded %0d, unregistered %0d, error %0d)",
             cycle, model.total_accepted, model.total_acked, model.total_by_status[0],
             model.total_by_status[1], model.total_by_status[2], model.total_by_status[3]);
    $display("summary: %0d memory requests, %0d memory errors, %0d puts and fences completed",
             model.total_memory_requests, model.total_memory_errors, model.total_pf_done);
    if (failures != 0)
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // ---------------------------------------------------------------- tests

  // ---------------------------------------------------------------- hit latency and datapath
  // A local hit in an idle filter is acknowledged in cycle 8.
  function automatic void check_hit_latency(int lane);
    if (model.last_latency != 8)
      fail($sformatf("local hit on lane %0d acknowledged in cycle %0d, 8 expected", lane, model.last_latency));
  endfunction

  task automatic test_hit_latency();
    bit [ADDR_W-1:0] words[4];
    bit [WORD_W-1:0] value;
    longint          worst;
    setup_regions();
    value = 64'hA5C3_0F96_5A3C_F069;
    for (int lane = 0; lane < 4; lane++) begin
      words[lane] = POOL_BASE + 40'h123 + 40'(lane * 40'h111);
      u_memory.poke(words[lane], value);
      send_for(lane, words[lane], set_bits_of(value), ST_FORWARDED, 1, value);
    end
    wait_quiet();

    // idle local hits
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(12);
      send(lane, OP_FOR, random_initiator(), words[lane], set_bits_of(value), ST_LOCAL, 1, value, 1);
      wait_quiet();
      check_hit_latency(lane);
      if (model.last_latency > worst)
        worst = model.last_latency;
      wait_cycles(12);
      send(lane, OP_TAS, random_initiator(), words[3 - lane], 64'(set_bit_of(value)), ST_LOCAL, 1, 64'd1, 1);
      wait_quiet();
      check_hit_latency(lane);
      if (model.last_latency > worst)
        worst = model.last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // every bit index
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int index;
        index = round * 4 + lane;
        send_tas(lane, words[lane], index, value[index] ? ST_LOCAL : ST_FORWARDED, 1, value[index]);
      end
      wait_quiet();
    end
    for (int index = 0; index < 64; index++)
      send_tas(index % 4, words[(index + 1) % 4], index, value[index] ? ST_LOCAL : ST_FORWARDED, 1, value[index]);
    wait_quiet();
    for (int lane = 0; lane < 4; lane++)
      send_tas(lane, words[lane], lane + 60, ST_LOCAL, 1, 1);
    send_for(0, words[0], ~64'd0, ST_FORWARDED);
    wait_quiet();
    send_for(1, words[0], ~64'd0, ST_LOCAL, 1, ~64'd0);
    wait_quiet();

    // every slice, high region
    for (int slice = 0; slice < num_slices; slice++) begin
      bit [ADDR_W-1:0] word;
      word = slice_word(POOL_BASE + 40'h800, slice, 3 + slice);
      u_memory.poke(word, random64() | 64'h1);
      send_for(slice % 4, word, set_bits_of(u_memory.peek(word)), ST_FORWARDED, 1, u_memory.peek(word));
    end
    u_memory.poke(HIGH_BASE + 40'h77, 64'hFFFF_0000_1234_8001);
    send_for(3, HIGH_BASE + 40'h77, 64'h8000, ST_FORWARDED, 1, 64'hFFFF_0000_1234_8001);
    wait_quiet();
    for (int slice = 0; slice < num_slices; slice++) begin
      bit [ADDR_W-1:0] word;
      word = slice_word(POOL_BASE + 40'h800, slice, 3 + slice);
      send(slice % 4, OP_FOR, random_initiator(), word, set_bits_of(u_memory.peek(word)), ST_LOCAL, 1,
           u_memory.peek(word), 1);
      wait_quiet();
      check_hit_latency(slice % 4);
    end
    send_tas(2, HIGH_BASE + 40'h77, 15, ST_LOCAL, 1, 1);
    wait_quiet();

    // Five words of one set and slice. With one request to each word in
    // flight, the old value is the word in host memory.
    for (int way = 0; way < 5; way++) begin
      bit [ADDR_W-1:0] word;
      word = slice_word(POOL_BASE + 40'h1_0000, 6, way * 256 + 7);
      u_memory.poke(word, random64() | 64'h1);
      if (way == 4)
        wait_quiet();
      send_for(way % 4, word, 64'h1, ST_FORWARDED, 1, u_memory.peek(word));
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      // empty summary, refill in place
      if (round == 3) begin
        fence(0);
        fence(0);
        wait_quiet();
      end
      for (int way = 0; way < 5; way++) begin
        bit [ADDR_W-1:0] word;
        bit [WORD_W-1:0] mask;
        word = slice_word(POOL_BASE + 40'h1_0000, 6, way * 256 + 7);
        mask = (round % 3 == 0) ? sparse_mask() : set_bits_of(u_memory.peek(word));
        send_for((way + round) % 4, word, mask, ANY_STATUS, 1, u_memory.peek(word));
      end
      wait_quiet();
    end

    // a put in every way
    for (int way = 0; way < 5; way++) begin
      bit [ADDR_W-1:0] word;
      int              index;
      word  = slice_word(POOL_BASE + 40'h1_0000, 6, way * 256 + 7);
      index = set_bit_of(u_memory.peek(word));
      put_word(word, u_memory.peek(word) & ~(64'd1 << index), 100);
      wait_pf_all();
      send_tas(way % 4, word, index, ST_FORWARDED, 1, 0);
      wait_quiet();
    end

    test_replacement();
    check_counters();
  endtask


  // ---------------------------------------------------------------- replacement sweep
  // Each step sends one request to every set under test, so the order of
  // the accesses of a set is known and the cache model gives each status.
  localparam int SWEEP_NEW     = 0;
  localparam int SWEEP_WAY     = 1;
  localparam int SWEEP_RANDOM  = 2;
  localparam int SWEEP_HIT_ANY = 3;
  localparam int SWEEP_CHECK   = 4;

  int sweep_next[MAX_SLICES][256];

  // A mask of set bits gives a hit where the word is cached and positive,
  // else the mask holds a clear bit too.
  task automatic cache_request(input int lane, input bit [ADDR_W-1:0] addr, input bit set_only,
                               input bit negative_allowed = 0);
    bit [WORD_W-1:0] value, mask;
    int              status;
    value = u_memory.peek(addr);
    mask  = set_bits_of(value);
    if (!set_only && ~value != 0)
      mask |= 64'd1 << clear_bit_of(value);
    if (!negative_allowed && cache.find(addr) >= 0 && !cache.positive(addr))
      fail($sformatf("bench error: cached word %h has left the summary", addr));
    status = cache.request(addr, mask, value);
    if (mask != 0 && mask == (mask & -mask) && random_below(2))
      send(lane, OP_TAS, random_initiator(), addr, 64'($clog2(mask)), status, 1, {63'd0, |(value & mask)});
    else
      send_for(lane, addr, mask, status, 1, value);
  endtask

  function automatic int random_valid_way(int slice, int set);
    int ways[$];
    for (int way = 0; way < 4; way++)
      if (cache.valid[slice][set][way])
        ways.push_back(way);
    if (ways.size() == 0)
      return -1;
    return ways[random_below(ways.size())];
  endfunction

  task automatic sweep_request(input int lane, input int slice, input int set, input int kind, input int way);
    bit [ADDR_W-1:0] addr;
    int              draw;
    draw = (kind == SWEEP_RANDOM) ? int'(random_below(8)) : 0;
    if (kind == SWEEP_HIT_ANY || (kind == SWEEP_RANDOM && draw < 5))
      way = random_valid_way(slice, set);
    if (kind == SWEEP_RANDOM && draw == 5 && cache.has_evicted[slice][set]) begin
      cache_request(lane, cache.evicted[slice][set], 0);
    end else if (kind == SWEEP_NEW || (kind == SWEEP_RANDOM && draw >= 5) || way < 0) begin
      addr = slice_word(SWEEP_BASE, slice, sweep_next[slice][set] * 256 + set);
      sweep_next[slice][set]++;
      cache_request(lane, addr, 0);
    end else begin
      if (!cache.valid[slice][set][way])
        fail($sformatf("bench error: way %0d of set %0d in slice %0d is empty", way, set, slice));
      cache_request(lane, cache.word_of[slice][set][way], kind != SWEEP_RANDOM || draw < 4);
    end
  endtask

  // Requests go round the slices, or slice by slice to give each slice
  // back-to-back hits. A check step sends hits in ways 0 to 3 of a set from
  // one lane, which keeps their order.
  task automatic sweep_step(input int first_set, input int sets, input int kind, input int way = 0,
                            input bit by_slice = 0);
    int order;
    order = 0;
    if (by_slice) begin
      for (int slice = 0; slice < num_slices; slice++)
        for (int set = first_set; set < first_set + sets; set++)
          sweep_request(order++ % 4, slice, set, kind, way);
    end else if (kind == SWEEP_CHECK) begin
      for (int set = first_set; set < first_set + sets; set++)
        for (int slice = 0; slice < num_slices; slice++) begin
          for (int check_way = 0; check_way < 4; check_way++)
            sweep_request(order % 4, slice, set, SWEEP_WAY, check_way);
          order++;
        end
    end else begin
      for (int set = first_set; set < first_set + sets; set++)
        for (int slice = 0; slice < num_slices; slice++)
          sweep_request(order++ % 4, slice, set, kind, way);
    end
    wait_quiet();
  endtask

  // Fills into free ways 0 to 3, then four rounds of two hits, a fill and
  // a check. The hits in ways 0 and 1, 0 and 2, 2 and 1, and 3 and 2 leave
  // victims in ways 2, 1, 3 and 0, and the check after each fill shows a
  // wrong victim before later fills hide it. Random steps, a burst and a
  // check follow. At most 16 fills a set stay below two generations of
  // 1,023 inserts, so every cached word is positive.
  task automatic replacement_sweep(input int first_set, input int sets);
    int hits[4][2];
    hits = '{'{0, 1}, '{0, 2}, '{2, 1}, '{3, 2}};
    reg_write_word(REG_FLUSH, 32'h1);
    cache.flush();
    for (int step = 0; step < 4; step++)
      sweep_step(first_set, sets, SWEEP_NEW);
    for (int round = 0; round < 4; round++) begin
      sweep_step(first_set, sets, SWEEP_WAY, hits[round][0]);
      sweep_step(first_set, sets, SWEEP_WAY, hits[round][1]);
      sweep_step(first_set, sets, SWEEP_NEW);
      sweep_step(first_set, sets, SWEEP_CHECK);
    end
    for (int step = 0; step < 4; step++)
      sweep_step(first_set, sets, SWEEP_RANDOM);
    sweep_step(first_set, sets, SWEEP_HIT_ANY, 0, 1);
    sweep_step(first_set, sets, SWEEP_CHECK);
  endtask

  task automatic test_replacement();
    u_memory.set_latency(4, 12);
    reg_write_word(REG_GENTH, 32'd1023);
    cache.threshold = 1023;
    foreach (sweep_next[slice, set])
      sweep_next[slice][set] = 0;
    replacement_sweep(0, 128);
    replacement_sweep(128, 128);
    reg_write_word(REG_GENTH, 32'd512);
    cache.threshold = 512;
  endtask

  // ---------------------------------------------------------------- hit storm
  task automatic test_hit_storm();
    longint start_local, start_cycle, start_ready, window_local;
    real    start_ns;
    setup_regions(0);
    u_memory.set_latency(6, 20);
    warm_words(4096, STORM_BASE);

    storm_expect = ST_LOCAL;
    storm(200);
    start_local = local_acks;
    start_cycle = cycle;
    start_ready = ready_lane_cycles;
    start_ns    = $realtime;
    for (int part = 0; part < 3; part++) begin
      longint part_local, part_cycle;
      part_local = local_acks;
      part_cycle = cycle;
      wait_cycles(500);
      $display("storm part %0d: %0d local acknowledges per 1,000 cycles", part,
               (local_acks - part_local) * 1000 / (cycle - part_cycle));
    end
    window_local = local_acks - start_local;
    $display("storm: ingress ready in %0d of %0d lane cycles", ready_lane_cycles - start_ready,
             4 * (cycle - start_cycle));
    $display("FIGURE storm_from_ns %0.1f", start_ns);
    $display("FIGURE storm_to_ns %0.1f", $realtime);
    $display("FIGURE hit_rate_milli %0d", window_local * 1000 / (cycle - start_cycle));
    if (window_local * 1000 / (cycle - start_cycle) < 3960)
      fail($sformatf("hit rate of %0d local acknowledges per 1,000 cycles, at least 3,960 expected",
                     window_local * 1000 / (cycle - start_cycle)));
    stop_generators();
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------- all miss
  task automatic test_all_miss();
    int most;
    setup_regions(0);
    u_memory.set_latency(200, 300);
    u_memory.ready_per_mille = 900;
    misses_left = 800;
    for (int lane = 0; lane < 4; lane++) begin
      offer_per_mille[lane] = 1000;
      lane_generator[lane]  = GEN_MISSES;
    end
    while (misses_left > 0)
      wait_cycles(10);
    stop_generators();
    wait_quiet();
    most = 0;
    for (int slice = 0; slice < num_slices; slice++) begin
      $display("slice %0d: at most %0d requests in flight, %0d memory requests outstanding",
               slice, most_inflight_by_slice[slice], model.most_memory_by_slice[slice]);
      if (most_inflight_by_slice[slice] > most)
        most = most_inflight_by_slice[slice];
    end
    if (most <= 32)
      fail($sformatf("the run never had more than 32 requests in flight in a slice (%0d)", most));
    check_counters();
  endtask

  // ---------------------------------------------------------------- hot word
  task automatic test_hot_word();
    bit [ADDR_W-1:0] addr, hot_a, hot_b;
    bit [WORD_W-1:0] value;
    int              first, second, third;
    setup_regions(0);

    // hits beside a pending miss
    u_memory.set_latency(150, 150);
    addr   = POOL_BASE + 40'h4321;
    value  = 64'hA5A5_0F0F_3C3C_9999;
    cache_word(addr, value);
    first  = clear_bit_of(value);
    second = clear_bit_of(value | (64'd1 << first));
    third  = clear_bit_of(value | (64'd1 << first) | (64'd1 << second));
    send_tas(0, addr, first, ST_FORWARDED, 1, 0);
    wait_cycles(10);
    for (int step = 0; step < 20; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (step % 2 == 0)
          send_tas(lane, addr, set_bit_of(value), ST_LOCAL, 1, 1);
        else
          send_for(lane, addr, set_bits_of(value), ST_LOCAL);
      end
      if (step == 4)
        send_tas(1, addr, first, ST_LOCAL, 1, 1);
      if (step == 6)
        send_tas(2, addr, second, ST_FORWARDED, 1, 0);
      if (step == 8)
        send_for(3, addr, (64'd1 << first) | (64'd1 << third), ST_FORWARDED);
    end
    wait_quiet();
    if (u_memory.count_of(addr) != 4)
      fail($sformatf("hot word sent %0d memory requests, 4 expected", u_memory.count_of(addr)));

    // pending table of waiters
    u_memory.set_latency(60, 60);
    addr = POOL_BASE + 40'h4800;
    u_memory.poke(addr, 64'd0);
    send_for(0, addr, 64'hFFFF_FFFF, ST_FORWARDED, 1, 0);
    wait_cycles(2);
    for (int index = 0; index < 36; index++)
      send_tas(index % 4, addr, index % 32, ST_LOCAL, 1, 1);
    wait_quiet();
    if (u_memory.count_of(addr) != 1)
      fail($sformatf("waiters behind a fill sent %0d memory requests, 1 expected", u_memory.count_of(addr)));

    // requests around a fill
    u_memory.set_latency(12, 12);
    for (int delay = 0; delay < 12; delay++) begin
      addr = POOL_BASE + 40'h4900 + 40'(delay * 3);
      send_for(0, addr, (64'd1 << (delay + 1)) | 64'h1, ST_FORWARDED);
      wait_cycles(delay + 10);
      send_tas(1, addr, 0, ANY_STATUS, 1, 1);
      send_for(2, addr, 64'h1);
      send_tas(3, addr, 63 - delay);
      wait_quiet();
    end

    // two lanes on one word
    u_memory.set_latency(10, 40);
    for (int round = 0; round < 4; round++) begin
      bit [ADDR_W-1:0] word;
      word = POOL_BASE + 40'h5000 + 40'(round * 3);
      if (round % 2)
        cache_word(word, random64() | 64'h1);
      send_for(0, word, sparse_mask());
      wait_cycles(1);
      send_for(1, word, sparse_mask());
      send_tas(2, word, random_below(64));
      send_tas(3, word, random_below(64));
      wait_quiet();
    end

    // every lane on two words
    for (int round = 0; round < 2; round++) begin
      hot_a = POOL_BASE + 40'h6100 + 40'(round * 16);
      hot_b = hot_a + 40'h8;
      for (int step = 0; step < 8; step++)
        for (int lane = 0; lane < 4; lane++) begin
          bit [ADDR_W-1:0] word;
          word = random_below(2) ? hot_a : hot_b;
          if (random_below(2))
            send_tas(lane, word, random_below(64));
          else
            send_for(lane, word, sparse_mask());
        end
      wait_quiet();
    end

    // busy slice, late lane
    u_memory.set_latency(6, 12);
    storm_words.delete();
    for (int index = 0; index < 64; index++) begin
      bit [ADDR_W-1:0] word;
      word = slice_word(POOL_BASE + 40'h9000, 3, index);
      storm_words.push_back(word);
      send_for(index % 4, word, sparse_mask(), ST_FORWARDED);
    end
    wait_quiet();
    begin
      longint start_acks, start_cycle;
      storm_expect = ST_LOCAL;
      lane_generator[0] = GEN_STORM;
      lane_generator[2] = GEN_STORM;
      lane_generator[3] = GEN_STORM;
      wait_cycles(40);
      storm(60);
      start_acks  = all_acks;
      start_cycle = cycle;
      wait_cycles(400);
      $display("one slice: %0d acknowledges per 1,000 cycles",
               (all_acks - start_acks) * 1000 / (cycle - start_cycle));
      stop_generators();
      wait_quiet();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------- puts and fences
  task automatic test_puts_fences();
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] value, kept;
    bit [19:0]       key;
    setup_regions();
    u_memory.set_latency(30, 60);

    // puts against cached words
    for (int round = 0; round < 4; round++) begin
      int cleared, other;
      addr  = POOL_BASE + 40'h6000 + 40'(round * 9);
      value = random64() | 64'h0000_0F00_F000_000F;
      cache_word(addr, value);
      cleared = set_bit_of(value);
      other   = set_bit_of(value & ~(64'd1 << cleared));
      kept    = value & ~(64'd1 << cleared) & ~(64'd1 << other);
      put_word(addr, kept, 200);
      if (round % 2 == 1)
        for (int step = 0; step < 3; step++)
          send_tas(step, addr, cleared);
      wait_pf_all();
      if (round % 2 == 0) begin
        send_tas(0, addr, cleared, ST_FORWARDED, 1, 0);
      end else begin
        for (int lane = 0; lane < 4; lane++)
          send_tas(lane, addr, cleared);
        send_for(1, addr, set_bits_of(kept));
      end
      wait_quiet();
      send_tas(2, addr, other, ST_FORWARDED, 1, 0);
      wait_quiet();
    end

    // put against an outstanding miss
    u_memory.set_latency(150, 150);
    for (int round = 0; round < 2; round++) begin
      addr  = POOL_BASE + 40'h6200 + 40'(round * 5);
      value = random64() | 64'h10;
      u_memory.poke(addr, value);
      send_for(round, addr, sparse_mask() & ~value | 64'h100, ST_FORWARDED);
      wait_cycles(30);
      if (round == 1)
        send_tas(3, addr, clear_bit_of(value | 64'h100));
      wait_cycles(10);
      put_word(addr, 64'd0);
      wait_quiet();
      send_tas(0, addr, 4, ST_FORWARDED, 1, 0);
      wait_quiet();
    end

    // puts behind busy acknowledges
    u_memory.set_latency(8, 8);
    storm_words.delete();
    for (int index = 0; index < 48; index++) begin
      addr = slice_word(POOL_BASE + 40'hB000, 2, index);
      storm_words.push_back(addr);
      send_for(index % 4, addr, sparse_mask(), ST_FORWARDED);
    end
    wait_quiet();
    storm_expect = ST_LOCAL;
    for (int lane = 1; lane < 4; lane++)
      lane_generator[lane] = GEN_STORM;
    for (int delay = 0; delay < 16; delay++) begin
      addr = slice_word(POOL_BASE + 40'hC000, 2, delay);
      send_for(0, addr, sparse_mask(), ST_FORWARDED);
      wait_cycles(delay);
      put_word(addr, random64());
      wait_pf_all();
    end
    stop_generators();
    wait_quiet();

    // fences against requests in flight
    u_memory.set_latency(100, 200);
    for (int index = 0; index < 40; index++)
      send(index % 4, OP_FOR, 4'd5, fresh_word(), sparse_mask(), ST_FORWARDED);
    wait_cycles(20);
    fence(5);
    fence(6, 60);
    wait_cycles(5);
    send(0, OP_TAS, 4'd7, fresh_word(), 64'd9, ST_FORWARDED);
    fence(7);
    wait_quiet();

    // second fence of one initiator
    addr = POOL_BASE + 40'h6300;
    cache_word(addr, 64'hFF);
    for (int index = 0; index < 20; index++)
      send(index % 4, OP_FOR, 4'd8, fresh_word(), sparse_mask(), ST_FORWARDED);
    wait_cycles(10);
    fence(8);
    fence(8);
    put_word(addr, 64'h0F);
    fence(10);
    wait_quiet();
    send_tas(1, addr, 6, ST_FORWARDED, 1, 0);
    wait_quiet();

    // reserved put/fence types
    addr = POOL_BASE + 40'h6400;
    cache_word(addr, 64'hF0F0);
    for (int index = 0; index < 12; index++)
      send(index % 4, OP_FOR, 4'd11, fresh_word(), sparse_mask(), ST_FORWARDED);
    wait_cycles(10);
    send_pf(2'd2, 4'd11, addr, 0, 40, key);
    send_pf(2'd3, 4'd11, addr, 0, 40, key);
    wait_pf(key);
    send_for(2, addr, 64'h00F0, ST_LOCAL, 1, 64'hF0F0);
    wait_quiet();

    // put to an idle word
    put_word(POOL_BASE + 40'h6500, 64'h3, 100);
    wait_quiet();
    send_tas(0, POOL_BASE + 40'h6500, 1, ST_FORWARDED, 1, 1);
    wait_quiet();
    send_tas(1, POOL_BASE + 40'h6500, 2, ST_FORWARDED, 1, 0);
    wait_quiet();

    // pending table of slice 0
    u_memory.set_latency(5, 20);
    puts_on_full_table();
    waiters_on_every_entry();

    // random puts and fences
    u_memory.set_latency(5, 80);
    make_mix_pool();
    for (int lane = 0; lane < 4; lane++) begin
      offer_per_mille[lane] = 500;
      lane_generator[lane]  = GEN_MIX;
    end
    pf_per_mille = 60;
    pf_generator = 1;
    wait_cycles(2000);
    stop_generators();
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------- pending table
  // Words of slice 0 in distinct sets. One lane sends them, so the slice
  // takes its entries in the order of the requests.
  function automatic bit [ADDR_W-1:0] table_word(int round, int index);
    return slice_word(TABLE_BASE, 0, round * 256 + index * 5);
  endfunction

  task automatic wait_memory_requests(input int unsigned since, input int count);
    int waited;
    waited = 0;
    while (u_memory.requests_total - since < count) begin
      wait_cycles(1);
      if (++waited > 5000) begin
        fail($sformatf("%0d of %0d memory requests sent", u_memory.requests_total - since, count));
        break;
      end
    end
  endtask

  // Thirty-two forwarded misses fill the table, and a put of each word
  // reaches it while its request is outstanding, the responses 40 cycles
  // apart. A marked response does not fill, so the word's bits are
  // forwarded after the put.
  task automatic puts_on_full_table();
    bit [ADDR_W-1:0] words[32];
    bit [WORD_W-1:0] masks[32], kept[32];
    bit [19:0]       keys[32];
    int unsigned     requests_then;
    requests_then = u_memory.requests_total;
    for (int index = 0; index < 32; index++) begin
      words[index] = table_word(0, index);
      masks[index] = sparse_mask();
      kept[index]  = random64() & ~masks[index];
      u_memory.fix_latency(words[index], 300 + 40 * index);
      send_for(0, words[index], masks[index], ST_FORWARDED, 1, u_memory.peek(words[index]));
    end
    wait_memory_requests(requests_then, 32);
    u_memory.latency_of.delete();
    for (int index = 0; index < 32; index++)
      send_pf(PF_PUT, 4'd9, words[index], kept[index], -1, keys[index]);
    for (int index = 0; index < 32; index++) begin
      wait_pf(keys[index]);
      send_for(1 + index % 3, words[index], masks[index], ST_FORWARDED, 1, kept[index]);
    end
    wait_quiet();
  endtask

  // A forwarded request and a waiter of its word whose bits the response
  // does not set, so the waiter is replayed and forwarded.
  task automatic waiter_pair(input bit [ADDR_W-1:0] addr, input int latency,
                             output bit [WORD_W-1:0] value, output bit [WORD_W-1:0] first_mask,
                             output bit [WORD_W-1:0] waiter_mask, output bit [21:0] first_key,
                             input bit put_follows = 0);
    value       = random64() & 64'h00FF_FFFF_FFFF_FFFF;
    first_mask  = (sparse_mask() & 64'h00FF_FFFF_FFFF_FFFF) | 64'h1;
    waiter_mask = 64'h0100_0000_0000_0000 << random_below(8);
    u_memory.poke(addr, value);
    u_memory.fix_latency(addr, latency);
    send_for(0, addr, first_mask, ST_FORWARDED, 1, value);
    first_key = last_key;
    send_for(0, addr, waiter_mask, ST_FORWARDED, !put_follows, value | first_mask);
  endtask

  // Waiters take the odd entries, then, behind a first entry that frees
  // early, entry 0 and the even entries. In the second table every word
  // but the first and the last gets a put while its waiter waits, after
  // the first waiter was replayed. A waiter is not marked, so its response
  // fills, unless the put came too late to be sure of it.
  task automatic waiters_on_every_entry();
    bit [ADDR_W-1:0] words[16], addr;
    bit [WORD_W-1:0] values[16], first_masks[16], waiter_masks[16], kept[16], extra_mask;
    bit [21:0]       first_keys[16];
    bit [19:0]       put_keys[16];
    int unsigned     requests_then;
    int              sure;

    // odd entries
    requests_then = u_memory.requests_total;
    for (int index = 0; index < 16; index++) begin
      words[index] = table_word(1, index);
      waiter_pair(words[index], 150 + 10 * index, values[index], first_masks[index], waiter_masks[index],
                  first_keys[index]);
    end
    wait_memory_requests(requests_then, 16);
    u_memory.latency_of.delete();
    wait_quiet();
    for (int index = 0; index < 16; index++)
      send_for(1 + index % 3, words[index], waiter_masks[index], ST_LOCAL, 1,
               values[index] | first_masks[index] | waiter_masks[index]);
    wait_quiet();

    // entry 0 and even entries
    requests_then = u_memory.requests_total;
    addr = table_word(2, 31);
    u_memory.fix_latency(addr, 20);
    send_for(0, addr, sparse_mask(), ST_FORWARDED, 1, u_memory.peek(addr));
    words[0] = table_word(2, 0);
    waiter_pair(words[0], 250, values[0], first_masks[0], waiter_masks[0], first_keys[0]);
    wait_cycles(100);

    // another bit of the top byte, behind the first waiter
    extra_mask = 64'h0100_0000_0000_0000 << ((random_below(7) + 1 + $clog2(waiter_masks[0]) - 56) % 8);
    send_for(0, words[0], extra_mask, ST_FORWARDED, 1, values[0] | first_masks[0] | waiter_masks[0]);
    for (int index = 1; index < 16; index++) begin
      words[index] = table_word(2, index);
      waiter_pair(words[index], 300 + 40 * index, values[index], first_masks[index], waiter_masks[index],
                  first_keys[index], index < 15);
    end
    wait_memory_requests(requests_then, 17);
    u_memory.latency_of.delete();
    for (int index = 1; index < 15; index++) begin
      kept[index] = random64() & 64'h00FF_FFFF_FFFF_FFFF;
      send_pf(PF_PUT, 4'd9, words[index], kept[index], -1, put_keys[index]);
    end
    wait_quiet();

    sure = 0;
    send_for(1, words[0], waiter_masks[0] | extra_mask, ST_LOCAL, 1,
             values[0] | first_masks[0] | waiter_masks[0] | extra_mask);
    send_for(2, words[15], waiter_masks[15], ST_LOCAL, 1, values[15] | first_masks[15] | waiter_masks[15]);
    for (int index = 1; index < 15; index++) begin
      if (pf_accept_cycle_of[put_keys[index]] + 30 < ack_cycle_of[first_keys[index]]) begin
        sure++;
        send_for(1 + index % 3, words[index], waiter_masks[index], ST_LOCAL, 1, kept[index] | waiter_masks[index]);
      end else begin
        send_for(1 + index % 3, words[index], waiter_masks[index]);
      end
    end
    wait_quiet();
    $display("waiters: %0d of 14 puts reached their word 30 cycles before its response", sure);
  endtask

  function automatic bit [ADDR_W-1:0] fresh_word();
    bit [ADDR_W-1:0] addr;
    addr       = fresh_next;
    fresh_next = fresh_next + 1'b1;
    return addr;
  endfunction

  // Twelve words share one slice and one set, so they evict each other.
  function automatic void make_mix_pool();
    mix_words.delete();
    for (int index = 0; index < 12; index++)
      mix_words.push_back(POOL_BASE + 40'h11 + (40'(index) << 11));
    for (int index = 0; index < 16; index++)
      mix_words.push_back(POOL_BASE + 40'h2000 + 40'(random_below(4096)));
    for (int index = 0; index < 6; index++)
      mix_words.push_back(HIGH_BASE + 40'(random_below(65536)));
    mix_words.push_back(MAIN_LIMIT);
    mix_words.push_back(MAIN_BASE);
    mix_words.push_back(MAIN_BASE - 1);
    mix_words.push_back(MAIN_LIMIT + 1);
    mix_words.push_back(UNREG_BASE + 40'h1234);
    mix_words.push_back(HIGH_LIMIT + 1);
  endfunction

  // ---------------------------------------------------------------- regions and errors
  task automatic test_regions_errors();
    bit [ADDR_W-1:0] words[$];
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] value;
    int              probed[$];
    setup_regions();
    u_memory.set_latency(6, 20);

    // error flood during a storm
    warm_words(1024, STORM_BASE);
    unreg_per_mille    = 250;
    reserved_per_mille = 150;
    storm_expect       = ST_LOCAL;
    begin
      longint start_acks, start_cycle;
      storm(100, 4, GEN_STORM_ERRORS);
      start_acks  = all_acks;
      start_cycle = cycle;
      wait_cycles(800);
      $display("error flood: %0d acknowledges per 1,000 cycles",
               (all_acks - start_acks) * 1000 / (cycle - start_cycle));
    end
    stop_generators();
    wait_quiet();
    unreg_per_mille    = 0;
    reserved_per_mille = 0;

    // region rewrite over a cleared bitmap
    set_region(REGION_REWRITE, REWRITE_BASE, REWRITE_LIMIT, 1);
    for (int index = 0; index < 16; index++) begin
      addr = REWRITE_BASE + 40'(index * 7);
      words.push_back(addr);
      u_memory.poke(addr, random64() | 64'h1);
      send(index % 4, OP_FOR, 4'd12, addr, set_bits_of(u_memory.peek(addr)), ST_FORWARDED);
    end
    wait_quiet();
    foreach (words[index])
      send(index % 4, OP_TAS, 4'd12, words[index], 0, ST_LOCAL, 1, 1);
    wait_quiet();
    fence(12);
    wait_quiet();
    storm_expect      = ANY_STATUS;
    lane_generator[0] = GEN_STORM;
    lane_generator[1] = GEN_STORM;
    foreach (words[index])
      u_memory.poke(words[index], 64'd0);
    clear_region(REGION_REWRITE);
    send(2, OP_TAS, 4'd12, words[0], 0, ST_UNREG, 1, 0);
    wait_cycles(30);
    set_region(REGION_REWRITE, REWRITE_BASE, REWRITE_LIMIT, 1);
    foreach (words[index])
      send(2 + index % 2, OP_TAS, 4'd12, words[index], 0, ST_FORWARDED, 1, 0);
    wait_cycles(100);
    stop_generators();
    wait_quiet();
    fence(12);
    wait_quiet();
    clear_region(REGION_REWRITE);

    // flush register
    addr = POOL_BASE + 40'h7100;
    cache_word(addr, 64'hC0DE);
    send_tas(1, addr, 1, ST_LOCAL, 1, 1);
    wait_quiet();
    reg_write_word(REG_FLUSH, 32'h1);
    send_tas(1, addr, 2, ST_FORWARDED, 1, 1);
    wait_quiet();

    // Words that share slice and set with a cached word, four at a time.
    // Each flips one tag bit and the same bit of another byte, which keeps
    // the hash at any slice count.
    u_memory.set_latency(4, 8);
    set_region(5, 40'h00_0000_0000, 40'hFF_FFFF_FFFF, 1);
    addr  = 40'h01_4000_0123;
    value = 64'hFFFF_0000_FFFF_0001;
    u_memory.poke(addr, value);
    for (int round = 0; round < 8; round++) begin
      send(0, OP_FOR, 4'd13, addr, 64'h1);
      wait_quiet();
      for (int lane = 0; lane < 4; lane++) begin
        bit [ADDR_W-1:0] alias_addr;
        int              bit_index;
        bit_index  = 8 + round * 4 + lane;
        alias_addr = addr ^ (40'd1 << bit_index) ^ (40'd1 << (bit_index < 32 ? bit_index + 8 : bit_index - 8));
        if (slice_of(alias_addr) != slice_of(addr) || alias_addr[7:0] != addr[7:0])
          fail($sformatf("bench alias %h leaves the slice or set of %h", alias_addr, addr));
        u_memory.poke(alias_addr, 64'd0);
        send(lane, OP_TAS, 4'd13, alias_addr, 64'd0, ST_FORWARDED, 1, 0);
      end
      wait_quiet();
    end
    fence(13);
    wait_quiet();
    clear_region(5);

    // region bounds
    set_region(3, 40'h9F_FFFF_FFF0, 40'hA0_0000_000F, 1);
    set_region(6, 40'h86_0606_0600, 40'h86_0606_06DD, 1);
    set_region(11, 40'h8B_0B0B_0B00, 40'h8B_0B0B_0B00, 1);
    set_region(15, 40'h8F_0F0F_0F00, 40'h8F_0F0F_0FFF, 1);
    probed = '{0, 1, 3, 6, 11, 15};
    foreach (probed[index]) begin
      bit [ADDR_W-1:0] base, limit;
      int              region;
      region = probed[index];
      base   = {model.region_regs[region][1][7:0], model.region_regs[region][0]};
      limit  = {model.region_regs[region][3][7:0], model.region_regs[region][2]};
      send(region % 4, OP_TAS, 4'd14, base - 1, 64'(region), ST_UNREG, 1, 0);
      send((region + 1) % 4, OP_TAS, 4'd14, base, 64'(region + 1));
      send((region + 2) % 4, OP_TAS, 4'd14, limit, 64'(region + 2));
      send((region + 3) % 4, OP_TAS, 4'd14, limit + 1, 64'(region), ST_UNREG, 1, 0);
    end
    wait_quiet();
    send(0, OP_TAS, 4'd14, 40'h9F_FFFF_FFFF, 1, ST_FORWARDED);
    send(1, OP_TAS, 4'd14, 40'hA0_0000_0000, 1, ST_FORWARDED);
    send(2, OP_FOR, 4'd14, 40'hA0_0000_0010, 1, ST_UNREG, 1, 0);
    send(3, OP_FOR, 4'd14, 40'h9F_FFFF_FFEF, 1, ST_UNREG, 1, 0);
    wait_quiet();

    // inverted and invalid regions
    fence(14);
    wait_quiet();
    set_region(6, 40'h86_0606_06DE, 40'h86_0606_0600, 1);
    clear_region(11);
    send(0, OP_TAS, 4'd14, 40'h86_0606_06DE, 1, ST_UNREG, 1, 0);
    send(1, OP_TAS, 4'd14, 40'h86_0606_0600, 1, ST_UNREG, 1, 0);
    send(2, OP_TAS, 4'd14, 40'h8B_0B0B_0B00, 1, ST_UNREG, 1, 0);
    send(3, OP_FOR, 4'd14, 40'h86_0606_0650, 1, ST_UNREG, 1, 0);
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_registers();
    bit [31:0]       written[16][4];
    bit [15:0]       unmapped[$];
    bit [ADDR_W-1:0] addr;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_GENTH, 32'd512);
    reg_expect(REG_NLOCAL, 0);
    reg_expect(REG_NFWD, 0);
    reg_expect(REG_NERR, 0);
    for (int field = 0; field < 4; field++)
      reg_expect(region_addr(field * 5, field), 32'd0);

    // region registers
    for (int region = 0; region < 16; region++)
      for (int field = 0; field < 4; field++) begin
        written[region][field] = 32'(random64());
        if (field == 3)
          written[region][field][31] = (region % 3 == 0);
        reg_write_word(region_addr(region, field), written[region][field]);
      end
    for (int region = 0; region < 16; region++)
      for (int field = 0; field < 4; field++)
        reg_expect(region_addr(region, field), written[region][field] & model.region_field_mask(field));
    for (int region = 0; region < 16; region += 5)
      for (int field = 0; field < 4; field++) begin
        reg_write_word(region_addr(region, field), ~written[region][field]);
        reg_expect(region_addr(region, field), ~written[region][field] & model.region_field_mask(field));
      end
    for (int region = 0; region < 16; region++)
      clear_region(region);

    // threshold register
    reg_write_word(REG_GENTH, 32'hFFFF_FC01);
    reg_expect(REG_GENTH, 32'h0000_0001);
    reg_write_word(REG_GENTH, 32'h0000_0155);
    reg_expect(REG_GENTH, 32'h0000_0155);
    reg_write_word(REG_GENTH, 32'h0000_02AA);
    reg_expect(REG_GENTH, 32'h0000_02AA);

    // unmapped addresses and read-only registers
    unmapped = '{16'h000C, 16'h001C, 16'h0020, 16'h00FC, 16'h0200, 16'h0404, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'd0);
    end
    reg_write_word(REG_ID, 32'd0);
    reg_write_word(REG_NLOCAL, 32'h1234);
    reg_write_word(REG_NFWD, 32'h1234);
    reg_write_word(REG_NERR, 32'h1234);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_GENTH, 32'h0000_02AA);
    check_counters();
    reg_expect(region_addr(15, 3), 32'd0);

    // slow host holds reg_req
    reg_hold = 4;
    reg_expect(REG_ID, ID_VALUE);
    reg_write_word(REG_GENTH, 32'd512);
    reg_hold = 0;

    // counters after known traffic
    setup_regions(0);
    u_memory.set_latency(6, 20);
    for (int index = 0; index < 8; index++) begin
      addr = POOL_BASE + 40'h40 + 40'(index);
      u_memory.poke(addr, random64() | 64'h1);
      send_for(index % 4, addr, 64'h1, ST_FORWARDED);
    end
    wait_quiet();
    for (int index = 0; index < 8; index++)
      send_tas(index % 4, POOL_BASE + 40'h40 + 40'(index), 0, ST_LOCAL, 1, 1);
    for (int index = 0; index < 5; index++)
      send(index % 4, OP_FOR, 4'd1, UNREG_BASE + 40'(index), 64'h1, ST_UNREG, 1, 0);
    for (int index = 0; index < 3; index++)
      send(index % 4, 2'd2 + 2'(index % 2), 4'd1, POOL_BASE + 40'(index), 64'h1, ST_ERROR, 1, 0);
    addr = POOL_BASE + 40'h55;
    u_memory.force_errors(addr, 1);
    send_for(3, addr, 64'h8, ST_ERROR, 1, 0);
    wait_quiet();
    check_counters();

    // summary generations
    check_generations();
    generation_rounds(25);

    // counters during traffic
    warm_words(256, STORM_BASE);
    storm_expect = ST_LOCAL;
    storm(10, 2);
    lane_generator[2] = GEN_MISSES;
    misses_left       = 1 << 30;
    for (int index = 0; index < 2; index++) begin
      check_counter_range(REG_NLOCAL);
      check_counter_range(REG_NFWD);
      check_counter_range(REG_NERR);
    end
    stop_generators();
    misses_left = 0;
    wait_quiet();
    check_counters();
  endtask

  // Fills of one slice. A word stays in the summary for at least
  // threshold - 1 later inserts and has left it after 2 x threshold.
  task automatic fill_slice(input int slice, input int first, input int count);
    for (int index = first; index < first + count; index++)
      cache_word(slice_word(POOL_BASE + 40'hA000, slice, index), random64() | 64'h1);
  endtask

  task automatic probe_slice(input int slice, input int index, input int expect_status);
    send_tas(1, slice_word(POOL_BASE + 40'hA000, slice, index), 0, expect_status, 1, 1);
    wait_quiet();
  endtask

  task automatic fresh_generation();
    fence(15);
    fence(15);
    wait_quiet();
    wait_cycles(10);
  endtask

  task automatic check_generations();
    reg_write_word(REG_GENTH, 32'd1);
    fresh_generation();
    fill_slice(5, 0, 3);
    probe_slice(5, 0, ST_FORWARDED);

    reg_write_word(REG_GENTH, 32'd0);
    fresh_generation();
    fill_slice(5, 10, 3);
    probe_slice(5, 10, ST_FORWARDED);

    reg_write_word(REG_GENTH, 32'd2);
    fresh_generation();
    fill_slice(5, 20, 2);
    probe_slice(5, 20, ST_LOCAL);

    reg_write_word(REG_GENTH, 32'd3);
    fresh_generation();
    fill_slice(5, 30, 3);
    probe_slice(5, 30, ST_LOCAL);
    fill_slice(5, 33, 6);
    probe_slice(5, 30, ST_FORWARDED);

    reg_write_word(REG_GENTH, 32'd512);
    fresh_generation();
    fill_slice(6, 40, 1);
    fence(15);
    wait_quiet();
    wait_cycles(10);
    probe_slice(6, 40, ST_LOCAL);
    fence(15);
    wait_quiet();
    wait_cycles(10);
    probe_slice(6, 40, ST_FORWARDED);
  endtask

  // Rounds of four fills a slice at GENTH 4, so that each batch of fills
  // lands in one generation. New words are probed while positive, and the
  // words of the round before once their generation is cleared, which
  // refills them, and again after the refill.
  task automatic generation_batch(input bit [ADDR_W-1:0] words[MAX_SLICES][4], input bit set_only);
    for (int index = 0; index < 4; index++)
      for (int slice = 0; slice < num_slices; slice++)
        cache_request((index * num_slices + slice) % 4, words[slice][index], set_only, 1);
    wait_quiet();
  endtask

  task automatic generation_rounds(input int rounds);
    bit [ADDR_W-1:0] fresh[MAX_SLICES][4];
    bit [ADDR_W-1:0] previous[MAX_SLICES][4];
    u_memory.set_latency(4, 12);
    reg_write_word(REG_GENTH, 32'd4);
    cache.threshold = 4;
    reg_write_word(REG_FLUSH, 32'h1);
    cache.flush();
    for (int round = 0; round < rounds; round++) begin
      for (int slice = 0; slice < num_slices; slice++)
        for (int index = 0; index < 4; index++)
          fresh[slice][index] = slice_word(ROUNDS_BASE, slice, round * 4 + index);
      generation_batch(fresh, 0);
      generation_batch(fresh, 1);
      if (round > 0) begin
        generation_batch(previous, 1);
        generation_batch(previous, 1);
      end
      previous = fresh;
    end
    reg_write_word(REG_GENTH, 32'd512);
    cache.threshold = 512;
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic test_core_reset();
    bit [ADDR_W-1:0] addr;
    bit [WORD_W-1:0] value;
    setup_regions();
    u_memory.set_latency(20, 120);

    // cached word for a lost put
    addr  = POOL_BASE + 40'h7777;
    value = 64'h0000_0000_0000_8421;
    cache_word(addr, value);
    send_tas(0, addr, 5, ST_LOCAL, 1, 1);
    wait_quiet();

    make_mix_pool();
    for (int lane = 0; lane < 4; lane++) begin
      offer_per_mille[lane] = 700;
      lane_generator[lane]  = GEN_MIX;
    end
    pf_per_mille = 40;
    pf_generator = 1;
    wait_cycles(400);
    pf_generator = 0;
    wait_cycles(2);
    pf_queue.delete();
    put_word(addr, value & ~64'h20);
    while (pf_queue.size() != 0 || pf_valid && pf_ready !== 1'b1)
      wait_cycles(1);
    wait_cycles(1);

    // mid-traffic core reset
    fork
      core_reset(24, 0.31);
      begin
        wait_cycles(4);
        set_region(9, 40'h99_0000_0000, 40'h99_0000_FFFF, 1);
      end
      begin
        wait_cycles(2);
        stop_generators();
        for (int lane = 0; lane < 4; lane++)
          lane_queue[lane].delete();
        wait_cycles(8);
        for (int lane = 0; lane < 4; lane++)
          send(lane, OP_TAS, 4'd3, POOL_BASE + 40'(lane * 5), 1, ST_UNREG, 1, 0);
        fence(3, 60);
      end
    join
    wait_quiet();
    reg_expect(region_addr(9, 1), 32'h0000_0099);
    reg_expect(region_addr(9, 3), 32'h8000_0099);
    reg_expect(region_addr(0, 3), 32'd0);
    reg_expect(REG_GENTH, 32'd512);
    check_counters();
    clear_region(9);

    // no answer from before reset
    setup_regions();
    send_tas(1, addr, 5, ST_FORWARDED, 1, 0);
    wait_quiet();
    for (int initiator = 0; initiator < NUM_INITS; initiator++)
      fence(initiator, 60);
    wait_quiet();

    // short unaligned reset
    for (int lane = 0; lane < 4; lane++)
      lane_generator[lane] = GEN_MIX;
    pf_generator = 1;
    wait_cycles(300);
    fork
      begin
        @(negedge clk);
        #0.2 rst_n = 1'b0;
        #1.3 rst_n = 1'b1;
      end
      begin
        wait_cycles(1);
        stop_generators();
        for (int lane = 0; lane < 4; lane++)
          lane_queue[lane].delete();
        pf_queue.delete();
        send(lane_of_cycle(), OP_FOR, 4'd2, POOL_BASE + 40'h10, 64'h1, ST_UNREG, 1, 0);
        fence(2, 60);
      end
    join
    wait_quiet();
    setup_regions();
    for (int lane = 0; lane < 4; lane++)
      lane_generator[lane] = GEN_MIX;
    pf_generator = 1;
    wait_cycles(300);
    stop_generators();
    wait_quiet();
    check_counters();
  endtask

  function automatic int lane_of_cycle();
    return int'(cycle % 4);
  endfunction

  // ---------------------------------------------------------------- register reset
  task automatic register_reset(input int reg_cycles, input real offset_ns);
    @(posedge reg_clk);
    #(offset_ns);
    reg_abandon = 1;
    reg_rst_n   = 1'b0;
    reg_req     = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n   = 1'b1;
    reg_abandon = 0;
  endtask

  task automatic test_reg_reset();
    bit [31:0] data;
    longint    acks_then;
    setup_regions(0);
    u_memory.set_latency(10, 40);
    warm_words(512, STORM_BASE);
    storm_expect = ST_LOCAL;
    for (int lane = 0; lane < 3; lane++)
      lane_generator[lane] = GEN_STORM;
    misses_left       = 1 << 30;
    lane_generator[3] = GEN_MISSES;
    wait_cycles(100);

    // reset during a write of the threshold
    acks_then = all_acks;
    fork
      begin
        bit [31:0] ignored;
        bit        done;
        reg_access(1, REG_GENTH, 32'h155, ignored, done);
      end
      register_reset(5, 2.7);
    join
    if (all_acks - acks_then < 100)
      fail($sformatf("traffic stalled during a register reset: %0d acknowledges", all_acks - acks_then));
    reg_expect(REG_ID, ID_VALUE);
    reg_read_word(REG_GENTH, data);
    if (data != 32'd512 && data != 32'h155)
      fail($sformatf("abandoned threshold write left %h", data));
    reg_expect(region_addr(REGION_MAIN, 3), {1'b1, 23'd0, MAIN_LIMIT[39:32]});
    check_counter_range(REG_NLOCAL);

    // reset with the port idle, then a write in the first cycle
    acks_then = all_acks;
    register_reset(3, 6.1);
    reg_write_word(REG_GENTH, 32'h0AB);
    reg_expect(REG_GENTH, 32'h0AB);
    if (all_acks - acks_then < 100)
      fail("traffic stalled around a register reset");

    // reset during a read
    fork
      begin
        bit [31:0] ignored;
        bit        done;
        reg_access(0, REG_NLOCAL, 0, ignored, done);
      end
      register_reset(2, 4.9);
    join
    reg_expect(REG_ID, ID_VALUE);
    reg_write_word(REG_GENTH, 32'd512);
    stop_generators();
    misses_left = 0;
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------- memory errors and back-pressure
  task automatic test_memory_errors();
    bit [ADDR_W-1:0] addr, first_words[$];
    bit [WORD_W-1:0] value;
    int unsigned     requests_then;
    bit [31:0]       forwarded_then;
    setup_regions();

    // error with waiters
    u_memory.set_latency(80, 80);
    for (int round = 0; round < 3; round++) begin
      addr  = POOL_BASE + 40'h8000 + 40'(round * 11);
      value = random64() & ~64'h8000_0000_0000_0001;
      u_memory.poke(addr, value);
      u_memory.force_errors(addr, 1);
      send_for(0, addr, 64'h1, ST_ERROR, 1, 0);
      wait_cycles(12);
      send_tas(1, addr, 63, ST_FORWARDED, 1, 0);
      send_for(2, addr, (value & ~(value - 1)) | 64'h1, ST_FORWARDED);
      wait_quiet();
      if (u_memory.peek(addr) != (value | 64'h8000_0000_0000_0001))
        fail($sformatf("memory of %h holds %h after an error response", addr, u_memory.peek(addr)));
      if (u_memory.count_of(addr) != 3)
        fail($sformatf("%0d memory requests for %h, 3 expected", u_memory.count_of(addr), addr));
    end

    // errors on a cached word
    addr  = POOL_BASE + 40'h8100;
    value = 64'h0000_FFFF_0000_00F0;
    cache_word(addr, value);
    u_memory.force_errors(addr, 2);
    send_tas(0, addr, 2, ST_ERROR, 1, 0);
    wait_cycles(12);
    send_tas(1, addr, 2, ST_ERROR, 1, 0);
    send_tas(2, addr, 4, ST_LOCAL, 1, 1);
    wait_quiet();
    send_tas(3, addr, 2, ST_FORWARDED, 1, 0);
    send_tas(0, addr, 32, ST_LOCAL, 1, 1);
    wait_quiet();

    // memory-request ready held low
    u_memory.set_latency(60, 90);
    requests_then  = u_memory.requests_total;
    forwarded_then = model.count_forwarded;
    for (int index = 0; index < 24; index++) begin
      addr = fresh_word();
      first_words.push_back(addr);
      u_memory.poke(addr, 64'h0000_0000_0000_FF00);
      send_for(index % 4, addr, 64'h3, ST_FORWARDED, 1, 64'hFF00);
    end
    while (u_memory.requests_total - requests_then < 24)
      wait_cycles(1);
    u_memory.hold_ready_low = 1;
    foreach (first_words[index])
      send_tas(index % 4, first_words[index], 40, ST_FORWARDED, 1, 0);
    for (int index = 0; index < 160; index++)
      send_for(index % 4, fresh_word(), sparse_mask(), ST_FORWARDED);
    wait_cycles(300);
    if (model.count_forwarded - forwarded_then < 24)
      fail($sformatf("%0d of 24 responses acknowledged while memory-request ready was low",
                     model.count_forwarded - forwarded_then));
    wait_cycles(500);
    u_memory.hold_ready_low = 0;
    wait_quiet();
    if (u_memory.requests_total - requests_then != 24 + 24 + 160)
      fail($sformatf("%0d memory requests, %0d expected", u_memory.requests_total - requests_then, 24 + 24 + 160));

    // random errors and back-pressure on a busy pool
    u_memory.set_latency(5, 150);
    u_memory.ready_per_mille = 700;
    u_memory.gap_per_mille   = 200;
    u_memory.error_per_mille = 20;
    make_mix_pool();
    for (int lane = 0; lane < 4; lane++) begin
      offer_per_mille[lane] = 800;
      lane_generator[lane]  = GEN_MIX;
    end
    pf_per_mille = 20;
    pf_generator = 1;
    wait_cycles(2000);
    stop_generators();
    wait_quiet();
    u_memory.error_per_mille = 0;
    check_counters();
  endtask

  // ---------------------------------------------------------------- random mix
  task automatic test_random_mix();
    setup_regions();
    garble          = 1;
    u_memory.garble = 1;
    u_memory.set_latency(random_range(1, 20), random_range(30, 160));
    u_memory.ready_per_mille = random_range(500, 1000);
    u_memory.gap_per_mille   = random_range(0, 300);
    u_memory.error_per_mille = random_range(0, 30);
    make_mix_pool();
    for (int lane = 0; lane < 4; lane++) begin
      offer_per_mille[lane] = random_range(300, 1000);
      lane_generator[lane]  = GEN_MIX;
    end
    pf_per_mille = random_range(5, 40);
    pf_generator = 1;
    for (int round = 0; round < 12; round++) begin
      case (random_below(4))
        0:       reg_write_word(REG_FLUSH, 32'(random64()));
        1:       reg_write_word(REG_GENTH, 32'(random_range(0, 8)));
        2:       reg_write_word(REG_GENTH, 32'd512);
        default: check_counter_range(REG_NFWD);
      endcase
      wait_cycles(random_range(200, 500));
    end
    stop_generators();
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_hit_storm";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
`ifdef AMF_NUM_SLICES
    num_slices = `AMF_NUM_SLICES;
`endif

    start_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload_hit_storm":         test_hit_storm();
      "hit_latency":                test_hit_latency();
      "all_miss":                   test_all_miss();
      "hot_word":                   test_hot_word();
      "puts_fences":                test_puts_fences();
      "regions_errors":             test_regions_errors();
      "registers":                  test_registers();
      "core_reset":                 test_core_reset();
      "reg_reset":                  test_reg_reset();
      "memory_errors_backpressure": test_memory_errors();
      "random_mix":                 test_random_mix();
      default:                      fail($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
