// ----------------------------------------------------------------------------
// amf_ack_xbar.sv : acknowledge select and west output registers
// ----------------------------------------------------------------------------

module amf_ack_xbar
  import amf_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [NUM_SLICES-1:0] ack_valid,
  input  slice_ack_t            ack_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] ack_take,
  output logic [NUM_LANES-1:0]  select_valid,
  output slice_ack_t            select_word [NUM_LANES],
  output logic [NUM_LANES-1:0]  port_valid,
  output ack_word_t             port_data [NUM_LANES]
);

  // Ahead[s] marks the slices before s in this cycle's order, which starts
  // at the slice that was passed over last.
  logic [NUM_SLICES-1:0] ahead      [NUM_SLICES];
  logic [NUM_SLICES-1:0] ahead_next [NUM_SLICES];
  logic [7:0]            ahead_valid [NUM_SLICES];
  logic [1:0]            pair_count [NUM_SLICES][4];
  logic [2:0]            quad_count [NUM_SLICES][2];
  logic [3:0]            rank       [NUM_SLICES];
  logic [NUM_SLICES-1:0] passed;
  logic [NUM_SLICES-1:0] first_next;
  logic [NUM_SLICES-1:0] to_port    [NUM_LANES];
  logic                  pick_valid [NUM_LANES];
  slice_ack_t            pick_word  [NUM_LANES];

  // ------------------------------------------------------------------ ranks
  // A slice's rank is the number of valid heads ahead of it, summed as a
  // tree because ack_take must reach the slice early.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      ahead_valid[s] = '0;
      ahead_valid[s][NUM_SLICES-1:0] = ack_valid & ahead[s];
      for (int i = 0; i < 4; i++) begin
        pair_count[s][i] = 2'(ahead_valid[s][2*i]) + 2'(ahead_valid[s][2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        quad_count[s][i] = 3'(pair_count[s][2*i]) + 3'(pair_count[s][2*i+1]);
      end
      rank[s] = 4'(quad_count[s][0]) + 4'(quad_count[s][1]);
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      ack_take[s] = ack_valid[s] & (rank[s] < 4'd4);
      passed[s]   = ack_valid[s] & (rank[s] >= 4'd4);
    end
  end

  // ------------------------------------------------------------------ priority
  // The first head passed over leads the next order. When none is passed
  // over the order stays.
  always_comb begin
    first_next = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      first_next[s] = passed[s] & ~|(passed & ahead[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      ahead_next[s] = '0;
      for (int j = 0; j < NUM_SLICES; j++) begin
        for (int k = 0; k < NUM_SLICES; k++) begin
          if (j != s && ((j - k + NUM_SLICES) % NUM_SLICES) < ((s - k + NUM_SLICES) % NUM_SLICES)) begin
            ahead_next[s][j] = ahead_next[s][j] | first_next[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        ahead[s] <= NUM_SLICES'((1 << s) - 1);
      end else if (|passed) begin
        ahead[s] <= ahead_next[s];
      end
    end
  end

  // ------------------------------------------------------------------ port select
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      pick_word[k] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        to_port[k][s] = ack_valid[s] & (rank[s] == 4'(k));
        pick_word[k]  = pick_word[k] | (ack_data[s] & {SLICE_ACK_W{to_port[k][s]}});
      end
      pick_valid[k] = |to_port[k];
    end
  end

  // ------------------------------------------------------------------ spine select and west output registers
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_port
    logic       select_clk;
    logic       output_clk;
    slice_ack_t select_hold;
    ack_word_t  output_hold;

    amf_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (pick_valid[k]),
      .test_enable (test_mode),
      .gated_clk   (select_clk)
    );

    amf_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (select_valid[k]),
      .test_enable (test_mode),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid[k] <= 1'b0;
        port_valid[k]   <= 1'b0;
      end else begin
        select_valid[k] <= pick_valid[k];
        port_valid[k]   <= select_valid[k];
      end
    end

    always_ff @(posedge select_clk) begin
      select_hold <= pick_word[k];
    end

    always_ff @(posedge output_clk) begin
      output_hold <= select_hold.ack;
    end

    assign select_word[k] = select_hold;
    assign port_data[k]   = output_hold;
  end

endmodule
