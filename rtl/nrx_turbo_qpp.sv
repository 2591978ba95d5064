// Interleaver index sequence of one half-iteration, each window back to front
module nrx_turbo_qpp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] block_size,
  input  logic [11:0] first_step,
  input  logic [11:0] step_delta,
  input  logic        natural,
  input  logic [11:0] segment,
  input  logic [6:0]  windows,
  input  logic [5:0]  last_length,

  input  logic        prime,
  input  logic        start,
  input  logic        clear,

  output logic        active,
  output logic        valid,
  output logic        slot_last,
  output logic [6:0]  window,
  output logic [11:0] value
);

  // Both candidates are formed side by side, and the sign of the reduced one
  // picks the result.
  function automatic logic [11:0] add_mod(input logic [11:0] first, input logic [11:0] second,
                                           input logic [11:0] modulus);
    logic [12:0] sum;
    logic [12:0] reduced;
    sum     = {1'b0, first} + {1'b0, second};
    reduced = {1'b0, first} + {1'b0, second} - {1'b0, modulus};
    return reduced[12] ? sum[11:0] : reduced[11:0];
  endfunction

  function automatic logic [11:0] sub_mod(input logic [11:0] first, input logic [11:0] second,
                                           input logic [11:0] modulus);
    logic [12:0] difference;
    logic [11:0] restored;
    difference = {1'b0, first} - {1'b0, second};
    restored   = first - second + modulus;
    return difference[12] ? restored : difference[11:0];
  endfunction

  // A forward stepper runs one window ahead and hands each window's top
  // index to a backward stepper at the end of the window before. Priming runs
  // the forward stepper from index 0 to find the first two hand-over points.
  logic [11:0] forward_value;
  logic [11:0] forward_step;
  logic [11:0] forward_index;
  logic [11:0] backward_value;
  logic [11:0] backward_step;
  logic [11:0] start_value;
  logic [11:0] start_step;
  logic [11:0] ahead_value;
  logic [11:0] ahead_step;
  logic [11:0] forward_next;
  logic [11:0] forward_step_next;
  logic [11:0] first_top;
  logic        forward_go;
  logic        natural_q;
  logic [11:0] delta;

  logic        priming;
  logic        running;
  logic [6:0]  period;
  logic [4:0]  slot;
  logic [5:0]  length;
  logic        slot_valid;

  assign forward_next      = add_mod(forward_value, forward_step, block_size);
  assign delta             = natural_q ? 12'd0 : step_delta;
  assign forward_step_next = add_mod(forward_step, delta, block_size);
  assign first_top         = (segment > 12'd32) ? 12'd31 : segment - 12'd1;
  assign forward_go        = (forward_index + 12'd2 < segment);

  assign length     = (period == windows - 7'd1) ? last_length : 6'd32;
  assign slot_valid = running && (period < windows) && ({1'b0, slot} + length >= 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      running <= 1'b0;
      period  <= 7'd0;
      slot    <= 5'd0;
    end else if (clear) begin
      priming <= 1'b0;
      running <= 1'b0;
    end else if (prime) begin
      priming <= 1'b1;
      slot    <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      period  <= 7'd0;
      slot    <= 5'd0;
    end else if (priming) begin
      slot <= slot + 5'd1;
      if (slot == 5'd31) begin
        priming <= 1'b0;
      end
    end else if (running) begin
      slot <= slot + 5'd1;
      if (slot == 5'd31) begin
        period <= period + 7'd1;
        if (period == windows - 7'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      natural_q     <= 1'b0;
      forward_value <= 12'd0;
      forward_step  <= first_step;
    end else if (start) begin
      natural_q      <= natural;
      forward_value  <= natural ? 12'd31 : ahead_value;
      forward_step   <= natural ? 12'd1 : ahead_step;
      forward_index  <= 12'd31;
      backward_value <= natural ? first_top : start_value;
      backward_step  <= natural ? 12'd1 : start_step;
    end else if (priming) begin
      forward_value <= forward_next;
      forward_step  <= forward_step_next;
      if ({7'd0, slot} == first_top - 12'd1) begin
        start_value <= forward_next;
        start_step  <= forward_step;
      end
      if (slot == 5'd31) begin
        ahead_value <= forward_value;
        ahead_step  <= forward_step;
      end
    end else if (running) begin
      if (forward_go) begin
        forward_value <= forward_next;
        forward_step  <= forward_step_next;
        forward_index <= forward_index + 12'd1;
      end
      if (slot == 5'd31) begin
        backward_value <= forward_next;
        backward_step  <= forward_step;
      end else if (slot_valid) begin
        backward_value <= sub_mod(backward_value, backward_step, block_size);
        backward_step  <= sub_mod(backward_step, delta, block_size);
      end
    end
  end

  assign active    = running;
  assign valid     = slot_valid;
  assign slot_last = running && (slot == 5'd31);
  assign window    = period;
  assign value     = backward_value;

endmodule
