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
  output logic [127:0] capture_data
);

  // Capture loads every cycle because 293 ps leave no room for a load mux.
  // Its valid needs no reset, since ready is low during reset.
  always_ff @(posedge clk) begin
    capture_valid <= ing_valid & ing_ready;
    capture_data  <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= room;
    end
  end

endmodule
