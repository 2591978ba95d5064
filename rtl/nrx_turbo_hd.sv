// The hard-decision buffer keeps word w, bit b holding a(32w + b), as one
// ring of words for each engine, so that its wires run between neighbouring
// registers. Each engine gathers a window's decisions at its segment's bit
// offset and passes every finished word into its ring, which is exactly as
// long as the words that its segment touches. Readers step through the
// addresses one by one, and a ring turns once for each of its words that they
// leave, so a whole pass brings it back to its first word.
module nrx_turbo_hd #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        collect,
  input  logic        decision_valid,
  input  logic        slot_last,
  input  logic [6:0]  window,
  input  logic [ENGINES-1:0] decision,
  input  logic [6:0]  windows,
  input  logic [5:0]  last_length,
  input  logic [11:0] segment_base [ENGINES],

  input  logic [6:0]  read_address,
  output logic [31:0] read_data
);

  // A ring holds up to 80 / ENGINES words in two rows of columns
  localparam int COLUMNS = 40 / ENGINES;

  // Window hand-over and the word left after the last window
  logic transfer;
  logic transfer_last;

  assign transfer = collect && slot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_last <= 1'b0;
    end else begin
      transfer_last <= transfer && (window == windows - 7'd1);
    end
  end

  // Reader steps. A ring turns in the cycle after the reader has left one of
  // its words, so in the cycle of the step the next word is still one place
  // further on.
  logic [6:0] step_address;
  logic       stepped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_address <= 7'd1;
    end else begin
      step_address <= read_address + 7'd1;
    end
  end

  assign stepped = (read_address == step_address);

  logic [31:0] contribution [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_ring
    // Place of the segment
    logic [4:0] offset;
    logic [6:0] first_word;
    logic       spill;
    logic [6:0] length;
    logic [6:0] last_word;
    logic [5:0] turn;
    logic       single;

    assign offset     = segment_base[engine][4:0];
    assign first_word = segment_base[engine][11:5];
    assign spill      = ({1'b0, offset} + last_length) > 6'd32;
    assign length     = windows + {6'd0, spill};
    assign last_word  = first_word + length - 7'd1;
    assign turn       = 6'((length - 7'd1) >> 1);
    assign single     = (length == 7'd1);

    // Gathering in place, bit offset + i for step i of the window
    logic [63:0] gather;
    logic [63:0] gathered;
    logic        incoming;

    assign incoming = decision_valid & decision[engine];

    always_comb begin
      for (int position = 0; position < 64; position++) begin
        if (position == int'(offset)) begin
          gathered[position] = incoming;
        end else if (position > int'(offset)) begin
          gathered[position] = gather[position - 1];
        end else begin
          gathered[position] = gather[position];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!collect) begin
        gather <= '0;
      end else if (slot_last) begin
        gather <= {32'd0, gathered[63:32]};
      end else begin
        gather <= gathered;
      end
    end

    // Ring moves
    logic        write;
    logic [31:0] write_data;
    logic        covered;
    logic        was_covered;
    logic        move;

    assign write      = transfer || (transfer_last && spill);
    assign write_data = transfer ? gathered[31:0] : gather[31:0];
    assign covered    = (read_address >= first_word) && (read_address <= last_word);
    assign move       = write || (stepped && was_covered);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        was_covered <= 1'b0;
      end else begin
        was_covered <= covered;
      end
    end

    // The bottom row carries words away from the head and the top row brings
    // them back. An odd length skips the first bottom register.
    logic [31:0] top [COLUMNS];
    logic [31:0] bottom [COLUMNS];
    logic [31:0] entry;

    assign entry = write ? write_data : top[0];

    always_ff @(posedge clk) begin
      if (move) begin
        bottom[0] <= entry;
        bottom[1] <= length[0] ? entry : bottom[0];
        for (int column = 2; column < COLUMNS; column++) begin
          bottom[column] <= bottom[column - 1];
        end

        if (single) begin
          top[0] <= entry;
        end else if (turn == 6'd0) begin
          top[0] <= bottom[0];
        end else begin
          top[0] <= top[1];
        end
        for (int column = 1; column < COLUMNS - 1; column++) begin
          top[column] <= (turn == 6'(column)) ? bottom[column] : top[column + 1];
        end
        top[COLUMNS - 1] <= bottom[COLUMNS - 1];
      end
    end

    // Head word, or the one after it while the ring still owes a turn
    logic [31:0] head;

    always_comb begin
      if (stepped && was_covered) begin
        head = (turn == 6'd0) ? bottom[0] : top[1];
      end else begin
        head = top[0];
      end
    end

    assign contribution[engine] = covered ? head : 32'd0;
  end

  // Words shared by two segments take each side's bits
  logic [31:0] merged;

  always_comb begin
    merged = 32'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      merged = merged | contribution[engine];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= merged;
  end

endmodule
