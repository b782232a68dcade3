// ----------------------------------------------------------------------------
// amf_slice_send_queue.sv : queue that sends to a spine buffer on credits
// ----------------------------------------------------------------------------

module amf_slice_send_queue #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int CREDITS = 3,
  parameter bit BYPASS  = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             credit,
  output logic             leave,
  output logic             send_valid,
  output logic [WIDTH-1:0] send_data
);

  localparam int POINT_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  localparam logic [POINT_W-1:0] LAST_POINT   = POINT_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_CREDITS = COUNT_W'(CREDITS);

  logic                        send_valid_q;
  logic [WIDTH-1:0]            send_q;
  logic                        send_clk;
  logic [POINT_W-1:0]          write_point_q;
  logic [POINT_W-1:0]          read_point_q;
  logic                        write_lap_q;
  logic                        read_lap_q;
  logic [DEPTH-1:0][WIDTH-1:0] body;
  logic [COUNT_W-1:0]          credit_count_q;

  logic [WIDTH-1:0]            body_front;
  logic [WIDTH-1:0]            fill_value;
  logic                        fill_ready;
  logic                        has_credit;
  logic                        same_point;
  logic                        body_empty;
  logic                        body_full;

  // The lap bits tell a full ring from an empty one.
  assign same_point = write_point_q == read_point_q;
  assign body_empty = same_point && write_lap_q == read_lap_q;
  assign body_full  = same_point && write_lap_q != read_lap_q;
  assign has_credit = credit_count_q != '0;

  // Without the bypass a push can leave a cycle later at the earliest, and
  // the late push touches only the write side.
  if (BYPASS) begin : gen_bypass
    assign fill_ready = push || !body_empty;
    assign fill_value = body_empty ? push_data : body_front;
  end else begin : gen_ring_only
    assign fill_ready = !body_empty;
    assign fill_value = body_front;
  end

  assign leave = fill_ready && has_credit;

  // ------------------------------------------------ send register
  // The register holds each word for one cycle, so the spine sees one valid
  // pulse for each word sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid_q <= 1'b0;
    end else begin
      send_valid_q <= leave;
    end
  end

  amf_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (reset || leave),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (reset) begin
      send_q <= '0;
    end else begin
      send_q <= fill_value;
    end
  end

  assign send_valid = send_valid_q;
  assign send_data  = send_q;

  // ------------------------------------------------ body
  // Every push goes through the ring, also one that bypasses to the send
  // register, so the write side never waits for a credit.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_point_q == POINT_W'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign body[i] = entry_q;
  end

  // front entry
  always_comb begin
    body_front = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_point_q == POINT_W'(i)) begin
        body_front = body[i];
      end
    end
  end

  // ------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_point_q <= '0;
      write_lap_q   <= 1'b0;
    end else if (push) begin
      write_point_q <= (write_point_q == LAST_POINT) ? '0 : write_point_q + 1'b1;
      write_lap_q   <= write_lap_q ^ (write_point_q == LAST_POINT);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_point_q <= '0;
      read_lap_q   <= 1'b0;
    end else if (leave) begin
      read_point_q <= (read_point_q == LAST_POINT) ? '0 : read_point_q + 1'b1;
      read_lap_q   <= read_lap_q ^ (read_point_q == LAST_POINT);
    end
  end

  // ------------------------------------------------ send credits
  // A credit that arrives in the cycle of a send is counted with it, so the
  // count neither gains nor loses.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count_q <= FULL_CREDITS;
    end else if (credit != leave) begin
      credit_count_q <= credit ? credit_count_q + 1'b1 : credit_count_q - 1'b1;
    end
  end

  // ------------------------------------------------ checks
  queue_overflow : assert property (@(posedge clk) disable iff (reset)
    !(push && !leave && body_full));

  send_credit_overflow : assert property (@(posedge clk) disable iff (reset)
    !(credit && !leave && credit_count_q == FULL_CREDITS));

  send_credit_underflow : assert property (@(posedge clk) disable iff (reset)
    !(leave && credit_count_q == '0));

endmodule
