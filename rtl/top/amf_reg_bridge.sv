// ----------------------------------------------------------------------------
// amf_reg_bridge.sv : register port handshake on reg_clk
// ----------------------------------------------------------------------------

module amf_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        done,
  input  logic [31:0] core_rdata
);

  logic done_sync;
  logic start;
  logic finish;
  logic access_clk;
  logic rdata_clk;

  // ------------------------------------------------------------------ crossing
  amf_sync u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  // ------------------------------------------------------------------ handshake
  // Request and reg_ack are the state: idle, requested, acknowledged. A new
  // access starts only after the core has dropped done for the last one,
  // which also covers an access abandoned by a register reset.
  assign start  = reg_req & !request & !done_sync;
  assign finish = request & !reg_ack & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ access and read data
  amf_clock_gate u_access_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  amf_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  // ------------------------------------------------------------------ checks
  // The core copies the fields a few cycles of its clock after request
  // rises, so they hold from that edge until request falls.
  access_held : assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    request && $past(request) |-> $stable({access_write, access_addr, access_wdata}));

endmodule
