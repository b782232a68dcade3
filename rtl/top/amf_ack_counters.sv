// ----------------------------------------------------------------------------
// amf_ack_counters.sv : acknowledges leaving the ports by status
// ----------------------------------------------------------------------------

module amf_ack_counters
  import amf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] leave_valid,
  input  slice_ack_t           leave_word [NUM_LANES],
  output logic [31:0]          nlocal,
  output logic [31:0]          nfwd,
  output logic [31:0]          nerr
);

  logic [2:0] local_count;
  logic [2:0] fwd_count;
  logic [2:0] err_count;

  always_comb begin
    local_count = 3'd0;
    fwd_count   = 3'd0;
    err_count   = 3'd0;
    for (int p = 0; p < NUM_LANES; p++) begin
      local_count = local_count + 3'(leave_valid[p] && leave_word[p].ack.status == ST_LOCAL);
      fwd_count   = fwd_count + 3'(leave_valid[p] && leave_word[p].ack.status == ST_FORWARDED);
      err_count   = err_count + 3'(leave_valid[p] && leave_word[p].ack.status[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nlocal <= 32'd0;
      nfwd   <= 32'd0;
      nerr   <= 32'd0;
    end else begin
      nlocal <= nlocal + 32'(local_count);
      nfwd   <= nfwd + 32'(fwd_count);
      nerr   <= nerr + 32'(err_count);
    end
  end

endmodule
