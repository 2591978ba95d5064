// Uplink sample bus stages, one near each edge of the die
module nrx_passthru (
  input  logic         clk,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  // No reset, so a reset of the receiver never cuts the uplink bus
  logic [127:0] west_data;
  logic         west_valid;

  always_ff @(posedge clk) begin
    west_data  <= in_data;
    west_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_data  <= west_data;
    out_valid <= west_valid;
  end

endmodule
