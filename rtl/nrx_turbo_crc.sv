// CRC-24A of the hard-decision buffer, one 32-bit word a cycle
module nrx_turbo_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  words,
  input  logic [1:0]  tail_bytes,
  output logic [6:0]  read_address,
  input  logic [31:0] read_data,
  output logic        done,
  output logic        zero
);

  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;

  // Chunk bit 0 goes in first
  function automatic logic [23:0] crc_step(input logic [23:0] state, input logic [31:0] chunk);
    logic [23:0] next;
    logic        feedback;
    next = state;
    for (int position = 0; position < 32; position++) begin
      feedback = next[23] ^ chunk[position];
      next     = {next[22:0], 1'b0};
      if (feedback) begin
        next = next ^ POLYNOMIAL;
      end
    end
    return next;
  endfunction

  // Address sequencer
  logic       reading;
  logic [6:0] address;
  logic       data_valid;
  logic       data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      address    <= 7'd0;
      data_valid <= 1'b0;
      data_last  <= 1'b0;
    end else begin
      data_valid <= reading;
      data_last  <= reading && (address == words - 7'd1);
      if (start) begin
        reading <= 1'b1;
        address <= 7'd0;
      end else if (reading) begin
        address <= address + 7'd1;
        if (address == words - 7'd1) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign read_address = address;

  // A block that ends inside a word is taken as if it began with zeros, which
  // a register starting at 0 ignores. Each chunk is then the top of the
  // previous word followed by the bottom of this one.
  logic [31:0] previous;
  logic [31:0] chunk;
  logic [23:0] remainder;
  logic        finished;

  always_comb begin
    case (tail_bytes)
      2'd1:    chunk = {read_data[7:0], previous[31:8]};
      2'd2:    chunk = {read_data[15:0], previous[31:16]};
      2'd3:    chunk = {read_data[23:0], previous[31:24]};
      default: chunk = read_data;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous  <= 32'd0;
      remainder <= 24'd0;
      finished  <= 1'b0;
      done      <= 1'b0;
      zero      <= 1'b0;
    end else begin
      finished <= data_valid && data_last;
      done     <= finished;
      if (start) begin
        previous  <= 32'd0;
        remainder <= 24'd0;
      end else if (data_valid) begin
        previous  <= read_data;
        remainder <= crc_step(remainder, chunk);
      end
      if (finished) begin
        zero <= (remainder == 24'd0);
      end
    end
  end

endmodule
