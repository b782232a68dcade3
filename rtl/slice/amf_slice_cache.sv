// ----------------------------------------------------------------------------
// amf_slice_cache.sv : tag and data macros, valid and LRU flops
// ----------------------------------------------------------------------------

module amf_slice_cache
  import amf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                flush,
  // S0 read
  input  logic                read_tags,
  input  logic                read_data,
  input  logic [SET_W-1:0]    read_set,
  // S1 lookup
  input  logic [ADDR_W-1:0]   lookup_addr,
  output logic [NUM_WAYS-1:0] lookup_hit,
  output logic [WORD_W-1:0]   lookup_word,
  output logic [1:0]          lookup_way,
  // S2 update
  input  logic                write_slot,
  input  logic [ADDR_W-1:0]   write_addr,
  input  logic [1:0]          write_way,
  input  logic                fill,
  input  logic [WORD_W-1:0]   fill_word,
  input  logic                invalidate,
  input  logic                touch
);

  localparam int NUM_SETS = 1 << SET_W;

  logic [SET_W-1:0]                  macro_set;
  logic [SET_W-1:0]                  write_set;
  logic [NUM_WAYS*CACHE_TAG_W-1:0]   tag_read;
  logic [NUM_WAYS*CACHE_TAG_W-1:0]   tag_write;
  logic [NUM_WAYS-1:0][WORD_W-1:0]   data_read;

  logic [NUM_WAYS-1:0]               way_select;
  logic [NUM_WAYS-1:0]               fill_mask;
  logic [NUM_WAYS-1:0]               clear_mask;
  logic                              set_write;

  logic [NUM_SETS-1:0][NUM_WAYS-1:0] set_valid;
  logic [NUM_SETS-1:0][2:0]          set_lru;
  logic [NUM_WAYS-1:0]               lookup_valid;
  logic [2:0]                        lookup_lru;
  logic [1:0]                        hit_way;
  logic [1:0]                        free_way;
  logic [1:0]                        victim_way;

  assign write_set = write_addr[SET_W-1:0];
  assign macro_set = write_slot ? write_set : read_set;

  // ------------------------------------------------ tag macro
  // The fill rewrites all four tags of its set. The other three come from the
  // tag macro's read data, which still holds the fill's own read because no
  // access reaches the macros between the fill's read and its write.
  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_tag_write
    assign tag_write[w*CACHE_TAG_W +: CACHE_TAG_W] = (write_way == 2'(w))
                                                    ? write_addr[ADDR_W-1:SET_W]
                                                    : tag_read[w*CACHE_TAG_W +: CACHE_TAG_W];
  end

  amf_ram_256x128 u_tags (
    .clk        (clk),
    .enable     (read_tags || fill),
    .write      (fill),
    .address    (macro_set),
    .write_data (tag_write),
    .read_data  (tag_read)
  );

  // ------------------------------------------------ data macros
  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_data
    logic way_fill;

    assign way_fill = fill && write_way == 2'(w);

    amf_ram_256x64 u_data (
      .clk        (clk),
      .enable     (read_data || way_fill),
      .write      (way_fill),
      .address    (macro_set),
      .write_data (fill_word),
      .read_data  (data_read[w])
    );
  end

  // ------------------------------------------------ valid and pseudo-LRU flops
  // The three LRU bits form a tree, bit 0 picking the half and bits 1 and 2
  // the way in it. An access points the bits on its path away from its way.
  assign way_select = NUM_WAYS'(1) << write_way;
  assign fill_mask  = fill ? way_select : '0;
  assign clear_mask = invalidate ? way_select : '0;
  assign set_write  = fill || invalidate || touch;

  for (genvar s = 0; s < NUM_SETS; s++) begin : gen_set
    logic                set_clk;
    logic [NUM_WAYS-1:0] valid_q;
    logic [2:0]          lru_q;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || flush || (set_write && write_set == SET_W'(s))),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (reset || flush) begin
        valid_q <= '0;
        lru_q   <= '0;
      end else begin
        valid_q <= (valid_q & ~clear_mask) | fill_mask;
        if (fill || touch) begin
          lru_q <= {write_way[1] ? !write_way[0] : lru_q[2],
                    write_way[1] ? lru_q[1] : !write_way[0],
                    !write_way[1]};
        end
      end
    end

    assign set_valid[s] = valid_q;
    assign set_lru[s]   = lru_q;
  end

  // ------------------------------------------------ S1 compare
  assign lookup_valid = set_valid[lookup_addr[SET_W-1:0]];
  assign lookup_lru   = set_lru[lookup_addr[SET_W-1:0]];

  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_compare
    assign lookup_hit[w] = lookup_valid[w]
                        && tag_read[w*CACHE_TAG_W +: CACHE_TAG_W] == lookup_addr[ADDR_W-1:SET_W];
  end

  always_comb begin
    lookup_word = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      lookup_word = lookup_word | (lookup_hit[w] ? data_read[w] : '0);
    end
  end

  // hit way, else a free way, else the LRU victim
  assign hit_way    = {lookup_hit[2] || lookup_hit[3], lookup_hit[1] || lookup_hit[3]};
  assign free_way   = !lookup_valid[0] ? 2'd0 : !lookup_valid[1] ? 2'd1 : !lookup_valid[2] ? 2'd2 : 2'd3;
  assign victim_way = {lookup_lru[0], lookup_lru[0] ? lookup_lru[2] : lookup_lru[1]};
  assign lookup_way = (|lookup_hit) ? hit_way : (&lookup_valid) ? victim_way : free_way;

  // ------------------------------------------------ checks
  cache_port_conflict : assert property (@(posedge clk) disable iff (reset)
    !(write_slot && (read_tags || read_data)));

  cache_write_slot : assert property (@(posedge clk) disable iff (reset)
    !(fill && !write_slot));

endmodule
