// ----------------------------------------------------------------------------
// amf_reg_file.sv : core registers, regions and acknowledge counters
// ----------------------------------------------------------------------------

module amf_reg_file
  import amf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    request,
  input  logic                    access_write,
  input  logic [15:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    done,
  output logic [31:0]             core_rdata,
  input  logic [NUM_LANES-1:0]    leave_valid,
  input  logic [1:0]              leave_status [NUM_LANES],
  output logic [15:0]             region_valid,
  output logic [15:0][ADDR_W-1:0] region_base,
  output logic [15:0][ADDR_W-1:0] region_limit,
  output logic [9:0]              gen_threshold,
  output logic                    flush
);

  // ------------------------------------------------------------------ addresses
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_GENTH  = 16'h0004;
  localparam logic [15:0] ADDR_FLUSH  = 16'h0008;
  localparam logic [15:0] ADDR_NLOCAL = 16'h0010;
  localparam logic [15:0] ADDR_NFWD   = 16'h0014;
  localparam logic [15:0] ADDR_NERR   = 16'h0018;
  localparam logic [7:0]  PAGE_REGION = 8'h01;

  localparam logic [31:0] ID_VALUE    = 32'h414D_4601;
  localparam logic [9:0]  GENTH_RESET = 10'd512;

  logic        request_sync;
  logic        started;
  logic        start;
  logic        copy_clk;
  logic        copy_write;
  logic [15:0] copy_addr;
  logic [31:0] copy_wdata;
  logic        access;
  logic        write;
  logic        in_regions;
  logic [3:0]  region;
  logic [1:0]  field;
  logic [3:0]  field_write [16];
  logic [9:0]  genth;
  logic [31:0] nlocal;
  logic [31:0] nfwd;
  logic [31:0] nerr;
  logic [31:0] read_value;
  logic        rdata_clk;

  // ------------------------------------------------------------------ crossing
  // The access fields are held by the bridge while request is high, and
  // are read only once request_sync has risen.
  amf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The fields are copied into this clock in the first cycle of
  // request_sync and the access works from the copy a cycle later, so that
  // only wires cross between the clocks. A core reset drops done, and the
  // access is served again on the reset state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      done    <= 1'b0;
    end else begin
      started <= request_sync;
      done    <= started;
    end
  end

  assign start  = request_sync & !started;
  assign access = started & !done;

  amf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_write <= access_write;
    copy_addr  <= access_addr;
    copy_wdata <= access_wdata;
  end

  assign write      = access & copy_write;
  assign in_regions = (copy_addr[15:8] == PAGE_REGION) && (copy_addr[1:0] == 2'd0);
  assign region     = copy_addr[7:4];
  assign field      = copy_addr[3:2];

  // ------------------------------------------------------------------ regions
  // The gates open during reset, so that a core reset clears the table.
  for (genvar r = 0; r < 16; r++) begin : g_region
    logic [3:0]  field_clk;
    logic [31:0] base_low;
    logic [7:0]  base_high;
    logic [31:0] limit_low;
    logic [7:0]  limit_high;
    logic        valid;

    for (genvar f = 0; f < 4; f++) begin : g_field
      assign field_write[r][f] = write & in_regions & (region == 4'(r)) & (field == 2'(f));

      amf_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_write[r][f] | !rst_n),
        .test_enable (test_mode),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (!rst_n) begin
        base_low <= '0;
      end else begin
        base_low <= copy_wdata;
      end
    end

    always_ff @(posedge field_clk[1]) begin
      if (!rst_n) begin
        base_high <= '0;
      end else begin
        base_high <= copy_wdata[7:0];
      end
    end

    always_ff @(posedge field_clk[2]) begin
      if (!rst_n) begin
        limit_low <= '0;
      end else begin
        limit_low <= copy_wdata;
      end
    end

    always_ff @(posedge field_clk[3]) begin
      if (!rst_n) begin
        valid      <= 1'b0;
        limit_high <= '0;
      end else begin
        valid      <= copy_wdata[31];
        limit_high <= copy_wdata[7:0];
      end
    end

    assign region_base[r]  = {base_high, base_low};
    assign region_limit[r] = {limit_high, limit_low};
    assign region_valid[r] = valid;
  end

  // ------------------------------------------------------------------ flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= write & ((copy_addr == ADDR_FLUSH) | (in_regions & region_valid[region]));
    end
  end

  // ------------------------------------------------------------------ summary threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      genth <= GENTH_RESET;
    end else if (write && copy_addr == ADDR_GENTH) begin
      genth <= copy_wdata[9:0];
    end
  end

  assign gen_threshold = {genth[9:1], genth[0] | (genth == 10'd0)};

  // ------------------------------------------------------------------ acknowledge counters
  amf_ack_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .leave_valid  (leave_valid),
    .leave_status (leave_status),
    .nlocal       (nlocal),
    .nfwd         (nfwd),
    .nerr         (nerr)
  );

  // ------------------------------------------------------------------ read
  always_comb begin
    read_value = 32'd0;
    if (in_regions) begin
      case (field)
        2'd0:    read_value = region_base[region][31:0];
        2'd1:    read_value = {24'd0, region_base[region][39:32]};
        2'd2:    read_value = region_limit[region][31:0];
        default: read_value = {region_valid[region], 23'd0, region_limit[region][39:32]};
      endcase
    end else begin
      case (copy_addr)
        ADDR_ID:     read_value = ID_VALUE;
        ADDR_GENTH:  read_value = {22'd0, genth};
        ADDR_NLOCAL: read_value = nlocal;
        ADDR_NFWD:   read_value = nfwd;
        ADDR_NERR:   read_value = nerr;
        default:     read_value = 32'd0;
      endcase
    end
  end

  amf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

  // ------------------------------------------------------------------ checks
  // The bridge takes the read data a few cycles of reg_clk after done rises,
  // so it holds while done stays high.
  rdata_held : assert property (@(posedge clk) disable iff (!rst_n)
    done && $past(done) |-> $stable(core_rdata));

endmodule
