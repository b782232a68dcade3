// ----------------------------------------------------------------------------
// amf_round_robin.sv : round-robin grant among requesters
// ----------------------------------------------------------------------------

module amf_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // First is one-hot and marks the requester with the highest priority.
  logic [N-1:0] first;
  logic [N-1:0] ahead [N];

  // ------------------------------------------------------------------ grant
  // Requester q is ahead of p when it lies in [first, p) going round.
  always_comb begin
    for (int p = 0; p < N; p++) begin
      ahead[p] = '0;
      for (int q = 0; q < N; q++) begin
        for (int k = 0; k < N; k++) begin
          if (q != p && ((q - k + N) % N) < ((p - k + N) % N)) begin
            ahead[p][q] = ahead[p][q] | first[k];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < N; p++) begin
      grant[p] = request[p] & ~|(request & ahead[p]);
    end
  end

  // ------------------------------------------------------------------ priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= N'(1);
    end else if (advance && |grant) begin
      first <= {grant[N-2:0], grant[N-1]};
    end
  end

endmodule
