// RE stream input: aligns subframes on re_first and writes them into the
// two halves of the RE buffer. A half becomes available once all 168 REs of
// its subframe have been written; halves fill and drain in turn, so the
// estimator always sees the oldest complete subframe first. Each subframe
// carries the time since the one before it arrived, so that a wait in the
// buffer does not change the gap that the estimator sees.
module nrx_re_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] re_data,
  input  logic        re_first,
  input  logic [7:0]  re_user,
  input  logic        re_valid,
  output logic        re_ready,

  output logic        ram_en,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_data,

  output logic        sf_avail,
  output logic        sf_half,
  output logic [7:0]  sf_user,
  output logic [15:0] sf_gap,
  input  logic        sf_release
);

  import nrx_pkg::*;

  // Input registers
  logic        take;
  logic        in_valid;
  logic        in_first;
  logic [7:0]  in_user;
  logic [31:0] in_data;

  assign take = re_valid && re_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_first <= re_first;
      in_user  <= re_user;
      in_data  <= re_data;
    end
  end

  // Subframe alignment and buffer halves
  logic       filling;
  logic [7:0] count;
  logic       write_half;
  logic       read_half;
  logic [1:0] full;
  logic [7:0] user [2];
  logic       store;
  logic       last;
  logic [7:0] index;

  assign store = in_valid && (in_first || filling);
  assign index = in_first ? 8'd0 : count;
  assign last  = store && index == 8'(RE_PER_SUBFRAME - 1);

  logic       filling_next;
  logic [7:0] count_next;
  logic       write_half_next;
  logic [1:0] full_next;
  logic       taking_last;

  always_comb begin
    filling_next    = filling;
    count_next      = count;
    write_half_next = write_half;
    full_next       = full;
    if (store) begin
      filling_next = !last;
      count_next   = index + 8'd1;
    end
    if (last) begin
      full_next[write_half] = 1'b1;
      write_half_next       = !write_half;
    end
    if (sf_release) begin
      full_next[read_half] = 1'b0;
    end
  end

  // The RE in the input register is written one cycle after it is taken.
  // When it completes a subframe, the RE taken after it goes to the other
  // half, so ready falls one cycle early if that half is still full.
  assign taking_last = take && !re_first && filling_next && count_next == 8'(RE_PER_SUBFRAME - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      count      <= 8'd0;
      write_half <= 1'b0;
      read_half  <= 1'b0;
      full       <= 2'b00;
      re_ready   <= 1'b0;
    end else begin
      filling    <= filling_next;
      count      <= count_next;
      write_half <= write_half_next;
      full       <= full_next;
      if (sf_release) begin
        read_half <= !read_half;
      end
      re_ready <= !full_next[write_half_next] && !(taking_last && full_next[!write_half_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (store && in_first) begin
      user[write_half] <= in_user;
    end
  end

  // Arrival stamps: the 1024-cycle boundaries passed since the previous
  // subframe was complete, up to 65535. The cycle counter runs freely, so
  // the stamps of consecutive subframes add up to the boundaries between
  // any two of them.
  logic [9:0]  arrival_cycles;
  logic [15:0] arrival_units;
  logic [15:0] stamp [2];
  logic        boundary;

  assign boundary = arrival_cycles == 10'h3ff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_cycles <= 10'd0;
      arrival_units  <= 16'd0;
    end else begin
      arrival_cycles <= arrival_cycles + 10'd1;
      if (last) begin
        arrival_units <= boundary ? 16'd1 : 16'd0;
      end else if (boundary && arrival_units != 16'hffff) begin
        arrival_units <= arrival_units + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      stamp[write_half] <= arrival_units;
    end
  end

  // RE buffer writes: RE n of half h at word 256h + n
  assign ram_en   = store;
  assign ram_addr = {write_half, index};
  assign ram_data = in_data;

  // A subframe is never written into a half that still waits for processing
  property free_half;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      store |-> !full[write_half];
  endproperty
  assert property (free_half);

  assign sf_avail = full[read_half];
  assign sf_half  = read_half;
  assign sf_user  = user[read_half];
  assign sf_gap   = stamp[read_half];

endmodule
