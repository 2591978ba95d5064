// Behavioural stand-in for the kit's gated clock cell in unit simulations
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always @(negedge CLK) begin
    enable_latched <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
