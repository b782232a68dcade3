// ----------------------------------------------------------------------------
// amf_steer.sv : slice hash, region check and epoch stamp
// ----------------------------------------------------------------------------

module amf_steer
  import amf_pkg::*;
#(
  parameter int         NUM_SLICES = 8,
  parameter logic [1:0] LANE       = 2'd0
) (
  input  logic                      capture_valid,
  input  ing_word_t                 capture_word,
  input  logic [15:0]               region_valid,
  input  logic [15:0][ADDR_W-1:0]   region_base,
  input  logic [15:0][ADDR_W-1:0]   region_limit,
  input  logic [NUM_INITS-1:0]      epoch,
  output logic                      steer_valid,
  output logic [NUM_SLICES-1:0]     steer_select,
  output slice_req_t                steer_word
);

  localparam logic [1:0] STATUS_NORMAL = 2'd0;

  logic [2:0]  slice;
  logic [15:0] region_hit;
  logic        registered;
  logic        reserved_opcode;
  logic [1:0]  status;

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

  // ------------------------------------------------------------------ status
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      region_hit[r] = region_valid[r]
                    & (capture_word.addr >= region_base[r])
                    & (capture_word.addr <= region_limit[r]);
    end
  end

  assign registered      = |region_hit;
  assign reserved_opcode = capture_word.opcode[1];

  always_comb begin
    if (reserved_opcode) begin
      status = ST_ERROR;
    end else if (!registered) begin
      status = ST_UNREG;
    end else begin
      status = STATUS_NORMAL;
    end
  end

  // ------------------------------------------------------------------ slice request word
  always_comb begin
    steer_word.status    = status;
    steer_word.lane      = LANE;
    steer_word.epoch     = epoch[capture_word.initiator];
    steer_word.opcode    = capture_word.opcode;
    steer_word.initiator = capture_word.initiator;
    steer_word.tag       = capture_word.tag;
    steer_word.addr      = capture_word.addr;
    steer_word.operand   = capture_word.operand;
  end

endmodule
