// Equalizer. For each OFDM symbol it rotates both port estimates by the
// accumulated phase of that symbol, which removes the drift from every data
// RE of the symbol, and combines each SFBC pair of data REs into four soft
// values, each a sum of four products on one multiplier, scaled by the
// estimator's shift and saturated to 6 bits. The values leave through a
// small FIFO in codeword-bit order, and the estimator holds every input from
// start until the subframe is done.
module nrx_equalizer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        half,
  input  logic [8:0]  cell_id,
  input  logic [15:0] h0_i,
  input  logic [15:0] h0_q,
  input  logic [15:0] h1_i,
  input  logic [15:0] h1_q,
  input  logic [15:0] phase,
  input  logic [15:0] step,
  input  logic [4:0]  shift,
  output logic        done,

  output logic        re_en,
  output logic [8:0]  re_addr,
  input  logic [31:0] re_data,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [5:0]  soft_value
);

  localparam logic signed [34:0] SOFT_HIGH = 35'sd31;
  localparam logic signed [34:0] SOFT_LOW  = -35'sd31;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ROTATE,
    S_PAIR,
    S_READ,
    S_MULTIPLY,
    S_FINISH
  } state_t;

  state_t state;

  // Parameters of the subframe
  logic [1:0]  cell_mod3;
  logic signed [15:0] estimate_i [2];
  logic signed [15:0] estimate_q [2];

  assign cell_mod3     = 2'(cell_id % 9'd3);
  assign estimate_i[0] = h0_i;
  assign estimate_q[0] = h0_q;
  assign estimate_i[1] = h1_i;
  assign estimate_q[1] = h1_q;

  // Symbol position
  logic [3:0]  symbol;
  logic [7:0]  symbol_base;
  logic [15:0] symbol_angle;
  logic [3:0]  carrier;
  logic        nrs_symbol;

  assign nrs_symbol = symbol == 4'd5 || symbol == 4'd6 || symbol == 4'd12 || symbol == 4'd13;

  function automatic logic [1:0] mod3(input logic [3:0] value);
    return 2'(value % 4'd3);
  endfunction

  function automatic logic [3:0] next_carrier(input logic [3:0] value, input logic nrs, input logic [1:0] reserved);
    if (nrs && mod3(value + 4'd1) == reserved) begin
      return value + 4'd2;
    end
    return value + 4'd1;
  endfunction

  logic [3:0] carrier_b;
  logic [3:0] carrier_next;
  logic [3:0] carrier_first;

  assign carrier_b     = next_carrier(carrier, nrs_symbol, cell_mod3);
  assign carrier_next  = next_carrier(carrier_b, nrs_symbol, cell_mod3);
  assign carrier_first = (nrs_symbol && cell_mod3 == 2'd0) ? 4'd1 : 4'd0;

  // Rotated estimates of the symbol
  logic               cordic_start;
  logic               cordic_done;
  logic               cordic_port;
  logic               cordic_wait;
  logic signed [21:0] cordic_x_out;
  logic signed [21:0] cordic_y_out;
  logic signed [15:0] gain_i [2];
  logic signed [15:0] gain_q [2];

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  assign cordic_start = state == S_ROTATE && !cordic_wait;

  nrx_fe_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vector    (1'b0),
    .x_in      (20'(estimate_i[cordic_port])),
    .y_in      (20'(estimate_q[cordic_port])),
    .angle_in  (symbol_angle),
    .done      (cordic_done),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .angle_out ()
  );

  // Pair reads: A then B, data three cycles after each address
  logic       read_second;
  logic [4:0] data_valid;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign re_en   = state == S_READ;
  assign re_addr = {half, symbol_base + 8'(read_second ? carrier_b : carrier)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 5'd0;
    end else begin
      data_valid <= {data_valid[3:0], re_en && read_second};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid[1]) begin
      a_i <= re_data[31:16];
      a_q <= re_data[15:0];
    end
    if (data_valid[2]) begin
      b_i <= re_data[31:16];
      b_q <= re_data[15:0];
    end
  end

  // Products: op = 4 * sum + term
  logic [3:0]         op;
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic signed [31:0] product;

  always_comb begin
    case (op[1:0])
      2'd0:    mul_a = gain_i[0];
      2'd1:    mul_a = gain_q[0];
      2'd2:    mul_a = (op[3:2] == 2'd1 || op[3:2] == 2'd3) ? gain_q[1] : gain_i[1];
      default: mul_a = (op[3:2] == 2'd1 || op[3:2] == 2'd3) ? gain_i[1] : gain_q[1];
    endcase
    case (op)
      4'd0:    mul_b = a_i;
      4'd1:    mul_b = a_q;
      4'd2:    mul_b = b_i;
      4'd3:    mul_b = b_q;
      4'd4:    mul_b = a_q;
      4'd5:    mul_b = a_i;
      4'd6:    mul_b = b_i;
      4'd7:    mul_b = b_q;
      4'd8:    mul_b = b_i;
      4'd9:    mul_b = b_q;
      4'd10:   mul_b = a_i;
      4'd11:   mul_b = a_q;
      4'd12:   mul_b = b_q;
      4'd13:   mul_b = b_i;
      4'd14:   mul_b = a_i;
      default: mul_b = a_q;
    endcase
  end

  nrx_fe_multiply u_multiply (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // Term tags follow the multiplier's four stages
  logic       issue;
  logic [3:0] tag_valid;
  logic [3:0] tag_op [4];
  logic       term_negative;
  logic [3:0] result_op;

  assign result_op = tag_op[3];
  assign issue     = state == S_MULTIPLY && (data_valid[2] || op != 4'd0);

  always_comb begin
    case (result_op)
      4'd5, 4'd7, 4'd10, 4'd11, 4'd13, 4'd14: term_negative = 1'b1;
      default:                                 term_negative = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_op[0] <= op;
    tag_op[1] <= tag_op[0];
    tag_op[2] <= tag_op[1];
    tag_op[3] <= tag_op[2];
  end

  // Sum of four terms, rounding, shift and saturation
  logic signed [33:0] sum;
  logic signed [33:0] sum_next;
  logic               sum_valid;
  logic signed [34:0] rounded;
  logic               rounded_valid;
  logic signed [34:0] shifted;
  logic [5:0]         soft_result;

  always_comb begin
    sum_next = result_op[1:0] == 2'd0 ? 34'sd0 : sum;
    if (term_negative) begin
      sum_next = sum_next - 34'(product);
    end else begin
      sum_next = sum_next + 34'(product);
    end
  end

  assign shifted = rounded >>> shift;
  assign soft_result = shifted > SOFT_HIGH ? 6'd31 : (shifted < SOFT_LOW ? 6'h21 : shifted[5:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      sum_valid     <= tag_valid[3] && result_op[1:0] == 2'd3;
      rounded_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      sum <= sum_next;
    end
    if (sum_valid) begin
      rounded <= 35'(sum) + (shift == 5'd0 ? 35'sd0 : 35'sd1 <<< (shift - 5'd1));
    end
  end

  // Output FIFO of eight values
  logic [5:0] fifo [8];
  logic [2:0] fifo_read;
  logic [2:0] fifo_write;
  logic [3:0] fifo_count;
  logic       pop;
  logic       busy_pipeline;

  assign pop           = soft_valid && soft_ready;
  assign soft_valid    = fifo_count != 4'd0;
  assign soft_value    = fifo[fifo_read];
  assign busy_pipeline = data_valid != 5'd0 || tag_valid != 4'd0 || sum_valid || rounded_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (rounded_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(rounded_valid) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      fifo[fifo_write] <= soft_result;
    end
  end

  // A pair starts only with room for its four values
  property fifo_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      rounded_valid |-> fifo_count != 4'd8 || pop;
  endproperty
  assert property (fifo_room);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      done        <= 1'b0;
      cordic_wait <= 1'b0;
      cordic_port <= 1'b0;
      read_second <= 1'b0;
      op          <= 4'd0;
      symbol      <= 4'd0;
      carrier     <= 4'd0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            symbol      <= 4'd0;
            cordic_port <= 1'b0;
            state       <= S_ROTATE;
          end
        end

        S_ROTATE: begin
          if (cordic_start) begin
            cordic_wait <= 1'b1;
          end
          if (cordic_done) begin
            cordic_wait <= 1'b0;
            cordic_port <= !cordic_port;
            if (cordic_port) begin
              carrier <= carrier_first;
              state   <= S_PAIR;
            end
          end
        end

        // A pair starts once the FIFO has room for its four values
        S_PAIR: begin
          if (!busy_pipeline && fifo_count <= 4'd4) begin
            read_second <= 1'b0;
            state       <= S_READ;
          end
        end

        S_READ: begin
          read_second <= 1'b1;
          if (read_second) begin
            read_second <= 1'b0;
            op          <= 4'd0;
          end
          if (read_second) begin
            state <= S_MULTIPLY;
          end
        end

        S_MULTIPLY: begin
          // The first product waits for the A data; B comes a cycle later
          if (issue) begin
            op <= op + 4'd1;
            if (op == 4'd15) begin
              carrier <= carrier_next;
              if (carrier_next >= 4'd12) begin
                if (symbol == 4'd13) begin
                  state <= S_FINISH;
                end else begin
                  symbol <= symbol + 4'd1;
                  state  <= S_ROTATE;
                end
              end else begin
                state <= S_PAIR;
              end
            end
          end
        end

        default: begin
          if (!busy_pipeline && fifo_count == 4'd0) begin
            done  <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == S_IDLE) begin
      symbol_angle <= phase;
      symbol_base  <= 8'd0;
    end else if (state == S_MULTIPLY && op == 4'd15 && carrier_next >= 4'd12) begin
      symbol_angle <= symbol_angle + step;
      symbol_base  <= symbol_base + 8'd12;
    end
    if (cordic_done) begin
      gain_i[cordic_port] <= saturate16(cordic_x_out);
      gain_q[cordic_port] <= saturate16(cordic_y_out);
    end
  end

endmodule
