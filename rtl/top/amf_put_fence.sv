// ----------------------------------------------------------------------------
// amf_put_fence.sv : put routing, fence epochs and completions
// ----------------------------------------------------------------------------

module amf_put_fence
  import amf_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pf_valid,
  input  pf_word_t              pf_data,
  output logic                  pf_ready,
  output logic                  pf_done_valid,
  output pf_done_word_t         pf_done_data,
  output logic [NUM_INITS-1:0]  epoch,
  input  logic [NUM_LANES-1:0]  count_valid,
  input  logic [INIT_W-1:0]     count_initiator [NUM_LANES],
  input  logic [NUM_LANES-1:0]  count_epoch,
  input  logic [NUM_LANES-1:0]  leave_valid,
  input  logic [INIT_W-1:0]     leave_initiator [NUM_LANES],
  input  logic [NUM_LANES-1:0]  leave_epoch,
  output logic [NUM_SLICES-1:0] put_valid,
  output logic [ADDR_W-1:0]     put_addr,
  input  logic [NUM_SLICES-1:0] put_done,
  output logic                  gen_switch
);

  logic                 hold_valid;
  pf_word_t             hold_word;
  logic                 hold_valid_next;
  logic                 hold_clk;
  logic [2:0]           put_slice;
  logic                 is_put;
  logic                 is_fence;
  logic                 is_reserved;
  logic                 go;
  logic                 start_put;
  logic                 start_fence;
  logic                 start_reserved;
  logic                 put_clk;

  logic                 put_busy;
  logic                 put_finished;
  pf_done_word_t        put_owner;
  logic                 reserved_busy;
  pf_done_word_t        reserved_owner;
  logic [NUM_INITS-1:0] fence_busy;
  logic [NUM_INITS-1:0] fence_settling;
  logic [NUM_INITS-1:0] fence_armed;
  logic [TAG_W-1:0]     fence_tag [NUM_INITS];
  logic [NUM_INITS-1:0] old_zero;

  logic                 done_put;
  logic                 done_reserved;
  logic [NUM_INITS-1:0] fence_ready;
  logic [NUM_INITS-1:0] done_fence;
  logic                 done_any;
  pf_done_word_t        done_word;

  // ------------------------------------------------------------------ holding register
  assign hold_valid_next = hold_valid ? !go : (pf_valid & pf_ready);

  amf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pf_ready),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= pf_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      pf_ready   <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      pf_ready   <= !hold_valid_next;
    end
  end

  // ------------------------------------------------------------------ start
  // A put waits for the previous put, a fence for the previous fence of its
  // initiator, and a reserved type for the previous reserved completion.
  assign is_put      = (hold_word.kind == PF_PUT);
  assign is_fence    = (hold_word.kind == PF_FENCE);
  assign is_reserved = hold_word.kind[1];

  always_comb begin
    if (is_put) begin
      go = !put_busy;
    end else if (is_fence) begin
      go = !fence_busy[hold_word.initiator];
    end else begin
      go = !reserved_busy;
    end
  end

  assign start_put      = hold_valid & go & is_put;
  assign start_fence    = hold_valid & go & is_fence;
  assign start_reserved = hold_valid & go & is_reserved;

  // ------------------------------------------------------------------ puts
  amf_slice_hash #(
    .NUM_SLICES (NUM_SLICES)
  ) u_hash (
    .addr  (hold_word.addr),
    .slice (put_slice)
  );

  amf_clock_gate u_put_gate (
    .clk         (clk),
    .enable      (start_put),
    .test_enable (test_mode),
    .gated_clk   (put_clk)
  );

  always_ff @(posedge put_clk) begin
    put_addr  <= hold_word.addr;
    put_owner <= {hold_word.initiator, hold_word.tag};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        put_valid[s] <= 1'b0;
      end else begin
        put_valid[s] <= start_put & (put_slice == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_busy     <= 1'b0;
      put_finished <= 1'b0;
    end else begin
      if (start_put) begin
        put_busy <= 1'b1;
      end else if (done_put) begin
        put_busy <= 1'b0;
      end
      if (|put_done) begin
        put_finished <= 1'b1;
      end else if (done_put) begin
        put_finished <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ reserved types
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_busy <= 1'b0;
    end else if (start_reserved) begin
      reserved_busy <= 1'b1;
    end else if (done_reserved) begin
      reserved_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_reserved) begin
      reserved_owner <= {hold_word.initiator, hold_word.tag};
    end
  end

  // ------------------------------------------------------------------ fences
  // The epoch flips at the end of the cycle after the fence transfer, so a
  // request accepted in the fence's cycle is still stamped with the old one
  // and one accepted a cycle later with the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch          <= '0;
      fence_busy     <= '0;
      fence_settling <= '0;
      fence_armed    <= '0;
      gen_switch     <= 1'b0;
    end else begin
      for (int i = 0; i < NUM_INITS; i++) begin
        if (start_fence && hold_word.initiator == INIT_W'(i)) begin
          epoch[i]      <= !epoch[i];
          fence_busy[i] <= 1'b1;
        end else if (done_fence[i]) begin
          fence_busy[i] <= 1'b0;
        end
      end
      fence_settling <= fence_busy & ~done_fence;
      fence_armed    <= fence_settling & ~done_fence;
      gen_switch     <= start_fence;
    end
  end

  // Stamps and leaves come from registers in the spine, and each counter
  // sums them into a change register that reaches the count a cycle later.
  // The last request with the old epoch is stamped in the cycle of the
  // flip, s, and is in the count from cycle s + 3, so a fence reads its
  // count only once armed, two cycles after fence_busy rises.
  for (genvar i = 0; i < NUM_INITS; i++) begin : g_initiator
    logic                 tag_clk;
    logic [TAG_W-1:0]     tag;
    logic [1:0]           zero;
    logic [NUM_LANES-1:0] stamped [2];
    logic [NUM_LANES-1:0] left    [2];

    amf_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (start_fence && hold_word.initiator == INIT_W'(i)),
      .test_enable (test_mode),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= hold_word.tag;
    end

    assign fence_tag[i] = tag;

    for (genvar e = 0; e < 2; e++) begin : g_epoch
      always_comb begin
        for (int p = 0; p < NUM_LANES; p++) begin
          stamped[e][p] = count_valid[p]
                        & (count_initiator[p] == INIT_W'(i))
                        & (count_epoch[p] == 1'(e));
          left[e][p]    = leave_valid[p]
                        & (leave_initiator[p] == INIT_W'(i))
                        & (leave_epoch[p] == 1'(e));
        end
      end

      amf_fence_counter u_counter (
        .clk     (clk),
        .rst_n   (rst_n),
        .stamped (stamped[e]),
        .left    (left[e]),
        .zero    (zero[e])
      );
    end

    assign old_zero[i] = epoch[i] ? zero[0] : zero[1];
  end

  // ------------------------------------------------------------------ completions
  // One completion leaves a cycle. Sources refill at most every other cycle,
  // so the fixed order starves none.
  assign fence_ready = fence_armed & old_zero;

  always_comb begin
    done_put      = put_finished;
    done_reserved = reserved_busy & !put_finished;
    done_fence    = '0;
    for (int i = 0; i < NUM_INITS; i++) begin
      done_fence[i] = fence_ready[i] & !put_finished & !reserved_busy
                    & ~|(fence_ready & NUM_INITS'((1 << i) - 1));
    end
  end

  always_comb begin
    done_word = '0;
    if (put_finished) begin
      done_word = put_owner;
    end else if (reserved_busy) begin
      done_word = reserved_owner;
    end else begin
      for (int i = 0; i < NUM_INITS; i++) begin
        if (done_fence[i]) begin
          done_word = {INIT_W'(i), fence_tag[i]};
        end
      end
    end
  end

  assign done_any = done_put | done_reserved | (|done_fence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_done_valid <= 1'b0;
    end else begin
      pf_done_valid <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    if (done_any) begin
      pf_done_data <= done_word;
    end
  end

  // ------------------------------------------------------------------ checks
  put_done_expected : assert property (@(posedge clk) disable iff (!rst_n)
    |put_done |-> put_busy && !put_finished);

endmodule
