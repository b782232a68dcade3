// ----------------------------------------------------------------------------
// amf_ack_counters.sv : acknowledges leaving the ports by status
// ----------------------------------------------------------------------------

module amf_ack_counters
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] leave_valid,
  input  logic [1:0]           leave_status [NUM_LANES],
  output logic [31:0]          nlocal,
  output logic [31:0]          nfwd,
  output logic [31:0]          nerr
);

  logic [2:0] local_count;
  logic [2:0] fwd_count;
  logic [2:0] err_count;
  logic [2:0] local_step;
  logic [2:0] fwd_step;
  logic [2:0] err_step;

  // ------------------------------------------------------------------ counts of a cycle
  // The leave registers stand at the acknowledge crossbar, away from the
  // counters, so a cycle's counts are registered before they are added.
  always_comb begin
    local_count = 3'd0;
    fwd_count   = 3'd0;
    err_count   = 3'd0;
    for (int p = 0; p < NUM_LANES; p++) begin
      local_count = local_count + 3'(leave_valid[p] && leave_status[p] == ST_LOCAL);
      fwd_count   = fwd_count + 3'(leave_valid[p] && leave_status[p] == ST_FORWARDED);
      err_count   = err_count + 3'(leave_valid[p] && leave_status[p][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_step <= 3'd0;
      fwd_step   <= 3'd0;
      err_step   <= 3'd0;
    end else begin
      local_step <= local_count;
      fwd_step   <= fwd_count;
      err_step   <= err_count;
    end
  end

  // ------------------------------------------------------------------ counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nlocal <= 32'd0;
      nfwd   <= 32'd0;
      nerr   <= 32'd0;
    end else begin
      nlocal <= nlocal + 32'(local_step);
      nfwd   <= nfwd + 32'(fwd_step);
      nerr   <= nerr + 32'(err_step);
    end
  end

endmodule
