// ----------------------------------------------------------------------------
// amf_steer.sv : slice hash, region check and epoch stamp
// ----------------------------------------------------------------------------

module amf_steer
  import amf_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      capture_valid,
  input  ing_word_t                 capture_word,
  input  logic [ADDR_W-1:0]         check_addr,
  input  logic [15:0]               region_valid,
  input  logic [15:0][ADDR_W-1:0]   region_base,
  input  logic [15:0][ADDR_W-1:0]   region_limit,
  input  logic [NUM_INITS-1:0]      epoch,
  output logic                      steer_valid,
  output logic [NUM_SLICES-1:0]     steer_select,
  output slice_req_t                steer_word,
  output logic [1:0]                mark_status,
  output logic                      mark_epoch,
  output logic                      count_valid,
  output logic [INIT_W-1:0]         count_initiator,
  output logic                      count_epoch
);

  localparam logic [1:0] STATUS_NORMAL = 2'd0;

  logic [2:0]  slice;
  logic        epoch_now;
  logic [15:0] base_low;
  logic [15:0] limit_low;
  logic [15:0] enclosed;
  logic [15:0] on_limit;
  logic [15:0] on_base;
  logic [15:0] on_both;
  logic [15:0] base_low_q;
  logic [15:0] limit_low_q;
  logic [15:0] enclosed_q;
  logic [15:0] on_limit_q;
  logic [15:0] on_base_q;
  logic [15:0] on_both_q;
  logic [15:0] region_hit;
  logic        reserved_q;
  logic        registered;

  // ------------------------------------------------------------------ slice select
  amf_slice_hash #(
    .NUM_SLICES (NUM_SLICES)
  ) u_hash (
    .addr  (capture_word.addr),
    .slice (slice)
  );

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      steer_select[s] = (slice == 3'(s));
    end
  end

  assign steer_valid = capture_valid;

  // ------------------------------------------------------------------ slice request word
  // Status and epoch reach the queue a cycle later, from the mark outputs.
  always_comb begin
    steer_word           = '0;
    steer_word.opcode    = capture_word.opcode;
    steer_word.initiator = capture_word.initiator;
    steer_word.tag       = capture_word.tag;
    steer_word.addr      = capture_word.addr;
    steer_word.operand   = capture_word.operand;
  end

  // ------------------------------------------------------------------ region compares
  // The compares read their own copy of the captured address. Each one is
  // split at bit 20: the upper halves give greater and equal, the lower
  // halves not below, each from nibbles merged as a tree.
  localparam int HALF_W = ADDR_W / 2;

  function automatic logic [1:0] compare_half(input logic [HALF_W-1:0] a, input logic [HALF_W-1:0] b);
    logic [7:0]  greater;
    logic [7:0]  equal;
    logic [31:0] wide_a;
    logic [31:0] wide_b;
    wide_a = 32'(a);
    wide_b = 32'(b);
    for (int n = 0; n < 8; n++) begin
      greater[n] = wide_a[4*n +: 4] > wide_b[4*n +: 4];
      equal[n]   = wide_a[4*n +: 4] == wide_b[4*n +: 4];
    end
    for (int width = 4; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        greater[n] = greater[2*n+1] | (equal[2*n+1] & greater[2*n]);
        equal[n]   = equal[2*n+1] & equal[2*n];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  // The upper halves settle most cases in cycle 1: the address lies
  // strictly between a region's upper bounds, or on one or both of them,
  // where the lower halves decide.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      logic [1:0] base_high;
      logic [1:0] base_rest;
      logic [1:0] limit_high;
      logic [1:0] limit_rest;
      base_high    = compare_half(check_addr[ADDR_W-1:HALF_W], region_base[r][ADDR_W-1:HALF_W]);
      base_rest    = compare_half(check_addr[HALF_W-1:0], region_base[r][HALF_W-1:0]);
      limit_high   = compare_half(region_limit[r][ADDR_W-1:HALF_W], check_addr[ADDR_W-1:HALF_W]);
      limit_rest   = compare_half(region_limit[r][HALF_W-1:0], check_addr[HALF_W-1:0]);
      enclosed[r]  = region_valid[r] & base_high[1] & limit_high[1];
      on_limit[r]  = region_valid[r] & base_high[1] & limit_high[0];
      on_base[r]   = region_valid[r] & base_high[0] & limit_high[1];
      on_both[r]   = region_valid[r] & base_high[0] & limit_high[0];
      base_low[r]  = |base_rest;
      limit_low[r] = |limit_rest;
    end
  end

  assign epoch_now = epoch[capture_word.initiator];

  // ------------------------------------------------------------------ mark
  // The region check is too long to also walk to the queues along the whole
  // spine in cycle 1. Its half compares end in registers instead, and the
  // status is finished from them in cycle 2, when the queues write it a
  // cycle after the word and the slice arbiter reads it for a request sent
  // at once.
  always_ff @(posedge clk) begin
    enclosed_q  <= enclosed;
    on_limit_q  <= on_limit;
    on_base_q   <= on_base;
    on_both_q   <= on_both;
    base_low_q  <= base_low;
    limit_low_q <= limit_low;
    reserved_q  <= capture_word.opcode[1];
    mark_epoch  <= epoch_now;
  end

  assign region_hit = enclosed_q
                    | (on_limit_q & limit_low_q)
                    | (on_base_q & base_low_q)
                    | (on_both_q & base_low_q & limit_low_q);
  assign registered = |region_hit;

  always_comb begin
    if (reserved_q) begin
      mark_status = ST_ERROR;
    end else if (!registered) begin
      mark_status = ST_UNREG;
    end else begin
      mark_status = STATUS_NORMAL;
    end
  end

  // ------------------------------------------------------------------ fence stamp
  // The fence counters read a copy of their own, so that the two loads pull
  // the registers to different ends of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_initiator <= capture_word.initiator;
    count_epoch     <= epoch_now;
  end

endmodule
