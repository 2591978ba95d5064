// Signed 16 x 16 multiplier, four register stages from a and b to product
module nrx_fe_multiply (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic        [15:0] b_q;
  logic signed [19:0] part [4];
  logic signed [23:0] low;
  logic signed [23:0] high;

  // Operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // One partial product per 4-bit digit of b; the top digit carries the sign
  always_ff @(posedge clk) begin
    part[0] <= a_q * signed'({1'b0, b_q[3:0]});
    part[1] <= a_q * signed'({1'b0, b_q[7:4]});
    part[2] <= a_q * signed'({1'b0, b_q[11:8]});
    part[3] <= a_q * signed'(b_q[15:12]);
  end

  // Digit pairs
  always_ff @(posedge clk) begin
    low  <= signed'({{4{part[0][19]}}, part[0]}) + signed'({part[1], 4'd0});
    high <= signed'({{4{part[2][19]}}, part[2]}) + signed'({part[3], 4'd0});
  end

  always_ff @(posedge clk) begin
    product <= signed'({{8{low[23]}}, low}) + signed'({high, 8'd0});
  end

endmodule
