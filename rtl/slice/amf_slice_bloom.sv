// ----------------------------------------------------------------------------
// amf_slice_bloom.sv : two-generation Bloom summary of cached words
// ----------------------------------------------------------------------------

module amf_slice_bloom
  import amf_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic [BLOOM_INDEX_W-1:0]   lookup_index_a,
  input  logic [BLOOM_INDEX_W-1:0]   lookup_index_b,
  output logic                       lookup_hit,
  input  logic                       insert,
  input  logic [BLOOM_INDEX_W-1:0]   insert_index_a,
  input  logic [BLOOM_INDEX_W-1:0]   insert_index_b,
  input  logic                       gen_switch,
  input  logic                       flush,
  input  logic [GEN_THRESHOLD_W-1:0] gen_threshold
);

  localparam int HALF_BITS  = 1 << BLOOM_INDEX_W;
  localparam int GROUP_BITS = 32;
  localparam int GROUPS     = HALF_BITS / GROUP_BITS;
  localparam int LOW_W      = $clog2(GROUP_BITS);
  localparam int GROUP_W    = BLOOM_INDEX_W - LOW_W;

  logic                       current_q;
  logic [GEN_THRESHOLD_W-1:0] insert_count_q;
  logic [GEN_THRESHOLD_W-1:0] insert_limit;
  logic                       limit_reached;
  logic                       switch_now;
  logic [1:0]                 clear;
  logic [1:0]                 insert_here;

  logic [GROUP_BITS-1:0]      low_a;
  logic [GROUP_BITS-1:0]      low_b;

  logic [1:0][HALF_BITS-1:0]  half_a;
  logic [1:0][HALF_BITS-1:0]  half_b;

  // ------------------------------------------------ generation control
  assign insert_limit  = (gen_threshold == '0) ? GEN_THRESHOLD_W'(1) : gen_threshold;
  assign limit_reached = insert && ({1'b0, insert_count_q} + 1'b1 >= {1'b0, insert_limit});
  assign switch_now    = gen_switch || limit_reached;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      current_q      <= 1'b0;
      insert_count_q <= '0;
    end else if (switch_now) begin
      current_q      <= !current_q;
      insert_count_q <= '0;
    end else if (insert) begin
      insert_count_q <= insert_count_q + 1'b1;
    end
  end

  // The insert of a switching cycle still lands in the old current generation,
  // which is not the one being cleared.
  for (genvar g = 0; g < 2; g++) begin : gen_control
    assign clear[g]       = reset || flush || (switch_now && current_q != 1'(g));
    assign insert_here[g] = insert && current_q == 1'(g);
  end

  // ------------------------------------------------ insert decode
  assign low_a = GROUP_BITS'(1) << insert_index_a[LOW_W-1:0];
  assign low_b = GROUP_BITS'(1) << insert_index_b[LOW_W-1:0];

  // ------------------------------------------------ summary bits
  for (genvar g = 0; g < 2; g++) begin : gen_generation
    for (genvar k = 0; k < GROUPS; k++) begin : gen_group
      logic                  group_a_clk;
      logic                  group_b_clk;
      logic [GROUP_BITS-1:0] group_a_q;
      logic [GROUP_BITS-1:0] group_b_q;

      amf_clock_gate u_gate_a (
        .clk         (clk),
        .enable      (clear[g] || (insert_here[g] && insert_index_a[BLOOM_INDEX_W-1:LOW_W] == GROUP_W'(k))),
        .test_enable (test_enable),
        .gated_clk   (group_a_clk)
      );

      amf_clock_gate u_gate_b (
        .clk         (clk),
        .enable      (clear[g] || (insert_here[g] && insert_index_b[BLOOM_INDEX_W-1:LOW_W] == GROUP_W'(k))),
        .test_enable (test_enable),
        .gated_clk   (group_b_clk)
      );

      always_ff @(posedge group_a_clk) begin
        if (clear[g]) begin
          group_a_q <= '0;
        end else begin
          group_a_q <= group_a_q | low_a;
        end
      end

      always_ff @(posedge group_b_clk) begin
        if (clear[g]) begin
          group_b_q <= '0;
        end else begin
          group_b_q <= group_b_q | low_b;
        end
      end

      assign half_a[g][k*GROUP_BITS +: GROUP_BITS] = group_a_q;
      assign half_b[g][k*GROUP_BITS +: GROUP_BITS] = group_b_q;
    end
  end

  // ------------------------------------------------ lookup
  assign lookup_hit = (half_a[0][lookup_index_a] && half_b[0][lookup_index_b])
                   || (half_a[1][lookup_index_a] && half_b[1][lookup_index_b]);

endmodule
