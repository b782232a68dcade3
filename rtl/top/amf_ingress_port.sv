// ----------------------------------------------------------------------------
// amf_ingress_port.sv : west capture and ready registers of one port
// ----------------------------------------------------------------------------

module amf_ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         room,
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  output logic         ing_ready,
  output logic         capture_valid,
  output logic [127:0] capture_data,
  output logic [39:0]  check_addr
);

  // Capture loads every cycle because 293 ps leave no room for a load mux.
  // Its valid needs no reset, since ready is low during reset. The address
  // is captured twice, and the copy feeds only the region compares, whose
  // 32 loads a bit would otherwise slow the walk to the queues.
  always_ff @(posedge clk) begin
    capture_valid <= ing_valid & ing_ready;
    capture_data  <= ing_data;
    check_addr    <= ing_data[103:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= room;
    end
  end

endmodule
