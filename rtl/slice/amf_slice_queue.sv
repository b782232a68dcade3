// ----------------------------------------------------------------------------
// amf_slice_queue.sv : queue with a registered head and bypass
// ----------------------------------------------------------------------------

module amf_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int BODY    = DEPTH - 1;
  localparam int POINT_W = (BODY > 1) ? $clog2(BODY) : 1;

  localparam logic [POINT_W-1:0] LAST_POINT = POINT_W'(BODY - 1);

  logic                       head_valid_q;
  logic [WIDTH-1:0]           head_q;
  logic [POINT_W-1:0]         write_point;
  logic [POINT_W-1:0]         read_point;
  logic                       write_lap_q;
  logic                       read_lap_q;
  logic [BODY-1:0][WIDTH-1:0] body;

  logic [WIDTH-1:0]           body_front;
  logic [WIDTH-1:0]           fill_value;
  logic                       head_clk;

  logic                       head_free;
  logic                       head_load;
  logic                       fill_ready;
  logic                       same_point;
  logic                       body_empty;
  logic                       body_full;

  // The lap bits tell a full ring from an empty one.
  assign same_point = write_point == read_point;
  assign body_empty = same_point && write_lap_q == read_lap_q;
  assign body_full  = same_point && write_lap_q != read_lap_q;
  assign head_free  = !head_valid_q || take;
  assign head_load  = head_free && fill_ready;
  assign fill_ready = push || !body_empty;
  assign fill_value = body_empty ? push_data : body_front;

  // ------------------------------------------------ head
  // The take arrives late in the cycle, so it reaches the head word only
  // through the enable of its clock gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= take ? fill_ready : (head_valid_q || fill_ready);
    end
  end

  amf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= fill_value;
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_q;

  // ------------------------------------------------ body
  // Every push goes through the ring, also one that bypasses to the head, so
  // the write side never waits for the take.
  for (genvar i = 0; i < BODY; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    amf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_point == POINT_W'(i)),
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
    for (int i = 0; i < BODY; i++) begin
      if (read_point == POINT_W'(i)) begin
        body_front = body[i];
      end
    end
  end

  // ------------------------------------------------ pointers
  if (BODY > 1) begin : gen_points
    logic [POINT_W-1:0] write_point_q;
    logic [POINT_W-1:0] read_point_q;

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
      end else if (head_load) begin
        read_point_q <= (read_point_q == LAST_POINT) ? '0 : read_point_q + 1'b1;
        read_lap_q   <= read_lap_q ^ (read_point_q == LAST_POINT);
      end
    end

    assign write_point = write_point_q;
    assign read_point  = read_point_q;
  end else begin : gen_single
    always_ff @(posedge clk) begin
      if (reset) begin
        write_lap_q <= 1'b0;
      end else if (push) begin
        write_lap_q <= !write_lap_q;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_lap_q <= 1'b0;
      end else if (head_load) begin
        read_lap_q <= !read_lap_q;
      end
    end

    assign write_point = '0;
    assign read_point  = '0;
  end

  // ------------------------------------------------ checks
  queue_overflow : assert property (@(posedge clk) disable iff (reset)
    !(push && !head_load && body_full));

  queue_underflow : assert property (@(posedge clk) disable iff (reset)
    !(take && !head_valid_q));

endmodule
