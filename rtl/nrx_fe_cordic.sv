// Iterative CORDIC: rotates (x, y) by an angle, or finds the angle of (x, y).
// Angles are 16-bit fractions of a turn. A rotation first turns by the
// nearest multiple of a quarter turn, a vectoring by a half turn when x is
// negative, and 14 micro-rotations follow, one a cycle. Results come out
// with the CORDIC gain (about 1.647) and are valid while done is high. The
// angle of (0, 0) is 0.
module nrx_fe_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vector,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic [15:0]        angle_in,
  output logic               done,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out,
  output logic [15:0]        angle_out
);

  localparam int ITERATIONS = 14;

  logic               busy;
  logic               mode_vector;
  logic [3:0]         iteration;
  logic signed [23:0] x_q;
  logic signed [23:0] y_q;
  logic [15:0]        z_q;
  logic               zero_vector;

  // Quarter-turn or half-turn start
  logic [1:0]         quadrant;
  logic [15:0]        residual;
  logic signed [23:0] x_wide;
  logic signed [23:0] y_wide;
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;
  logic [15:0]        z_start;

  assign quadrant = 2'((angle_in + 16'h2000) >> 14);
  assign residual = angle_in - {quadrant, 14'd0};
  assign x_wide   = {{2{x_in[19]}}, x_in, 2'b00};
  assign y_wide   = {{2{y_in[19]}}, y_in, 2'b00};

  always_comb begin
    x_start = x_wide;
    y_start = y_wide;
    z_start = 16'd0;
    if (vector) begin
      if (x_wide < 0) begin
        x_start = -x_wide;
        y_start = -y_wide;
        z_start = 16'h8000;
      end
    end else begin
      z_start = residual;
      case (quadrant)
        2'd1: begin
          x_start = -y_wide;
          y_start = x_wide;
        end
        2'd2: begin
          x_start = -x_wide;
          y_start = -y_wide;
        end
        2'd3: begin
          x_start = y_wide;
          y_start = -x_wide;
        end
        default: ;
      endcase
    end
  end

  // Arctangent table
  logic [15:0] atan;

  always_comb begin
    case (iteration)
      4'd0:    atan = 16'd8192;
      4'd1:    atan = 16'd4836;
      4'd2:    atan = 16'd2555;
      4'd3:    atan = 16'd1297;
      4'd4:    atan = 16'd651;
      4'd5:    atan = 16'd326;
      4'd6:    atan = 16'd163;
      4'd7:    atan = 16'd81;
      4'd8:    atan = 16'd41;
      4'd9:    atan = 16'd20;
      4'd10:   atan = 16'd10;
      4'd11:   atan = 16'd5;
      4'd12:   atan = 16'd3;
      default: atan = 16'd1;
    endcase
  end

  // Micro-rotation
  logic               counterclockwise;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign counterclockwise = mode_vector ? y_q[23] : !z_q[15];
  assign x_shifted        = x_q >>> iteration;
  assign y_shifted        = y_q >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      mode_vector <= 1'b0;
      iteration   <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy        <= 1'b1;
        mode_vector <= vector;
        iteration   <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // A zero vector keeps z at 0, where the micro-rotations would add up
  // every table entry to about 100 degrees.
  always_ff @(posedge clk) begin
    if (start) begin
      x_q         <= x_start;
      y_q         <= y_start;
      z_q         <= z_start;
      zero_vector <= vector && x_in == 20'sd0 && y_in == 20'sd0;
    end else if (busy) begin
      if (counterclockwise) begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
      end else begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
      end
      if (!zero_vector) begin
        z_q <= counterclockwise ? z_q - atan : z_q + atan;
      end
    end
  end

  assign x_out     = x_q[23:2];
  assign y_out     = y_q[23:2];
  assign angle_out = z_q;

endmodule
